export ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = field_engine
export DESIGN_NICKNAME = field_engine
export PLATFORM = asap7
export NUM_CORES = 6

# SYNTHESIS
include $(ENGINE_FLOW)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, $(FIELD_ENGINE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/field_engine/field_engine.sdc
export ENGINE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each rule word keeps its own module, so that its cells can be held in the SRAM pair's channel.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(ENGINE_FLOW)/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 100000000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The fakerams have a typical view only, so the same file serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export ENGINE_UTILIZATION = 52
export ENGINE_PAIR_CHANNEL = 10.0
export ENGINE_LEAF_CHANNEL = 16.0
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/floorplan_checks.tcl
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 450
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SPARE_PERCENT = 1.0
export SPARE_CLUSTERS = 4
export PRE_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/after_global_place.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/before_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placement_checks.tcl

# CLOCK TREE
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_FLOW)/before_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/after_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 25

# GLOBAL ROUTE
# No repair after the route until the tree is balanced (after_cts.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/after_global_route.tcl
