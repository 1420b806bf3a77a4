export ACL_TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export ACL_TOP_FLOW := $(ACL_TOP_ROOT)/flow/acl_top
export COMMON_FLOW := $(ACL_TOP_ROOT)/flow/common

ifeq ($(strip $(ACL_TOP_ENGINE_LEF)),)
  $(error ACL_TOP_ENGINE_LEF and the engine's Liberty come from flow/acl_top/rules.mk)
endif

export DESIGN_NAME = acl_top
export DESIGN_NICKNAME = acl_top
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(ACL_TOP_ROOT)/rtl/*.sv))
export SDC_FILE = $(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = field_engine
export SYNTH_CANONICALIZE_TCL = $(ACL_TOP_FLOW)/synth_blackbox.tcl
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =

# MACROS
ACL_TOP_SRAMS = fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(ACL_TOP_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(ACL_TOP_ENGINE_LEF)
export ADDITIONAL_LIBS = $(foreach m,$(ACL_TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The engine's RTL is read for its ports, and the elaborator wants its SRAM defined as well.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Liberty for each corner after synthesis; the fakerams have only the typical view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach m,$(ACL_TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(ACL_TOP_ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(ACL_TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(ACL_TOP_ENGINE_FAST_LIB)

# Signals on M2 to M7, the supply mesh on M8 and M9.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(ACL_TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(ACL_TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ACL_TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ACL_TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ACL_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ACL_TOP_FLOW)/after_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export SPARE_PERCENT = 1.0
export SPARE_CLUSTERS = 4
export PRE_GLOBAL_PLACE_TCL = $(ACL_TOP_FLOW)/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ACL_TOP_FLOW)/after_global_place.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(ACL_TOP_FLOW)/before_detail_place.tcl
# Engine inputs heavier than this, in fF, get a buffer of their own at the pin.
export ACL_TOP_ENGINE_PIN_LOAD = 4
export ACL_TOP_ENGINE_PIN_BUFFER = BUFx12f_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placement_checks.tcl
# Drives a through-bus output from the east end of the middle channel to its pin, at most
# about 130 um of M6 and M7 and the 10 fF load.
export ACL_TOP_BUS_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_R
# Buffers of each wire between the through-bus stages: the repeater at the west crossing and at
# the landing in the east end, the launcher at the drive in the west end and at the east
# crossing, which drive the two held wires of up to about 225 um over the engines (make
# wire-model: 274 ps of slew and 120 ps at 237 um and 0.28 fF per um). Then the half-height of
# the band, in um, over which the wires cross the column, and how much further from the column,
# in um, the drive and landing buffers of a wire that crosses at mid-height stand than those of
# a wire at the band's edge.
export ACL_TOP_BUS_REPEATER = BUFx6f_ASAP7_75t_R
export ACL_TOP_BUS_LAUNCH = BUFx12f_ASAP7_75t_R
export ACL_TOP_BUS_CROSSING = 90
export ACL_TOP_BUS_CLIMB = 60

# Setup margin kept for the kit update, in every repair from placement on.
export ACL_TOP_SETUP_MARGIN = 25
export SETUP_SLACK_MARGIN = $(ACL_TOP_SETUP_MARGIN)
# Hold read against the engine's view comes out a few ps better than in flat timing.
export HOLD_SLACK_MARGIN = 5

# SCAN
export SCAN_CHAINS = 10
export SCAN_CHAIN_LIMIT = 450
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
# Flops on one clock net follow each other in the chains. In location order the shift hops
# crossed branches of the tree, and 2,715 of the 3,187 hold buffers after the tree sat on SI pins.
export SCAN_ORDER = clock

# LATER STAGES
# Each stage after placement keeps its settings in a file of its own, so that a change there
# leaves the earlier stages' databases standing.
include $(ACL_TOP_FLOW)/cts.mk
include $(ACL_TOP_FLOW)/grt.mk
include $(ACL_TOP_FLOW)/route.mk
include $(ACL_TOP_FLOW)/final.mk
