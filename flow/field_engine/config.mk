export ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = field_engine
export DESIGN_NICKNAME = field_engine
export PLATFORM = asap7
export NUM_CORES = 8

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
# The strip below the band is only about a sixth full, and at 0.60 the placer packed all logic
# into its east end, beside the level-3 SRAM and the pins, where global routing overflowed.
export PLACE_DENSITY = 0.35
# The timing-driven placer's buffers join no channel group and were pushed out of the
# channels, often far, so none are kept. Its net weights still serve: without it the level-3
# read path was 390 ps short before repair.
export GPL_KEEP_OVERFLOW = 0
export CHANNEL_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 450
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
# Flops on one clock net follow each other in the chains, so that few shift hops cross
# branches of the tree and need hold buffers.
export SCAN_ORDER = clock
export SPARE_PERCENT = 1.0
export SPARE_CLUSTERS = 4
export PRE_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/after_global_place.tcl
export PRE_RESIZE_TCL = $(ENGINE_FLOW)/before_resize.tcl
# Sign-off's transition limit at SS. A BUFx4 at SS reaches it over 162 um of M3 with
# neighbours on both tracks and 10 fF at the far end (M2 168, M4 206, M5 200 um, from the
# extraction rules). Routed wires detour around the band, so repair_design cuts nets at
# 100 um of placed length and aims 20% under the limit.
export ENGINE_MAX_TRANSITION = 320
export ENGINE_MAX_FANOUT = 32
export ENGINE_MAX_WIRE_LENGTH = 100
export ENGINE_SLEW_MARGIN = 20
# The placement steps drop SETUP_SLACK_MARGIN from their environment, so the repair before
# detailed placement reads the same margin under a name of its own.
export PLACE_SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN)
export PRE_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/before_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placement_checks.tcl

# CLOCK TREE
# The tree builder takes the clock gates for macro sinks and by default clustered them four at
# a time over up to 168 um, so that neighbouring registers behind different gates hung on
# opposite halves of the tree. Local clusters halved the hold misses at the fast corner.
# The 56 node-word gates sit together in the middle of their bit-sliced registers, and the
# double-spaced root nets of their trees overflowed M4 there, so the tree has no NDR.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 4 \
                  -macro_clustering_max_diameter 15 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_FLOW)/before_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/after_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_REACH = 60
# Clock lead of the SRAMs on the register mean, in ps (after_cts.tcl).
export RULE_SRAM_CLOCK_LEAD = 70
export LEAF_SRAM_CLOCK_LEAD = 0
# Hold inside a block reads a few ps worse in flat timing at the top than alone.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 25

# GLOBAL ROUTE
# Timing is repaired after the tree at both corners (after_cts.tcl) and only read here. A
# repair on the router's parasitics ran for 25 minutes without passing its tenth step.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/before_global_route.tcl
# Horizontal tracks run out first, since the macros block M2 and M4 over most of the band,
# and every net to the east pins passes the strip below pair 3. M4 keeps more of its tracks
# and M2, which the cells' pins need, fewer, so that long horizontal wires move up to M4. The
# placer has read the stock 0.25 from the floorplan.
export ROUTING_ADJUSTMENTS = M2 0.30 M3 0.25 M4 0.05 M5 0.10
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/after_global_route.tcl

# Detailed route and the final stage have settings of their own, so that a change there
# leaves the earlier stages' databases standing.
include $(ENGINE_FLOW)/route.mk
