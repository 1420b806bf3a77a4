ACL_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ACL_TOP_BUILD := $(ACL_TOP_ROOT)/build/acl_top
ACL_TOP_RESULTS := $(ACL_TOP_BUILD)/results/asap7/acl_top/base
ACL_TOP_REPORTS := $(ACL_TOP_BUILD)/reports/asap7/acl_top/base
ACL_TOP_STAMPS := $(ACL_TOP_BUILD)/stamps
ACL_TOP_ROUTED := $(ACL_TOP_BUILD)/routed.odb
ACL_TOP_ECO := $(ACL_TOP_BUILD)/eco.odb
ACL_TOP_THREADS ?= 4

# ENGINE ABSTRACT
# The views that flow/field_engine/rules.mk writes (field_engine-abstract), which the top's stages
# read from synthesis on. A stage stops on a missing view, when its stamp is taken.
ACL_TOP_ENGINE_LEF ?= $(FIELD_ENGINE_LEF)
ACL_TOP_ENGINE_SLOW_LIB ?= $(filter %_slow.lib,$(FIELD_ENGINE_LIBS))
ACL_TOP_ENGINE_FAST_LIB ?= $(filter %_fast.lib,$(FIELD_ENGINE_LIBS))
ACL_TOP_ENGINE_GDS ?= $(FIELD_ENGINE_RESULTS)/6_final.gds

# ORFS
# The platform sets DONT_USE_CELLS after the design's configuration, so the list goes on the command line.
ACL_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ACL_TOP_ORFS = cd $(ACL_TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ACL_TOP_ROOT)/flow/acl_top/config.mk WORK_HOME=$(ACL_TOP_BUILD) \
  NUM_CORES=$(ACL_TOP_THREADS) DONT_USE_CELLS="$(ACL_TOP_DONT_USE)" \
  ACL_TOP_ENGINE_LEF=$(ACL_TOP_ENGINE_LEF) ACL_TOP_ENGINE_SLOW_LIB=$(ACL_TOP_ENGINE_SLOW_LIB) \
  ACL_TOP_ENGINE_FAST_LIB=$(ACL_TOP_ENGINE_FAST_LIB) ACL_TOP_ENGINE_GDS=$(ACL_TOP_ENGINE_GDS)

# STAGE INPUTS
# A stamp holds the digest of a stage's inputs and changes only with their content, so that
# a stage is redone when an input changes, not when it is merely touched.
ACL_TOP_SYNTH_INPUTS = $(sort $(wildcard $(ACL_TOP_ROOT)/rtl/*.sv)) \
  $(addprefix $(ACL_TOP_ROOT)/constraints/acl_top/, flow.sdc func.sdc) $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, config.mk synth_blackbox.tcl) \
  $(ACL_TOP_ENGINE_SLOW_LIB)
ACL_TOP_FLOORPLAN_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, geometry.tcl outline.tcl \
  pins.tcl post_floorplan.tcl bus_paths.tcl bus_regions.tcl macros.tcl pdn.tcl after_pdn.tcl stack_free.tcl) \
  $(ACL_TOP_ROOT)/flow/common/scan_replace.tcl $(ACL_TOP_ENGINE_LEF) $(ACL_TOP_ENGINE_FAST_LIB)
ACL_TOP_PLACE_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, before_global_place.tcl \
  after_global_place.tcl before_detail_place.tcl engine_pins.tcl bus_paths.tcl geometry.tcl stack_free.tcl) \
  $(addprefix $(ACL_TOP_ROOT)/flow/common/, padding.tcl scan_stitch.tcl spares.tcl constraint_check.tcl \
  placement_checks.tcl) $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, scan_ports.tcl scan_ends.tcl)
ACL_TOP_CTS_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, cts.mk before_cts.tcl after_cts.tcl \
  clock_tree.tcl reports.tcl) $(addprefix $(ACL_TOP_ROOT)/flow/common/, padding.tcl constraint_check.tcl) \
  $(addprefix $(ACL_TOP_ROOT)/constraints/acl_top/, flow.sdc func.sdc) \
  $(ACL_TOP_ENGINE_SLOW_LIB) $(ACL_TOP_ENGINE_FAST_LIB)
ACL_TOP_GRT_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, grt.mk before_global_route.tcl \
  after_global_route.tcl clock_tree.tcl clock_rebalance.tcl reports.tcl) $(ACL_TOP_ROOT)/flow/common/padding.tcl
ACL_TOP_ROUTE_INPUTS = $(ACL_TOP_ROOT)/flow/acl_top/route.mk
ACL_TOP_ECO_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, eco_setup.tcl eco_extract.tcl eco.tcl reports.tcl \
  clock_tree.tcl clock_rebalance.tcl) \
  $(ACL_TOP_ROOT)/flow/field_engine/eco_edits.tcl $(addprefix $(ACL_TOP_ROOT)/flow/common/, eco_route.tcl kit_eco.tcl kit_mend.tcl) \
  $(addprefix $(ACL_TOP_ROOT)/constraints/acl_top/, flow.sdc func.sdc)
ACL_TOP_FINAL_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, final.mk layer_rc.tcl final_timing.tcl \
  clock_tree.tcl reports.tcl scan_ports.tcl) $(ACL_TOP_ENGINE_GDS) \
  $(ACL_TOP_ROOT)/flow/common/spare_supplies.tcl

define acl_top_stamp
$(ACL_TOP_STAMPS)/$(1).sha: acl_top-always
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call acl_top_stamp,synth,$(ACL_TOP_SYNTH_INPUTS)))
$(eval $(call acl_top_stamp,floorplan,$(ACL_TOP_FLOORPLAN_INPUTS)))
$(eval $(call acl_top_stamp,place,$(ACL_TOP_PLACE_INPUTS)))
$(eval $(call acl_top_stamp,cts,$(ACL_TOP_CTS_INPUTS)))
$(eval $(call acl_top_stamp,grt,$(ACL_TOP_GRT_INPUTS)))
$(eval $(call acl_top_stamp,route,$(ACL_TOP_ROUTE_INPUTS)))
$(eval $(call acl_top_stamp,eco,$(ACL_TOP_ECO_INPUTS)))
$(eval $(call acl_top_stamp,final,$(ACL_TOP_FINAL_INPUTS)))

.PHONY: acl_top-always
acl_top-always:

# STAGES
$(ACL_TOP_RESULTS)/1_synth.odb: $(ACL_TOP_STAMPS)/synth.sha
	rm -f $(ACL_TOP_RESULTS)/1_*
	$(ACL_TOP_ORFS) synth

$(ACL_TOP_RESULTS)/2_floorplan.odb: $(ACL_TOP_RESULTS)/1_synth.odb $(ACL_TOP_STAMPS)/floorplan.sha
	rm -f $(ACL_TOP_RESULTS)/2_*
	$(ACL_TOP_ORFS) floorplan

$(ACL_TOP_RESULTS)/3_place.odb: $(ACL_TOP_RESULTS)/2_floorplan.odb $(ACL_TOP_STAMPS)/place.sha
	rm -f $(ACL_TOP_RESULTS)/3_*
	$(ACL_TOP_ORFS) place

# The stages after placement run the flow's own steps, so that it does not judge the earlier
# databases again by their dates.
$(ACL_TOP_RESULTS)/4_cts.odb: $(ACL_TOP_RESULTS)/3_place.odb $(ACL_TOP_STAMPS)/cts.sha
	rm -f $(ACL_TOP_RESULTS)/4_*
	$(ACL_TOP_ORFS) do-cts

# The stage stops where the router's capacity wrapped round: in run T8's first start, region
# adjustments that reached the engines' edges took capacity off gcells that had none, and M2
# and M4 came out with thirty times their tracks (GRT-0113, GRT-0114, 'Underflow in reduce').
ACL_TOP_GRT_LOG ?= $(ACL_TOP_BUILD)/logs/asap7/acl_top/base/5_1_grt.log
$(ACL_TOP_RESULTS)/5_1_grt.odb: $(ACL_TOP_RESULTS)/4_cts.odb $(ACL_TOP_STAMPS)/grt.sha
	rm -f $(ACL_TOP_RESULTS)/5_* $(ACL_TOP_RESULTS)/route.guide
	$(ACL_TOP_ORFS) do-5_1_grt
	@log=$(ACL_TOP_GRT_LOG); test -s $$log || { echo "acl_top: no global-route log $$log"; rm -f $@; exit 1; }; \
	  if grep -m 3 'GRT-011[34]' $$log; then \
	    echo "acl_top: the router's capacity wrapped round (GRT-0113/0114), see $$log"; rm -f $@; exit 1; fi

$(ACL_TOP_ROUTED): $(ACL_TOP_RESULTS)/5_1_grt.odb $(ACL_TOP_STAMPS)/route.sha
	rm -f $(ACL_TOP_RESULTS)/5_2_* $(ACL_TOP_RESULTS)/5_3_* $(ACL_TOP_RESULTS)/5_route.*
	$(ACL_TOP_ORFS) do-5_2_route
	cp $(ACL_TOP_RESULTS)/5_2_route.odb $@

# Timing repair on the routed database with extracted parasitics, and the nets whose pins
# changed routed again. It always starts from the routed database, which is extracted in a
# session of its own.
$(ACL_TOP_ECO): $(ACL_TOP_ROUTED) $(ACL_TOP_STAMPS)/eco.sha
	cp $(ACL_TOP_ROUTED) $(ACL_TOP_RESULTS)/5_2_route.odb
	$(ACL_TOP_ORFS) run RUN_SCRIPT=$(ACL_TOP_ROOT)/flow/acl_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$(ACL_TOP_ORFS) run RUN_SCRIPT=$(ACL_TOP_ROOT)/flow/acl_top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	for round in 1 2 3; do \
	  grep -q "violation type" $(ACL_TOP_REPORTS)/5_eco_drc.rpt 2>/dev/null || break; \
	  (export KIT_MEND_ROUND=$$round KIT_MEND_REPORT=$(ACL_TOP_REPORTS)/5_eco_drc.rpt KIT_ROUTE_ITERATIONS=20 && \
	    $(ACL_TOP_ORFS) run RUN_SCRIPT=$(ACL_TOP_ROOT)/flow/common/kit_mend.tcl RUN_LOG_NAME_STEM=5_2_eco_mend_$$round) || exit 1; \
	done
	@if grep -q "violation type" $(ACL_TOP_REPORTS)/5_eco_drc.rpt 2>/dev/null; then \
	  echo "acl_top: DRC markers left after the ECO's three mending routes"; exit 1; fi
	cp $(ACL_TOP_RESULTS)/5_2_route.odb $@

# Filler cells, the final report with extraction, netlist and SPEF, then the GDS. It starts
# from the ECO's database, or from the routed one with ACL_TOP_SKIP_ECO=1.
ACL_TOP_SKIP_ECO ?= 0
ACL_TOP_FINAL_START := $(if $(filter 1,$(ACL_TOP_SKIP_ECO)),$(ACL_TOP_ROUTED),$(ACL_TOP_ECO))
$(ACL_TOP_RESULTS)/6_final.gds: $(ACL_TOP_FINAL_START) $(ACL_TOP_STAMPS)/final.sha
	cp $(ACL_TOP_FINAL_START) $(ACL_TOP_RESULTS)/5_2_route.odb
	rm -f $(ACL_TOP_RESULTS)/5_3_* $(ACL_TOP_RESULTS)/5_route.* $(ACL_TOP_RESULTS)/6_*
	$(ACL_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: acl_top-synth acl_top-floorplan acl_top-place acl_top-cts acl_top-grt acl_top-route \
  acl_top-eco acl_top-final acl_top-clean
acl_top-synth: $(ACL_TOP_RESULTS)/1_synth.odb
acl_top-floorplan: $(ACL_TOP_RESULTS)/2_floorplan.odb
acl_top-place: $(ACL_TOP_RESULTS)/3_place.odb
acl_top-cts: $(ACL_TOP_RESULTS)/4_cts.odb
acl_top-grt: $(ACL_TOP_RESULTS)/5_1_grt.odb
acl_top-route: $(ACL_TOP_ROUTED)
acl_top-eco: $(ACL_TOP_ECO)
acl_top-final: $(ACL_TOP_RESULTS)/6_final.gds

acl_top-clean:
	rm -rf $(ACL_TOP_BUILD)/results $(ACL_TOP_BUILD)/logs $(ACL_TOP_BUILD)/objects \
	  $(ACL_TOP_BUILD)/reports $(ACL_TOP_STAMPS)

# REPORTS
# Placed timing at the slow corner and cell counts, a picture of the placement, and the bump
# feed points for the sign-off configuration, one line for each bump on the M9 straps under its pad.
$(ACL_TOP_REPORTS)/place_timing.txt: $(ACL_TOP_RESULTS)/3_place.odb $(ACL_TOP_ROOT)/flow/acl_top/report_place.tcl \
  $(ACL_TOP_ROOT)/constraints/acl_top/func_test_off.sdc
	$(ACL_TOP_ORFS) run RUN_SCRIPT=$(ACL_TOP_ROOT)/flow/acl_top/report_place.tcl

$(ACL_TOP_REPORTS)/place.png: $(ACL_TOP_RESULTS)/3_place.odb $(ACL_TOP_ROOT)/flow/acl_top/image.tcl
	IMAGE_ODB=$< IMAGE_WIDTH=1200 IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(ACL_TOP_THREADS) -exit $(ACL_TOP_ROOT)/flow/acl_top/image.tcl

$(ACL_TOP_BUILD)/power_sources.toml: $(ACL_TOP_RESULTS)/2_floorplan.odb $(ACL_TOP_ROOT)/flow/acl_top/bumps.tcl
	ACL_TOP_DB=$< ACL_TOP_OUT=$@ openroad -no_init -no_splash -threads $(ACL_TOP_THREADS) -exit $(ACL_TOP_ROOT)/flow/acl_top/bumps.tcl

# The congestion map of the tree's database routed afresh in the picture's own session, with
# the global-route stage's layers, adjustments and resistance-aware routing (grt.mk). Only a
# GUI session fills the router's heat map.
ACL_TOP_CONGESTION_PNG := $(ACL_TOP_REPORTS)/acl_top_congestion.png
.PHONY: acl_top-congestion-image
acl_top-congestion-image: $(ACL_TOP_RESULTS)/4_cts.odb
	mkdir -p $(ACL_TOP_REPORTS) $(ACL_TOP_ROOT)/doc/images
	cd $(ACL_TOP_BUILD) && IMAGE_ODB=$< IMAGE_KIND=congestion IMAGE_WIDTH=900 IMAGE_PNG=$(ACL_TOP_CONGESTION_PNG) \
	    QT_QPA_PLATFORM=offscreen MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    ROUTING_ADJUSTMENTS="$$(sed -n 's/^export ACL_TOP_ROUTING_ADJUSTMENTS = //p' $(ACL_TOP_ROOT)/flow/acl_top/grt.mk)" \
	    IMAGE_ROUTE_ARGS=-resistance_aware \
	    openroad -gui -no_init -no_splash -threads $(ACL_TOP_THREADS) $(ACL_TOP_ROOT)/flow/common/layout_image.tcl
	cp $(ACL_TOP_CONGESTION_PNG) $(ACL_TOP_ROOT)/doc/images/

.PHONY: acl_top-place-report acl_top-place-image acl_top-bumps
acl_top-place-report: $(ACL_TOP_REPORTS)/place_timing.txt
acl_top-place-image: $(ACL_TOP_REPORTS)/place.png
acl_top-bumps: $(ACL_TOP_BUILD)/power_sources.toml

# NETLIST ALONE
# Synthesis without the database step, which needs the engine's LEF; the constraint checks
# on the netlist need nothing more, so CI can run them before the engine has views.
.PHONY: acl_top-netlist
acl_top-netlist:
	mkdir -p $(ACL_TOP_BUILD)
	$(ACL_TOP_ORFS) do-yosys-canonicalize do-yosys
