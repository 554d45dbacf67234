# DESIGN
export DESIGN_NAME = gakyid_cmb
export DESIGN_NICKNAME = gakyid_cmb
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export WORK_HOME ?= $(PROJECT_DIR)/build/orfs
export FLOW_VARIANT ?= base

# SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Repair and timing see both corners: setup at slow, hold at fast and slow
export CORNERS = slow fast

# SYNTHESIS
TAPS ?= 2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SDC_FILE = $(FLOW_DIR)/gakyid_cmb_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7042
export ABC_AREA = 1

# Later stages read the SDC again under a name of their own, since the flow unsets SDC_FILE
export GAKYID_SDC = $(SDC_FILE)

# The flow SDC leaves scan_en and test_mode free, so that repair sees the shift paths too
export GAKYID_FLOW_SDC = 1

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 13.44
export PLACE_SITE = CoreSite

# Every stage estimates wires with the resistance and capacitance that sign-off extracts, per corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/density.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair leaves a fifth of each slew and load limit, since sign-off extracts detailed routes at the maximum RC
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# CLOCK TREE
# CTS_ARGS replaces the stock cluster and distance settings. Leaves of six sinks stay under the kit's fanout
# limit of 8 with an SRAM added, and leave two places on every leaf for the ECO's flops. Leaves and repeaters are
# buf_4 and branch and delay buffers buf_8, which drive the 25 to 35 fF of a leaf and 200 um of wire within the
# clock-pin slew limit at the slow corner (specification, section Clock tree).
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 200
# Clock gates are the builder's macro sinks. Its own cluster diameter spans the core, so that one buffer drove
# the output buffer's and the configuration capture's gates 930 um apart. Gates of one cluster now lie within a
# leaf's reach of each other.
export CTS_GATE_CLUSTER_DIAMETER = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list "sg13g2_buf_4 sg13g2_buf_8" \
                  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4 \
                  -macro_clustering_max_diameter $(CTS_GATE_CLUSTER_DIAMETER)

# The datapath gate gets a copy for the taps and one for the traceback (pattern of their register names)
export GAKYID_STEP_REGIONS = taps u_ffe* traceback u_traceback.*

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# After detailed routing, make runs up to three rounds of repair on the extracted routes (flow/routed_repair.tcl)
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill.tcl

# FINISHING
# Plain fillers only: decap cells placed after detailed routing can break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
