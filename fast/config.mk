# ---------------------------------------------------------------------------
# config.mk    ORFS settings of release 3.0, the 1.1 GHz speed grade
# ---------------------------------------------------------------------------

# The 1.0 flow in the 1.0 outline, with the 3.0 clock, a fixed outline and
# the spare clusters of 2.0 placed before the tree. Scripts of 1.0 and 2.0
# are used where they serve unchanged; the release's own are in fast/.

FAST_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FAST_DIR)))
FLOW_DIR     := $(PROJECT_ROOT)/flow
COMPACT_DIR  := $(PROJECT_ROOT)/compact

export DESIGN_NAME     = rpe
export PLATFORM        = asap7
export NUM_CORES      ?= 4

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# The 3.0 source copy, made by make fast-source
RTL_DIR ?= $(PROJECT_ROOT)/build/fast/src/rtl

export VERILOG_FILES      = $(RTL_DIR)/rpe_pkg.sv \
                            $(filter-out $(RTL_DIR)/rpe_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# The flow SDC of 1.0 sources the function-mode SDC that RPE_FUNC_SDC names
export RPE_FUNC_SDC       = $(FAST_DIR)/constraints/rpe_func.sdc
export RPE_SHIFT_SDC      = $(PROJECT_ROOT)/eco/constraints/rpe_shift.sdc
export SDC_FILE           = $(FLOW_DIR)/constraints/rpe_flow.sdc

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------

SRAM_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28

export ADDITIONAL_LEFS    = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS           ?= slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis, as for release 1.2, at the 3.0 clock
# ---------------------------------------------------------------------------

export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# ---------------------------------------------------------------------------
# Floorplan: the 1.0 outline, macro columns, pins and grid
# ---------------------------------------------------------------------------

export RPE_UTILIZATION_MAX    = 55
export PRE_FLOORPLAN_TCL      = $(FAST_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/scripts/io.tcl
export PDN_TCL               ?= $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/scripts/post_pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Spare clusters join the placed cells before the chains are stitched, as in
# release 2.0, so that their flops take ordinary clock leaves and chain places
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         ?= 0.60
export POST_GLOBAL_PLACE_TCL  = $(COMPACT_DIR)/scripts/spares.tcl
# Setup is repaired at placement with ideal clocks, to a margin that covers
# what the tree, clock OCV and wires took between placement and route in
# 1.0 (28.5 ps) and 2.0 (17.2 ps)
export PLACE_SETUP_MARGIN     = 40
export POST_DETAIL_PLACE_TCL  = $(FAST_DIR)/scripts/place_repair.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
                                -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RPE_FLOW_SDC           = $(FLOW_DIR)/constraints/rpe_flow.sdc
export HOLD_SLACK_MARGIN      = 15

# ---------------------------------------------------------------------------
# Routing and finishing
# ---------------------------------------------------------------------------

export SETUP_SLACK_MARGIN     = 15
export GDS_ALLOW_EMPTY        = fakeram.*

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/layer_rc.tcl
