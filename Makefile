SHELL := /bin/bash
.DELETE_ON_ERROR:

VARIANT ?= base
NUM_CORES ?= 8
PYTHON_EXE ?= python3

# TESTS
# The README's test command; CI runs it through .ci/run
.PHONY: test cases fourstate reset-crossings
test:
	scripts/run_tests.sh

cases:
	$(PYTHON_EXE) model/gen_cases.py

fourstate:
	scripts/fourstate.sh

reset-crossings:
	scripts/reset_crossings.sh

# ECO REVISION SOURCES
# The base RTL and testbench with the patches in eco/ applied, in build/eco
.PHONY: eco-sources
eco-sources:
	scripts/eco_sources.sh

# PHYSICAL FLOW
# ORFS runs each stage and saves its database; this file decides when a stage is stale.
# A stage reruns when the content of its inputs changes (their hashes in the stamp files),
# or when the stage before it was rebuilt.
ORFS_WORK := $(CURDIR)/build/orfs
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS := build/orfs/results/ihp-sg13g2/gakyid_cmb/$(VARIANT)
REPORTS := build/orfs/reports/ihp-sg13g2/gakyid_cmb/$(VARIANT)
STAMPS := build/orfs/stamps/$(VARIANT)

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/gakyid_cmb_func.sdc $(STAMPS)/synth_settings.mk
FLOORPLAN_INPUTS := $(STAMPS)/floorplan_settings.mk flow/floorplan.tcl flow/scan_swap.tcl flow/density.tcl flow/layer_rc.tcl \
                    flow/pdn.tcl flow/tracks.tcl flow/routing_layers.tcl flow/gakyid_cmb_func.sdc
PLACE_INPUTS := $(STAMPS)/place_settings.mk flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/gakyid_cmb_shift.sdc
CTS_INPUTS := $(STAMPS)/cts_settings.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_sizes.tcl flow/gakyid_cmb_func.sdc
ROUTE_INPUTS := $(STAMPS)/route_settings.mk flow/global_route.tcl flow/post_global_route.tcl flow/routed_repair.tcl flow/fill.tcl \
                flow/extract_corners.tcl scripts/corner_spef.py
FINAL_INPUTS := $(STAMPS)/final_settings.mk

# The stamp is rewritten only when a hash differs, so its time marks the last change of content
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

# Synthesis reads the settings above the floorplan section of the configuration, and each later stage
# only its own section, so that a changed routing setting reruns routing alone
define settings
$(STAMPS)/$(1)_settings.mk: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sed -n '$(2),$(3)p' flow/config.mk > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call settings,floorplan,/^# FLOORPLAN/,/^# PLACEMENT/))
$(eval $(call settings,place,/^# PLACEMENT/,/^# CLOCK TREE/))
$(eval $(call settings,cts,/^# CLOCK TREE/,/^# ROUTING/))
$(eval $(call settings,route,/^# ROUTING/,/^# FINISHING/))
$(eval $(call settings,final,/^# FINISHING/,$$$$))

$(STAMPS)/synth_settings.mk: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sed '/^# FLOORPLAN/,$$d' flow/config.mk > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: synth floorplan place cts route final gds FORCE
synth: $(RESULTS)/1_synth.odb $(REPORTS)/unit_cells.txt
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final gds: $(RESULTS)/6_final.gds

# The ECO revision is built by make eco from the base's final database, never by these stages
ifneq ($(VARIANT),eco)
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

$(REPORTS)/unit_cells.txt: $(RESULTS)/1_synth.odb scripts/unit_cells.py
	$(PYTHON_EXE) scripts/unit_cells.py --rtlil $(RESULTS)/1_1_yosys_canonicalize.rtlil --out $@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(ORFS) do-cts

# After detailed routing, up to three rounds of repair on the extracted routes (flow/routed_repair.tcl); a round
# that finds nothing to change ends them
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS) do-5_1_grt do-5_2_route
	rm -f $(RESULTS)/routed_repair_done
	for round in 1 2 3; do \
	    GAKYID_EXTRACT_ODB=$(CURDIR)/$(RESULTS)/5_2_route.odb GAKYID_EXTRACT_SPEF=$(CURDIR)/$(RESULTS)/5_2_route_extracted.spef \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl RUN_LOG_NAME_STEM=5_2_extract_$$round || exit 1; \
	    GAKYID_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/routed_repair.tcl \
	        RUN_LOG_NAME_STEM=5_2_routed_repair_$$round || exit 1; \
	    [ ! -f $(RESULTS)/routed_repair_done ] || break; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha256
	$(ORFS) do-finish
	$(ORFS) do-gds
endif

# PLACEMENT REPORT
.PHONY: place-report
place-report: $(REPORTS)/3_3_timing.txt $(REPORTS)/3_3_place.png

$(REPORTS)/3_3_timing.txt: $(RESULTS)/3_3_place_gp.odb scripts/timing_report.tcl flow/gakyid_cmb_func.sdc
	TIMING_ODB=$(RESULTS)/3_3_place_gp.odb TIMING_SDC=flow/gakyid_cmb_func.sdc \
	    openroad -no_init -exit scripts/timing_report.tcl > $@

$(REPORTS)/3_3_place.png: $(RESULTS)/3_3_place_gp.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --odb $(RESULTS)/3_3_place_gp.odb --png $@ --width 800

# CLOCK TREE AND FINAL REPORTS
# A variant other than the base has its final GDS as the target of a stage rule (the ECO's from synthesis), so its
# reports read the final database and extraction as they stand (make eco comes first). Its clock report is the
# final one, since it has no tree stage of its own.
FINAL_LAYOUT := $(if $(filter base,$(VARIANT)),$(RESULTS)/6_final.gds,$(RESULTS)/6_final.odb)
FINAL_SPEF_INPUT := $(if $(filter base,$(VARIANT)),$(RESULTS)/6_final.gds,$(RESULTS)/6_final.spef)
.PHONY: clock-report loop-report final-report
clock-report: $(if $(filter base,$(VARIANT)),$(REPORTS)/4_clock_tree.txt,$(REPORTS)/6_clock_tree.txt)
loop-report: $(REPORTS)/6_loop.txt
final-report: $(REPORTS)/6_clock_tree.txt $(REPORTS)/6_timing_func_slow.txt $(REPORTS)/6_timing_func_fast.txt \
              $(REPORTS)/6_timing_shift_slow.txt $(REPORTS)/6_timing_shift_fast.txt $(REPORTS)/6_loop.txt \
              $(REPORTS)/6_final.png

$(REPORTS)/4_clock_tree.txt: $(RESULTS)/4_cts.odb scripts/clock_report.tcl flow/gakyid_cmb_func.sdc
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SDC=flow/gakyid_cmb_func.sdc \
	        openroad -no_init -exit scripts/clock_report.tcl; \
	done > $@

# Sign-off times each corner on this extraction with that corner's capacitance factor, so the final reports read
# copies scaled alike
$(RESULTS)/6_final_%.spef: $(FINAL_SPEF_INPUT) scripts/corner_spef.py
	$(PYTHON_EXE) scripts/corner_spef.py --spef $(RESULTS)/6_final.spef --corner $* --out $@

$(REPORTS)/6_clock_tree.txt: $(FINAL_LAYOUT) $(foreach corner,slow typ fast,$(RESULTS)/6_final_$(corner).spef) \
                             scripts/clock_report.tcl flow/gakyid_cmb_func.sdc
	for corner in slow typ fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final_$$corner.spef \
	        CLOCK_SDC=flow/gakyid_cmb_func.sdc openroad -no_init -exit scripts/clock_report.tcl || exit 1; \
	done > $@

$(REPORTS)/6_timing_%.txt: $(FINAL_LAYOUT) $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef \
                           scripts/timing_report.tcl flow/gakyid_cmb_func.sdc flow/gakyid_cmb_shift.sdc
	TIMING_ODB=$(RESULTS)/6_final.odb TIMING_SPEF=$(RESULTS)/6_final_$(word 2,$(subst _, ,$*)).spef TIMING_TREE=1 \
	    TIMING_SDC=flow/gakyid_cmb_$(word 1,$(subst _, ,$*)).sdc TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    openroad -no_init -exit scripts/timing_report.tcl > $@

$(REPORTS)/6_loop.txt: $(FINAL_LAYOUT) $(RESULTS)/6_final_slow.spef scripts/loop_report.tcl flow/gakyid_cmb_func.sdc
	LOOP_ODB=$(RESULTS)/6_final.odb LOOP_SPEF=$(RESULTS)/6_final_slow.spef LOOP_SDC=flow/gakyid_cmb_func.sdc \
	    LOOP_CORNER=slow LOOP_VARIANT=$(VARIANT) openroad -no_init -exit scripts/loop_report.tcl > $@ || (tail -1 $@; false)

$(REPORTS)/6_final.png: $(FINAL_LAYOUT) scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --odb $(RESULTS)/6_final.odb --png $@ --width 800

# CLOCK-PIN SLEW
# The specification's 150 ps holds at every pin of the clock tree (ports, buffers, inverters, gates, register and
# SRAM clock pins) in each mode and at every corner, on the final extraction with each corner's capacitance factor.
# Each session's log lists the pins over the limit with their nets. The check must reject the layout against
# 50 ps, and a copy with one clock buffer weakened, whose loads are buffers alone, against 150 ps.
CLOCK_SLEW_WORK := build/checks/clock_slew/$(VARIANT)
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow typ fast
clock_slew = CLOCK_CORNER=$(2) CLOCK_MODE=$(1) CLOCK_ODB=$(3) CLOCK_SPEF=$(CLOCK_SLEW_WORK)/$(2).spef CLOCK_SLEW_LIMIT=$(4) \
             CLOCK_SDC=flow/gakyid_cmb_$(1).sdc openroad -no_init -exit scripts/clock_slew.tcl
.PHONY: clock-slew clock-slew-fails
clock-slew: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef
	@mkdir -p $(CLOCK_SLEW_WORK)
	@failed=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	    $(PYTHON_EXE) scripts/corner_spef.py --spef $(RESULTS)/6_final.spef --corner $$corner \
	        --out $(CLOCK_SLEW_WORK)/$$corner.spef || exit 1; \
	    for mode in $(CLOCK_SLEW_MODES); do \
	        log=$(CLOCK_SLEW_WORK)/$${mode}_$$corner.txt; \
	        $(call clock_slew,$$mode,$$corner,$(RESULTS)/6_final.odb,0.150) > $$log 2>&1; \
	        if [ $$? -eq 0 ] && grep "^CLOCK SLEW PASS at $$corner in $$mode:" $$log; then continue; fi; \
	        failed=1; \
	        grep "^FAIL" $$log; \
	        grep "^CLOCK SLEW FAIL" $$log || tail -12 $$log; \
	    done; \
	done; \
	exit $$failed

clock-slew-fails: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef
	@mkdir -p $(CLOCK_SLEW_WORK)
	$(PYTHON_EXE) scripts/corner_spef.py --spef $(RESULTS)/6_final.spef --corner slow --out $(CLOCK_SLEW_WORK)/slow.spef
	! $(call clock_slew,func,slow,$(RESULTS)/6_final.odb,0.050) > $(CLOCK_SLEW_WORK)/fails.txt 2>&1
	grep -m1 -E "^FAIL +slow +func +[0-9.]+ +register " $(CLOCK_SLEW_WORK)/fails.txt
	grep "^CLOCK SLEW FAIL at slow in func: .* against 50 ps" $(CLOCK_SLEW_WORK)/fails.txt
	FAULT_IN=$(RESULTS)/6_final.odb FAULT_SPEF=$(CLOCK_SLEW_WORK)/slow.spef FAULT_SDC=flow/gakyid_cmb_func.sdc \
	    FAULT_OUT=$(CLOCK_SLEW_WORK)/weak_buffer.odb FAULT_NET=$(CLOCK_SLEW_WORK)/weak_buffer_net.txt \
	    openroad -no_init -exit tests/faults/weak_clock_buffer.tcl > $(CLOCK_SLEW_WORK)/weak_buffer.log 2>&1 \
	    || (tail -5 $(CLOCK_SLEW_WORK)/weak_buffer.log; false)
	grep "^weakened" $(CLOCK_SLEW_WORK)/weak_buffer.log
	! $(call clock_slew,func,slow,$(CLOCK_SLEW_WORK)/weak_buffer.odb,0.150) > $(CLOCK_SLEW_WORK)/weak_fails.txt 2>&1
	awk -v net="$$(cat $(CLOCK_SLEW_WORK)/weak_buffer_net.txt)" '$$1 == "FAIL" && $$5 == "tree_input" && $$8 == net' \
	    $(CLOCK_SLEW_WORK)/weak_fails.txt | grep .

# FLOW CHECKS
.PHONY: ci-flow check-flow check-floorplan check-floorplan-fails
ci-flow: synth place
	$(MAKE) --no-print-directory check-flow check-floorplan check-floorplan-fails

check-flow: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON_EXE) scripts/check_flow.py --odb $(RESULTS)/3_3_place_gp.odb --log-dir build/checks \
	    --sdc flow/gakyid_cmb_func.sdc flow/gakyid_cmb_shift.sdc --flow-sdc $(RESULTS)/2_floorplan.sdc

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
	    --placed $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

# The floorplan check must reject a turned SRAM, a pin on the wrong edge, signals on TopMetal2, a missing spare
# group and a spare free to move
check-floorplan-fails: $(RESULTS)/3_3_place_gp.odb
	CHECK_IN=$(RESULTS)/3_3_place_gp.odb CHECK_OUT=build/checks/bad_floorplan.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -exit tests/cases/bad_floorplan/make_bad_floorplan.tcl
	! openroad -python -exit scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
	    --placed build/checks/bad_floorplan.odb --config build/checks/bad_floorplan.mk > build/checks/bad_floorplan.log
	grep "FAIL 26 spare groups" build/checks/bad_floorplan.log
	grep "FAIL every spare placed firm, not: u_error.c11_spare_inv_1_0" build/checks/bad_floorplan.log

# ECO REVISION
# A metal-only change of the base's final database: the patch is mapped onto the spare types, assigned to free
# spares and routed with every other net held, clock nets included; no cell is added, removed, resized or moved,
# and the fillers stay. The resynthesised ECO RTL is the equivalence reference (files.synth).
ECO_WORK := $(CURDIR)/build/eco/work
ECO_RESULTS := build/orfs/results/ihp-sg13g2/gakyid_cmb/eco
BASE_RESULTS := build/orfs/results/ihp-sg13g2/gakyid_cmb/base
ECO_REPORTS := build/orfs/reports/ihp-sg13g2/gakyid_cmb/eco
BASE_REPORTS := build/orfs/reports/ihp-sg13g2/gakyid_cmb/base
# The ECO has a thread count of its own, since the router's result depends on it and the ECO runs beside the
# base's sign-off in make signoff
ECO_THREADS ?= 6
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARE_TYPES := inv_1 nand2_1 nor2_1 a21oi_1 a22oi_1 o21ai_1 xor2_1 xnor2_1 mux2_1 buf_2 buf_4
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/1_2_yosys.v: $(SYNTH_INPUTS) eco/rtl.patch scripts/eco_sources.sh
	scripts/eco_sources.sh
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth VERILOG_FILES="$(patsubst rtl/%,$(CURDIR)/build/eco/rtl/%,$(sort $(wildcard rtl/*.sv)))"

$(ECO_RESULTS)/6_final.gds: $(BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v eco/margin_patch.v flow/eco/spare_liberty.py \
                            flow/eco/assign_spares.py flow/eco/patch_ports.py flow/eco/clock_nets.py flow/eco/route_changed.py \
                            flow/eco/repair_changed.py flow/eco/spare_diodes.py
	rm -rf $(ECO_WORK) $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_WORK) $(ECO_REPORTS)
	$(PYTHON_EXE) flow/eco/spare_liberty.py --liberty $(STDCELL_LIB) --out $(ECO_WORK)/spare_types.lib $(SPARE_TYPES)
	yosys -q -p "read_verilog eco/margin_patch.v; synth -top margin_patch -flatten; abc -liberty $(ECO_WORK)/spare_types.lib; \
	    opt_clean -purge; stat; write_json $(ECO_WORK)/margin_patch.json" > $(ECO_WORK)/map_patch.log
	ECO_BASE_ODB=$(CURDIR)/$(BASE_RESULTS)/6_final.odb ECO_WORK=$(ECO_WORK) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/assign_spares.py RUN_LOG_NAME_STEM=assign_spares
	openroad -python -exit flow/eco/clock_nets.py --odb $(ECO_WORK)/patched.odb --out $(ECO_WORK)/clock_nets.txt
	$(call route_passes,patch,routed,$(ECO_WORK),$(ECO_ORFS),10,ECO_JUMPERS=1)
	$(MAKE) --no-print-directory eco-antenna-repair
	for mode in func shift; do for corner in slow fast; do \
	    ECO_WORK=$(ECO_WORK) ECO_IN=routed_repair.odb ECO_CORNER=$$corner ECO_SDC=$(CURDIR)/flow/gakyid_cmb_$$mode.sdc \
	        ECO_ANTENNA=$$([ $$mode$$corner = funcslow ] && echo check) \
	        $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/repair_changed.py RUN_LOG_NAME_STEM=eco_check_$${mode}_$$corner \
	        || exit 1; \
	done; done
	cp $(ECO_WORK)/routed_repair.odb $(ECO_RESULTS)/6_1_fill.odb
	for file in 6_1_fill.sdc 6_final.sdc mem.json; do cp $(BASE_RESULTS)/$$file $(ECO_RESULTS)/; done
	cp $(BASE_REPORTS)/scan_chains.txt $(ECO_REPORTS)/
	$(ECO_ORFS) do-6_report do-gds

# Each routing pass is a session of its own. A pass that leaves violations names the held nets round them,
# which the next pass routes too; the seventh is the last, or the pass given as the fifth argument. The sixth
# argument sets variables for the router's sessions.
define route_passes
	rm -f $(3)/$(2)_release.txt $(3)/$(2)_clock_release.txt $(3)/$(2)_retry
	for pass in $$(seq $(or $(5),7)); do \
	    ECO_WORK=$(3) ECO_ROUTE=$(1) ECO_PASS=$$pass ECO_PASSES=$(or $(5),7) $(6) $(4) run \
	        RUN_SCRIPT=$(CURDIR)/flow/eco/route_changed.py \
	        RUN_LOG_NAME_STEM=eco_route_$(1)_$$pass && break; \
	    [ -f $(3)/$(2)_retry ] || exit 1; \
	    rm $(3)/$(2)_retry; \
	done
endef

# A gate pin of the routed change over the antenna rules takes the nearest free spare diode, and its net is
# routed again, in up to three rounds. The nets and clock nets that the rounds route are gathered for the frozen
# check.
.PHONY: eco-antenna-repair
eco-antenna-repair:
	rm -f $(ECO_WORK)/routed_repair.odb $(ECO_WORK)/antenna_repair_nets.txt $(ECO_WORK)/antenna_repair_clock_release.txt
	touch $(ECO_WORK)/antenna_repair_nets.txt $(ECO_WORK)/antenna_repair_clock_release.txt
	for round in 1 2 3; do \
	    ECO_WORK=$(ECO_WORK) ECO_IN=$$([ $$round = 1 ] && echo routed.odb || echo routed_repair.odb) \
	        $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/spare_diodes.py RUN_LOG_NAME_STEM=spare_diodes_$$round || exit 1; \
	    [ -s $(ECO_WORK)/repair_cells.txt ] || break; \
	    $(MAKE) --no-print-directory eco-route-repair || exit 1; \
	    cat $(ECO_WORK)/routed_repair_nets.txt >> $(ECO_WORK)/antenna_repair_nets.txt; \
	    [ ! -f $(ECO_WORK)/routed_repair_clock_release.txt ] || \
	        cat $(ECO_WORK)/routed_repair_clock_release.txt >> $(ECO_WORK)/antenna_repair_clock_release.txt; \
	done

.PHONY: eco-route-repair
eco-route-repair:
	$(call route_passes,repair,routed_repair,$(ECO_WORK),$(ECO_ORFS),10,ECO_JUMPERS=1)

# ECO ROUTING TRIAL
# One buffer placed and routed on the base's final database by the ECO's own steps, as variant trial
TRIAL_WORK := $(CURDIR)/build/eco/trial
TRIAL_RESULTS := build/orfs/results/ihp-sg13g2/gakyid_cmb/trial
TRIAL_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=trial NUM_CORES=$(NUM_CORES)
.PHONY: eco-trial
eco-trial: build/orfs/results/ihp-sg13g2/gakyid_cmb/base/6_final.gds
	rm -rf $(TRIAL_WORK) $(TRIAL_RESULTS)
	mkdir -p $(TRIAL_WORK) $(TRIAL_RESULTS)
	ECO_BASE_ODB=$(CURDIR)/build/orfs/results/ihp-sg13g2/gakyid_cmb/base/6_final.odb ECO_WORK=$(TRIAL_WORK) \
	    $(TRIAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/trial_buffer.tcl
	openroad -python -exit flow/eco/clock_nets.py --odb $(TRIAL_WORK)/patched.odb --out $(TRIAL_WORK)/clock_nets.txt
	ECO_WORK=$(TRIAL_WORK) $(TRIAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_changed.py
	cp $(TRIAL_WORK)/routed.odb $(TRIAL_RESULTS)/6_1_fill.odb
	for file in 6_1_fill.sdc 6_final.sdc 1_2_yosys.v 1_2_yosys.sdc mem.json; do \
	    cp build/orfs/results/ihp-sg13g2/gakyid_cmb/base/$$file $(TRIAL_RESULTS)/; \
	done
	$(TRIAL_ORFS) do-6_report do-gds

# HAND-OFF VIEWS
# The views are written from the final database as it stands and start no flow stage, because for the ECO
# revision the stage rules would rebuild it from synthesis (its final GDS is the target of a stage rule and of
# the ECO's). make gds, or make eco, comes first.
VIEWS := build/views/$(VARIANT)
VIEW_WORK := build/views/work/$(VARIANT)
VIEW_ODB := $(RESULTS)/6_final.odb
SIGNOFF_RUN := build/signoff/gakyid_cmb-$(VARIANT)
FLOW_VIEWS := $(addprefix $(VIEWS)/,gakyid_cmb.gds gakyid_cmb.lef gakyid_cmb_antenna.csv gakyid_cmb.v \
              gakyid_cmb_func.sdc gakyid_cmb_shift.sdc gakyid_cmb_pins.csv gakyid_cmb_spares.csv gakyid_cmb_spares.rst \
              timing_func_slow.txt timing_func_fast.txt timing_shift_slow.txt timing_shift_fast.txt)
SIGNOFF_VIEWS := $(foreach corner,slow typ fast,$(VIEWS)/gakyid_cmb_$(corner).spef $(VIEWS)/gakyid_cmb_$(corner).lib) \
                 $(addprefix $(VIEWS)/ir/,VDD.voltage.csv VSS.voltage.csv VDD.current.csv VSS.current.csv) \
                 $(VIEWS)/signoff_report.json
.PHONY: views flow-views pin-order-fails pin-antenna-fails
views: $(FLOW_VIEWS) $(SIGNOFF_VIEWS)
flow-views: $(FLOW_VIEWS)

$(VIEW_ODB) $(RESULTS)/6_final.spef:
	@echo "$@ is missing: make gds, or make eco for the ECO revision, writes it"; false

# LAYOUT
$(VIEWS)/gakyid_cmb.gds: $(VIEW_ODB)
	@mkdir -p $(@D)
	@test $(RESULTS)/6_final.gds -nt $(VIEW_ODB) || { echo "$(RESULTS)/6_final.gds is older than the final database"; false; }
	cp $(RESULTS)/6_final.gds $@

# NETLIST, CONSTRAINTS AND ABSTRACT
# Each mode's SDC is written as read on the final layout, with the port delays' clock reference pins resolved
$(VIEWS)/gakyid_cmb.v $(VIEWS)/gakyid_cmb_func.sdc $(VIEW_WORK)/gakyid_cmb_abstract.lef &: $(VIEW_ODB) $(RESULTS)/6_final.spef \
                                                                                      scripts/write_views.tcl flow/gakyid_cmb_func.sdc
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	VIEW_MODE=func VIEW_CORNER=slow VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(RESULTS)/6_final.spef \
	    VIEW_SDC=$(VIEWS)/gakyid_cmb_func.sdc VIEW_NETLIST=$(VIEWS)/gakyid_cmb.v VIEW_ABSTRACT=$(VIEW_WORK)/gakyid_cmb_abstract.lef \
	    openroad -no_init -exit scripts/write_views.tcl > $(VIEW_WORK)/func.log 2>&1 || (tail -20 $(VIEW_WORK)/func.log; false)

$(VIEWS)/gakyid_cmb_shift.sdc: $(VIEW_ODB) $(RESULTS)/6_final.spef scripts/write_views.tcl flow/gakyid_cmb_shift.sdc
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	VIEW_MODE=shift VIEW_CORNER=slow VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$@ \
	    openroad -no_init -exit scripts/write_views.tcl > $(VIEW_WORK)/shift.log 2>&1 || (tail -20 $(VIEW_WORK)/shift.log; false)

# PIN ORDER AND ANTENNA AREAS
# OpenROAD's abstract has no antenna areas on the pins, so they are summed from the cells on each pin's net
$(VIEWS)/gakyid_cmb_pins.csv: $(VIEW_ODB) scripts/pin_order.py
	@mkdir -p $(@D)
	openroad -python -exit scripts/pin_order.py --odb $(VIEW_ODB) --out $@

$(VIEWS)/gakyid_cmb.lef $(VIEWS)/gakyid_cmb_antenna.csv &: $(VIEW_WORK)/gakyid_cmb_abstract.lef $(VIEW_ODB) scripts/pin_antenna.py \
                                                           signoff/gakyid_cmb.toml
	openroad -python -exit scripts/pin_antenna.py --odb $(VIEW_ODB) --lef $< --config signoff/gakyid_cmb.toml \
	    --out-lef $(VIEWS)/gakyid_cmb.lef --table $(VIEWS)/gakyid_cmb_antenna.csv

# SPARE CELLS
# Every spare with its master, place and state (free or used), and a table of the groups
$(VIEWS)/gakyid_cmb_spares.csv $(VIEWS)/gakyid_cmb_spares.rst &: $(VIEW_ODB) scripts/spare_groups.py
	@mkdir -p $(VIEWS)
	openroad -python -exit scripts/spare_groups.py --odb $(VIEW_ODB) --cells $(VIEWS)/gakyid_cmb_spares.csv \
	    --table $(VIEWS)/gakyid_cmb_spares.rst

# The pin order must reject a pin moved off its edge, and the antenna areas an input cut from its buffer
pin-order-fails: $(VIEW_ODB)
	@mkdir -p build/checks
	openroad -python -exit tests/faults/move_pin.py $(VIEW_ODB) build/checks/moved_pin.odb
	! openroad -python -exit scripts/pin_order.py --odb build/checks/moved_pin.odb --out build/checks/moved_pin.csv \
	    > build/checks/moved_pin.log 2>&1
	grep "FAIL m_axis_tvalid .* lies on no edge" build/checks/moved_pin.log

pin-antenna-fails: $(VIEW_WORK)/gakyid_cmb_abstract.lef
	@mkdir -p build/checks
	openroad -python -exit tests/faults/cut_pin_net.py $(VIEW_ODB) build/checks/cut_pin.odb
	! openroad -python -exit scripts/pin_antenna.py --odb build/checks/cut_pin.odb --lef $< --config signoff/gakyid_cmb.toml \
	    --out-lef build/checks/cut_pin.lef --table build/checks/cut_pin.csv > build/checks/cut_pin.log 2>&1
	grep "FAIL psel (INPUT) reaches no cell pin" build/checks/cut_pin.log

# TIMING
# The final report's setup and hold at slow and fast in each mode, on the flow's extraction with each corner's
# capacitance factor. They read copies of the extraction of their own, because the final report's copies of the
# base depend on its final GDS.
$(VIEW_WORK)/6_final_%.spef: $(RESULTS)/6_final.spef scripts/corner_spef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/corner_spef.py --spef $< --corner $* --out $@

$(VIEWS)/timing_%.txt: $(VIEW_ODB) $(VIEW_WORK)/6_final_slow.spef $(VIEW_WORK)/6_final_fast.spef scripts/timing_report.tcl \
                       flow/gakyid_cmb_func.sdc flow/gakyid_cmb_shift.sdc
	@mkdir -p $(@D)
	TIMING_ODB=$(VIEW_ODB) TIMING_SPEF=$(VIEW_WORK)/6_final_$(word 2,$(subst _, ,$*)).spef TIMING_TREE=1 \
	    TIMING_SDC=flow/gakyid_cmb_$(word 1,$(subst _, ,$*)).sdc TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    openroad -no_init -exit scripts/timing_report.tcl > $@

# SIGN-OFF PARASITICS AND IR
# Each corner's SPEF is the sign-off command's own extraction of the final database (its slow corner with the
# maximum RC, fast with the minimum), copied from its last run. The IR views are that run's node voltages and
# segment currents of each supply, and its report holds the drop figures. A file older than the final database
# comes from an earlier layout and stops the copy.
define signoff_copy
$(1): $(2) $(VIEW_ODB)
	@mkdir -p $$(@D)
	@test $$< -nt $(VIEW_ODB) || { echo "$$< is older than $(VIEW_ODB): run the sign-off command again"; false; }
	cp $$< $$@
endef
$(eval $(call signoff_copy,$(VIEWS)/gakyid_cmb_slow.spef,$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef))
$(eval $(call signoff_copy,$(VIEWS)/gakyid_cmb_typ.spef,$(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef))
$(eval $(call signoff_copy,$(VIEWS)/gakyid_cmb_fast.spef,$(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef))
$(foreach file,VDD.voltage.csv VSS.voltage.csv VDD.current.csv VSS.current.csv, \
    $(eval $(call signoff_copy,$(VIEWS)/ir/$(file),$(SIGNOFF_RUN)/ir/$(file))))
$(eval $(call signoff_copy,$(VIEWS)/signoff_report.json,$(SIGNOFF_RUN)/report.json))

$(SIGNOFF_RUN)/%:
	@echo "$@ is missing: the sign-off command writes it (make signoff)"; false

# TIMING MODELS
# Each corner is modelled with that corner's sign-off parasitics, in a session of its own, so that no corner's
# delays leak into another
$(VIEWS)/gakyid_cmb_%.lib: $(VIEWS)/gakyid_cmb_%.spef $(VIEW_ODB) scripts/write_views.tcl flow/gakyid_cmb_func.sdc
	@mkdir -p $(VIEW_WORK)
	VIEW_MODE=func VIEW_CORNER=$* VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$< VIEW_LIBERTY=$@ \
	    openroad -no_init -exit scripts/write_views.tcl > $(VIEW_WORK)/$*.log 2>&1 || (tail -20 $(VIEW_WORK)/$*.log; false)

# WIRE CALIBRATION
# Refits the flow's wire resistance and capacitance to the sign-off extraction of this variant's last whole run
.PHONY: calibrate-rc
calibrate-rc:
	$(PYTHON_EXE) scripts/calibrate_rc.py --def $(RESULTS)/6_final.def --out flow/layer_rc.tcl \
	    --spef slow build/signoff/gakyid_cmb-$(VARIANT)/parasitics/slow_1p08V_125C.spef \
	    --spef fast build/signoff/gakyid_cmb-$(VARIANT)/parasitics/fast_1p32V_m40C.spef \
	    --note "$(VARIANT) variant at $$(git rev-parse --short HEAD)"

# SIGN-OFF
# Rebuilds every stage to GDS with its reports, runs the sign-off command, then writes the hand-off views, which take
# the command's parasitics and IR results, and runs the project's own checks. Every step runs even after a failure,
# and the target fails if any of them failed.
BASE_STEPS := signoff-command views pin-order-fails pin-antenna-fails fourstate reset-crossings scan-shift idle-power clock-slew \
              clock-slew-fails check-flow check-floorplan check-floorplan-fails
ECO_STEPS := eco-signoff-command eco-final-report eco-views eco-reset-crossings eco-scan-shift eco-scan-shift-fails eco-idle-power eco-clock-slew \
             check-eco-frozen check-eco-frozen-fails
.PHONY: signoff step-eco-build $(addprefix step-,$(BASE_STEPS) $(ECO_STEPS))
# The ECO is built beside the base's steps, from the base's final database, and its own steps follow
signoff: gds final-report
	@failed=""; \
	mkdir -p build/eco; \
	$(MAKE) --no-print-directory step-eco-build > build/eco/build.log 2>&1 & eco_build=$$!; \
	for step in $(BASE_STEPS); do \
	    $(MAKE) --no-print-directory step-$$step || failed="$$failed $$step"; \
	done; \
	wait $$eco_build || { tail -40 build/eco/build.log; failed="$$failed eco-build"; }; \
	for step in $(ECO_STEPS); do \
	    $(MAKE) --no-print-directory step-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

step-signoff-command:
	signoff run signoff/gakyid_cmb.toml -D variant=$(VARIANT) -j $(NUM_CORES) --record

step-fourstate:
	scripts/fourstate.sh

step-reset-crossings:
	scripts/reset_crossings.sh

step-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --variant $(VARIANT)

step-idle-power:
	$(PYTHON_EXE) scripts/idle_power.py --variant $(VARIANT)

step-clock-slew: clock-slew
step-clock-slew-fails: clock-slew-fails

step-views: views
step-pin-order-fails: pin-order-fails
step-pin-antenna-fails: pin-antenna-fails

# The ECO is built as a step, so that a failure there leaves the base's steps to run
step-eco-build: eco

step-eco-signoff-command:
	signoff run signoff/gakyid_cmb.toml -D variant=eco -j $(NUM_CORES) --record

step-eco-final-report:
	$(MAKE) --no-print-directory final-report VARIANT=eco

step-eco-views:
	$(MAKE) --no-print-directory views VARIANT=eco

step-eco-reset-crossings:
	RESET_CROSSINGS_DESIGN=eco/design.json RESET_CROSSINGS_OUT=build/eco/reset_crossings scripts/reset_crossings.sh

step-eco-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --variant eco

# The scan shift must reject the ECO's chain report with one length off by one
step-eco-scan-shift-fails:
	@mkdir -p build/checks
	awk '$$1 == 3 { $$3 += 1 } { print }' $(ECO_REPORTS)/scan_chains.txt > build/checks/wrong_length_chains.txt
	! $(PYTHON_EXE) scripts/scan_shift.py --variant eco --report build/checks/wrong_length_chains.txt \
	    --work build/checks/scan_shift > build/checks/wrong_length.log 2>&1
	grep -E "^3 .* FAIL  the chain report gives [0-9]+ flops" build/checks/wrong_length.log

step-eco-idle-power:
	$(PYTHON_EXE) scripts/idle_power.py --variant eco

step-eco-clock-slew:
	$(MAKE) --no-print-directory clock-slew VARIANT=eco

# Every net that the router did not route keeps its wiring, and a clock net only where the router listed it
ECO_ROUTED := $(ECO_WORK)/routed_nets.txt $(ECO_WORK)/antenna_repair_nets.txt
ECO_RELEASED := $(ECO_WORK)/routed_clock_release.txt $(ECO_WORK)/antenna_repair_clock_release.txt
step-check-eco-frozen:
	openroad -python -exit scripts/check_eco_frozen.py --base $(BASE_RESULTS)/6_final.odb \
	    --eco $(ECO_RESULTS)/6_final.odb --released $(ECO_RELEASED) --routed $(ECO_ROUTED)

# The check must reject a clock leaf and a held signal net that lost their wiring
step-check-eco-frozen-fails:
	@mkdir -p build/checks
	for kind in clock signal; do \
	    openroad -python -exit tests/faults/reroute_net.py $(ECO_RESULTS)/6_final.odb build/checks/rerouted_$$kind.odb \
	        --kind $$kind --routed $(ECO_ROUTED) $(ECO_RELEASED) || exit 1; \
	    ! openroad -python -exit scripts/check_eco_frozen.py --base $(BASE_RESULTS)/6_final.odb \
	        --eco build/checks/rerouted_$$kind.odb --released $(ECO_RELEASED) --routed $(ECO_ROUTED) \
	        > build/checks/rerouted_$$kind.log 2>&1 || exit 1; \
	    grep "^FAIL wiring of $$([ $$kind = clock ] && echo clock || echo held) net" build/checks/rerouted_$$kind.log \
	        || exit 1; \
	done

step-check-flow: check-flow
step-check-floorplan: check-floorplan
step-check-floorplan-fails: check-floorplan-fails
