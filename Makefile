SHELL := /bin/bash
.DELETE_ON_ERROR:

VARIANT ?= base
NUM_CORES ?= 8
PYTHON_EXE ?= python3

# TESTS
# The README's test command; CI runs it through .ci/run
.PHONY: test cases fourstate
test:
	scripts/run_tests.sh

cases:
	$(PYTHON_EXE) model/gen_cases.py

fourstate:
	scripts/fourstate.sh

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
PLACE_INPUTS := $(STAMPS)/place_settings.mk flow/global_place.tcl flow/scan_stitch.tcl flow/gakyid_cmb_shift.sdc
CTS_INPUTS := $(STAMPS)/cts_settings.mk flow/pre_cts.tcl flow/post_cts.tcl flow/gakyid_cmb_func.sdc
ROUTE_INPUTS := $(STAMPS)/route_settings.mk flow/global_route.tcl flow/post_global_route.tcl
FINAL_INPUTS := $(STAMPS)/final_settings.mk

# The stamp is rewritten only when a hash differs, so its time marks the last change of content
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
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
	@sed -n '$(2),$(3)p' flow/config.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call settings,floorplan,/^# FLOORPLAN/,/^# PLACEMENT/))
$(eval $(call settings,place,/^# PLACEMENT/,/^# CLOCK TREE/))
$(eval $(call settings,cts,/^# CLOCK TREE/,/^# ROUTING/))
$(eval $(call settings,route,/^# ROUTING/,/^# FINISHING/))
$(eval $(call settings,final,/^# FINISHING/,$$$$))

$(STAMPS)/synth_settings.mk: FORCE
	@mkdir -p $(@D)
	@sed '/^# FLOORPLAN/,$$d' flow/config.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth floorplan place cts route final gds FORCE
synth: $(RESULTS)/1_synth.odb $(REPORTS)/unit_cells.txt
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final gds: $(RESULTS)/6_final.gds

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

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS) do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha256
	$(ORFS) do-finish
	$(ORFS) do-gds

# PLACEMENT REPORT
.PHONY: place-report
place-report: $(REPORTS)/3_3_timing.txt $(REPORTS)/3_3_place.png

$(REPORTS)/3_3_timing.txt: $(RESULTS)/3_3_place_gp.odb scripts/timing_report.tcl flow/gakyid_cmb_func.sdc
	TIMING_ODB=$(RESULTS)/3_3_place_gp.odb TIMING_SDC=flow/gakyid_cmb_func.sdc \
	    openroad -no_init -exit scripts/timing_report.tcl > $@

$(REPORTS)/3_3_place.png: $(RESULTS)/3_3_place_gp.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --odb $(RESULTS)/3_3_place_gp.odb --png $@ --width 800

# CLOCK TREE AND FINAL REPORTS
.PHONY: clock-report final-report
clock-report: $(REPORTS)/4_clock_tree.txt
final-report: $(REPORTS)/6_clock_tree.txt $(REPORTS)/6_timing_func_slow.txt $(REPORTS)/6_timing_func_fast.txt \
              $(REPORTS)/6_timing_shift_slow.txt $(REPORTS)/6_timing_shift_fast.txt $(REPORTS)/6_final.png

$(REPORTS)/4_clock_tree.txt: $(RESULTS)/4_cts.odb scripts/clock_report.tcl flow/gakyid_cmb_func.sdc
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SDC=flow/gakyid_cmb_func.sdc \
	        openroad -no_init -exit scripts/clock_report.tcl; \
	done > $@

$(REPORTS)/6_clock_tree.txt: $(RESULTS)/6_final.gds scripts/clock_report.tcl flow/gakyid_cmb_func.sdc
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef \
	        CLOCK_SDC=flow/gakyid_cmb_func.sdc openroad -no_init -exit scripts/clock_report.tcl; \
	done > $@

$(REPORTS)/6_timing_%.txt: $(RESULTS)/6_final.gds scripts/timing_report.tcl flow/gakyid_cmb_func.sdc flow/gakyid_cmb_shift.sdc
	TIMING_ODB=$(RESULTS)/6_final.odb TIMING_SPEF=$(RESULTS)/6_final.spef TIMING_TREE=1 \
	    TIMING_SDC=flow/gakyid_cmb_$(word 1,$(subst _, ,$*)).sdc TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    openroad -no_init -exit scripts/timing_report.tcl > $@

$(REPORTS)/6_final.png: $(RESULTS)/6_final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --odb $(RESULTS)/6_final.odb --png $@ --width 800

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

# The floorplan check must reject a turned SRAM, a pin on the wrong edge and signals on TopMetal2
check-floorplan-fails: $(RESULTS)/3_3_place_gp.odb
	CHECK_IN=$(RESULTS)/3_3_place_gp.odb CHECK_OUT=build/checks/bad_floorplan.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -exit tests/cases/bad_floorplan/make_bad_floorplan.tcl
	! openroad -python -exit scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
	    --placed build/checks/bad_floorplan.odb --config build/checks/bad_floorplan.mk

# ECO REVISION
# The patch goes onto the base's final database: mapped alone, inserted and placed with every base cell
# locked, then only its nets routed. The resynthesised ECO RTL is the equivalence reference (files.synth).
ECO_WORK := $(CURDIR)/build/eco/work
ECO_RESULTS := build/orfs/results/ihp-sg13g2/gakyid_cmb/eco
BASE_RESULTS := build/orfs/results/ihp-sg13g2/gakyid_cmb/base
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/1_2_yosys.v: $(SYNTH_INPUTS) eco/rtl.patch scripts/eco_sources.sh
	scripts/eco_sources.sh
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth VERILOG_FILES="$(patsubst rtl/%,$(CURDIR)/build/eco/rtl/%,$(sort $(wildcard rtl/*.sv)))"

$(ECO_RESULTS)/6_final.gds: $(BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v eco/margin_patch.v \
                            flow/eco/apply_patch.py flow/eco/clock_nets.py flow/eco/route_changed.py
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	yosys -q -p "read_verilog eco/margin_patch.v; synth -top margin_patch -flatten; abc -liberty $(STDCELL_LIB); \
	    opt_clean -purge; stat; write_json $(ECO_WORK)/margin_patch.json" > $(ECO_WORK)/map_patch.log
	ECO_BASE_ODB=$(CURDIR)/$(BASE_RESULTS)/6_final.odb ECO_WORK=$(ECO_WORK) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.py
	openroad -python -exit flow/eco/clock_nets.py --odb $(ECO_WORK)/patched.odb --out $(ECO_WORK)/clock_nets.txt
	ECO_WORK=$(ECO_WORK) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_changed.py
	cp $(ECO_WORK)/routed.odb $(ECO_RESULTS)/6_1_fill.odb
	for file in 6_1_fill.sdc 6_final.sdc mem.json; do cp $(BASE_RESULTS)/$$file $(ECO_RESULTS)/; done
	$(ECO_ORFS) do-6_report do-gds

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
# Each Liberty model is written in a session with one corner loaded, so that no corner's delays leak into another
VIEWS := build/views/$(VARIANT)
.PHONY: views
views: $(VIEWS)/gakyid_cmb.gds $(VIEWS)/gakyid_cmb.spef $(VIEWS)/gakyid_cmb_typ.lib $(VIEWS)/gakyid_cmb_fast.lib

$(VIEWS)/gakyid_cmb.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gakyid_cmb.spef: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.spef $@

$(VIEWS)/gakyid_cmb_slow.lib: $(RESULTS)/6_final.gds scripts/write_views.tcl flow/gakyid_cmb_func.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_DIR=$(VIEWS) VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
	    openroad -no_init -exit scripts/write_views.tcl > $(VIEWS)/slow.log 2>&1 || (tail -20 $(VIEWS)/slow.log; false)

$(VIEWS)/gakyid_cmb_%.lib: $(VIEWS)/gakyid_cmb_slow.lib
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
	    openroad -no_init -exit scripts/write_views.tcl > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; false)

# WIRE CALIBRATION
# Refits the flow's wire resistance and capacitance to the sign-off extraction of this variant's last whole run
.PHONY: calibrate-rc
calibrate-rc:
	$(PYTHON_EXE) scripts/calibrate_rc.py --def $(RESULTS)/6_final.def --out flow/layer_rc.tcl \
	    --spef slow build/signoff/gakyid_cmb-$(VARIANT)/parasitics/slow_1p08V_125C.spef \
	    --spef fast build/signoff/gakyid_cmb-$(VARIANT)/parasitics/fast_1p32V_m40C.spef \
	    --note "$(VARIANT) variant at $$(git rev-parse --short HEAD)"

# SIGN-OFF
# Rebuilds every stage to GDS with its views and reports, runs the sign-off command and then the project's own
# checks. Every step runs even after a failure, and the target fails if any of them failed.
SIGNOFF_STEPS := signoff-command fourstate scan-shift idle-power check-flow check-floorplan check-floorplan-fails \
                 eco-build eco-signoff-command eco-scan-shift eco-idle-power check-eco-frozen check-eco-frozen-fails
.PHONY: signoff $(addprefix step-,$(SIGNOFF_STEPS))
signoff: gds views final-report
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory step-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

step-signoff-command:
	signoff run signoff/gakyid_cmb.toml -D variant=$(VARIANT) -j $(NUM_CORES) --record

step-fourstate:
	scripts/fourstate.sh

step-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --variant $(VARIANT)

step-idle-power:
	$(PYTHON_EXE) scripts/idle_power.py --variant $(VARIANT)

# The ECO is built as a step, so that a failure there leaves the base's steps to run
step-eco-build: eco

step-eco-signoff-command:
	signoff run signoff/gakyid_cmb.toml -D variant=eco -j $(NUM_CORES) --record

step-eco-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --variant eco

step-eco-idle-power:
	$(PYTHON_EXE) scripts/idle_power.py --variant eco

# The ECO's own frozen check must reject a moved SRAM
step-check-eco-frozen:
	openroad -python -exit scripts/check_eco_frozen.py --base $(BASE_RESULTS)/6_final.odb --eco $(ECO_RESULTS)/6_final.odb

step-check-eco-frozen-fails:
	@mkdir -p build/checks
	openroad -python -exit tests/faults/move_sram.py $(ECO_RESULTS)/6_final.odb build/checks/moved_sram.odb
	! openroad -python -exit scripts/check_eco_frozen.py --base $(BASE_RESULTS)/6_final.odb --eco build/checks/moved_sram.odb

step-check-flow: check-flow
step-check-floorplan: check-floorplan
step-check-floorplan-fails: check-floorplan-fails
