FIELD_ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
include $(FIELD_ENGINE_ROOT)/flow/field_engine/rtl.mk

FIELD_ENGINE_FLOW := $(FIELD_ENGINE_ROOT)/flow/field_engine
FIELD_ENGINE_COMMON := $(FIELD_ENGINE_ROOT)/flow/common
FIELD_ENGINE_BUILD := $(FIELD_ENGINE_ROOT)/build/field_engine
FIELD_ENGINE_WORK := $(FIELD_ENGINE_BUILD)/work
FIELD_ENGINE_RESULTS := $(FIELD_ENGINE_WORK)/results/asap7/field_engine/base
FIELD_ENGINE_REPORTS := $(FIELD_ENGINE_WORK)/reports/asap7/field_engine/base
FIELD_ENGINE_LOGS := $(FIELD_ENGINE_WORK)/logs/asap7/field_engine/base
FIELD_ENGINE_STAMPS := $(FIELD_ENGINE_BUILD)/stamps

# HAND-OFF FILES
FIELD_ENGINE_SYNTH_NETLIST := $(FIELD_ENGINE_RESULTS)/1_2_yosys.v
FIELD_ENGINE_PLACED_ODB := $(FIELD_ENGINE_BUILD)/placed.odb
FIELD_ENGINE_GRT_ODB := $(FIELD_ENGINE_BUILD)/grt.odb
FIELD_ENGINE_ROUTED_ODB := $(FIELD_ENGINE_BUILD)/routed.odb
FIELD_ENGINE_LEF := $(FIELD_ENGINE_BUILD)/views/field_engine.lef
FIELD_ENGINE_LIBS := $(foreach corner,slow typical fast,$(FIELD_ENGINE_BUILD)/views/field_engine_$(corner).lib)
FIELD_ENGINE_IMAGES := $(FIELD_ENGINE_BUILD)/images

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
FIELD_ENGINE_ORFS = cd $(FIELD_ENGINE_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FIELD_ENGINE_FLOW)/config.mk WORK_HOME=$(FIELD_ENGINE_WORK) NUM_CORES=8 \
    'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# CONTENT KEYS
# A stage runs again only when the content of its inputs, or the key of the stage before it,
# has changed, or when its database is missing. File dates play no part.
field_engine_key = $(shell { echo '$(2)'; cat $(1); } | sha1sum | cut -c1-16)

FIELD_ENGINE_CONFIG := $(FIELD_ENGINE_FLOW)/config.mk $(FIELD_ENGINE_FLOW)/rtl.mk
FIELD_ENGINE_SYNTH_KEY := $(call field_engine_key, \
    $(addprefix $(FIELD_ENGINE_ROOT)/rtl/,$(FIELD_ENGINE_RTL)) $(FIELD_ENGINE_CONFIG) \
    $(FIELD_ENGINE_FLOW)/synth_keep.tcl $(FIELD_ENGINE_ROOT)/constraints/field_engine/field_engine.sdc,)
FIELD_ENGINE_FLOORPLAN_KEY := $(call field_engine_key, $(FIELD_ENGINE_CONFIG) \
    $(addprefix $(FIELD_ENGINE_FLOW)/,outline.tcl pins.tcl macros.tcl pdn.tcl floorplan_checks.tcl) \
    $(FIELD_ENGINE_COMMON)/scan_replace.tcl,$(FIELD_ENGINE_SYNTH_KEY))
FIELD_ENGINE_PLACE_KEY := $(call field_engine_key, $(FIELD_ENGINE_CONFIG) \
    $(addprefix $(FIELD_ENGINE_FLOW)/,after_global_place.tcl channel_buffers.tcl channel_guard.tcl before_resize.tcl \
    electrical.tcl before_detail_place.tcl) \
    $(addprefix $(FIELD_ENGINE_COMMON)/,padding.tcl regions.tcl scan_stitch.tcl spares.tcl constraint_check.tcl placement_checks.tcl), \
    $(FIELD_ENGINE_FLOORPLAN_KEY))
FIELD_ENGINE_CTS_KEY := $(call field_engine_key, $(FIELD_ENGINE_CONFIG) \
    $(addprefix $(FIELD_ENGINE_FLOW)/,before_cts.tcl after_cts.tcl channel_guard.tcl corner_slack.tcl electrical.tcl) \
    $(FIELD_ENGINE_COMMON)/padding.tcl,$(FIELD_ENGINE_PLACE_KEY))
FIELD_ENGINE_GRT_KEY := $(call field_engine_key, $(FIELD_ENGINE_CONFIG) \
    $(addprefix $(FIELD_ENGINE_FLOW)/,before_global_route.tcl after_global_route.tcl channel_guard.tcl corner_slack.tcl \
    electrical.tcl) \
    $(FIELD_ENGINE_COMMON)/padding.tcl,$(FIELD_ENGINE_CTS_KEY))
FIELD_ENGINE_ROUTE_KEY := $(call field_engine_key, $(FIELD_ENGINE_FLOW)/route.mk,$(FIELD_ENGINE_GRT_KEY))
FIELD_ENGINE_ECO_KEY := $(call field_engine_key, $(addprefix $(FIELD_ENGINE_FLOW)/,route.mk eco_setup.tcl \
    eco_extract.tcl eco.tcl eco_edits.tcl electrical.tcl before_global_route.tcl corner_slack.tcl) \
    $(addprefix $(FIELD_ENGINE_COMMON)/,padding.tcl eco_route.tcl),$(FIELD_ENGINE_ROUTE_KEY))
FIELD_ENGINE_FINAL_KEY := $(call field_engine_key, $(FIELD_ENGINE_FLOW)/route.mk \
    $(FIELD_ENGINE_COMMON)/spare_supplies.tcl,$(FIELD_ENGINE_ECO_KEY))

# $(1) stage, $(2) key, $(3) database that the stage leaves, $(4) ORFS steps, $(5) a command
# that prepares the stage's input and $(6) one that saves its output, if any
define field_engine_stage
	@mkdir -p $(FIELD_ENGINE_STAMPS)
	@if [ "$$(cat $(FIELD_ENGINE_STAMPS)/$(1) 2>/dev/null)" = "$(2)" ] && [ -f $(3) ]; then \
	    echo "field_engine: $(1) is up to date ($(2))"; \
	else \
	    rm -f $(FIELD_ENGINE_STAMPS)/$(1) && \
	    start=$$(date +%s) && \
	    $(if $(5),$(5) && )$(FIELD_ENGINE_ORFS) $(4) && $(if $(6),$(6) && )\
	    echo "$(2)" > $(FIELD_ENGINE_STAMPS)/$(1) && \
	    echo "field_engine: $(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

# FLOW STAGES
.PHONY: field_engine-synth field_engine-floorplan field_engine-place field_engine-cts field_engine-grt \
    field_engine-route field_engine-eco field_engine-final

field_engine-synth:
	$(call field_engine_stage,synth,$(FIELD_ENGINE_SYNTH_KEY),$(FIELD_ENGINE_RESULTS)/1_synth.odb, \
	    do-yosys-canonicalize do-yosys do-1_synth)

field_engine-floorplan: field_engine-synth
	$(call field_engine_stage,floorplan,$(FIELD_ENGINE_FLOORPLAN_KEY),$(FIELD_ENGINE_RESULTS)/2_floorplan.odb, \
	    do-floorplan)

field_engine-place: field_engine-floorplan
	$(call field_engine_stage,place,$(FIELD_ENGINE_PLACE_KEY),$(FIELD_ENGINE_RESULTS)/3_place.odb, \
	    do-place)
	cp $(FIELD_ENGINE_RESULTS)/3_place.odb $(FIELD_ENGINE_PLACED_ODB)

field_engine-cts: field_engine-place
	$(call field_engine_stage,cts,$(FIELD_ENGINE_CTS_KEY),$(FIELD_ENGINE_RESULTS)/4_cts.odb, \
	    do-cts)

field_engine-grt: field_engine-cts
	$(call field_engine_stage,grt,$(FIELD_ENGINE_GRT_KEY),$(FIELD_ENGINE_RESULTS)/5_1_grt.odb, \
	    do-5_1_grt)
	cp $(FIELD_ENGINE_RESULTS)/5_1_grt.odb $(FIELD_ENGINE_GRT_ODB)

field_engine-route: field_engine-grt
	$(call field_engine_stage,route,$(FIELD_ENGINE_ROUTE_KEY),$(FIELD_ENGINE_ROUTED_ODB), \
	    do-5_2_route,,cp $(FIELD_ENGINE_RESULTS)/5_2_route.odb $(FIELD_ENGINE_ROUTED_ODB))

# Timing repair on the routed database with extracted parasitics, and the touched nets routed
# again, in two rounds. It always starts from the routed database, which is extracted in a
# session of its own, then places the filler cells.
field_engine-eco: field_engine-route
	$(call field_engine_stage,eco,$(FIELD_ENGINE_ECO_KEY),$(FIELD_ENGINE_RESULTS)/5_route.odb, \
	    run RUN_SCRIPT=$(FIELD_ENGINE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
	    (export ECO_ROUND=2 && $(FIELD_ENGINE_ORFS) run RUN_SCRIPT=$(FIELD_ENGINE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_round_2) && \
	    $(FIELD_ENGINE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc, \
	    cp $(FIELD_ENGINE_ROUTED_ODB) $(FIELD_ENGINE_RESULTS)/5_2_route.odb && \
	    $(FIELD_ENGINE_ORFS) run RUN_SCRIPT=$(FIELD_ENGINE_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract)

# Fill, the final report with extraction, netlist and SPEF, then the GDS. The spares' supply
# pins are joined first (flow/common/spare_supplies.tcl).
field_engine-final: field_engine-eco
	$(call field_engine_stage,final,$(FIELD_ENGINE_FINAL_KEY),$(FIELD_ENGINE_RESULTS)/6_final.gds, \
	    PRE_FINAL_REPORT_TCL=$(FIELD_ENGINE_COMMON)/spare_supplies.tcl do-finish do-gds)

# TARGET CHECK
# Holds the placed database and the flow's settings to the floorplan and scan targets.
.PHONY: field_engine-check
field_engine-check: field_engine-place
	cd $(FIELD_ENGINE_BUILD) && CHECK_ODB=$(FIELD_ENGINE_PLACED_ODB) \
	    CHECK_SYNTH_ODB=$(FIELD_ENGINE_RESULTS)/1_synth.odb \
	    CHECK_TARGETS=$(FIELD_ENGINE_FLOW)/targets.tcl CHECK_CONFIG=$(FIELD_ENGINE_FLOW)/config.mk \
	    openroad -no_init -no_splash -threads 8 -exit $(FIELD_ENGINE_COMMON)/target_check.tcl

# PICTURES
# The final layout, and the congestion map of the tree's database routed afresh in the
# picture's own session with the flow's layers and adjustments. Only a GUI session fills the
# router's heat map, hence -gui for the map. Both are small enough to keep in doc/images.
FIELD_ENGINE_DOC_IMAGES := $(FIELD_ENGINE_ROOT)/doc/images
.PHONY: field_engine-images
field_engine-images: field_engine-final
	mkdir -p $(FIELD_ENGINE_IMAGES) $(FIELD_ENGINE_DOC_IMAGES)
	cd $(FIELD_ENGINE_BUILD) && IMAGE_ODB=$(FIELD_ENGINE_RESULTS)/6_final.odb IMAGE_KIND=layout IMAGE_WIDTH=900 \
	    IMAGE_PNG=$(FIELD_ENGINE_IMAGES)/field_engine_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads 8 -exit $(FIELD_ENGINE_COMMON)/layout_image.tcl
	cd $(FIELD_ENGINE_BUILD) && IMAGE_ODB=$(FIELD_ENGINE_RESULTS)/4_cts.odb IMAGE_KIND=congestion \
	    IMAGE_WIDTH=900 IMAGE_PNG=$(FIELD_ENGINE_IMAGES)/field_engine_congestion.png QT_QPA_PLATFORM=offscreen \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 \
	    ROUTING_ADJUSTMENTS="$$(sed -n 's/^export ROUTING_ADJUSTMENTS = //p' $(FIELD_ENGINE_FLOW)/config.mk)" \
	    openroad -gui -no_init -no_splash -threads 8 $(FIELD_ENGINE_COMMON)/layout_image.tcl
	cp $(FIELD_ENGINE_IMAGES)/field_engine_layout.png $(FIELD_ENGINE_IMAGES)/field_engine_congestion.png \
	    $(FIELD_ENGINE_DOC_IMAGES)/

# CLOCK TREE REPORT
# SRAM clock arrival against the register mean and SRAM clock-pin slew, at each corner in a
# session of its own, with the skew and the count of hold buffers: after the tree on the
# placement estimate, and on the final database with its extraction.
define field_engine_clock_report
	mkdir -p $(FIELD_ENGINE_BUILD)/reports
	for corner in slow typical fast; do \
	    (cd $(FIELD_ENGINE_BUILD) && REPORT_CORNER=$$corner REPORT_ODB=$(1) $(if $(2),REPORT_SPEF=$(2)) \
	        ENGINE_SDC=$(FIELD_ENGINE_ROOT)/constraints/field_engine/field_engine.sdc \
	        openroad -no_init -no_splash -threads 8 -exit $(FIELD_ENGINE_FLOW)/clock_report.tcl \
	        > $(FIELD_ENGINE_BUILD)/reports/clock_$(3)_$$corner.txt 2>&1) || exit 1; \
	done
endef

.PHONY: field_engine-clock-report field_engine-final-clock-report
field_engine-clock-report: field_engine-cts
	$(call field_engine_clock_report,$(FIELD_ENGINE_RESULTS)/4_cts.odb,,cts)

field_engine-final-clock-report: field_engine-final
	$(call field_engine_clock_report,$(FIELD_ENGINE_RESULTS)/6_final.odb,$(FIELD_ENGINE_RESULTS)/6_final.spef,final)

# VIEWS FOR THE TOP
# One corner a session. $(1) database, $(2) extracted SPEF, or nothing for placement estimates.
define field_engine_write_views
	mkdir -p $(FIELD_ENGINE_BUILD)/views
	for corner in slow typical fast; do \
	    (cd $(FIELD_ENGINE_BUILD) && VIEW_CORNER=$$corner VIEW_ODB=$(1) $(if $(2),VIEW_SPEF=$(2)) \
	        VIEW_DIR=$(FIELD_ENGINE_BUILD)/views \
	        ENGINE_SDC=$(FIELD_ENGINE_ROOT)/constraints/field_engine/field_engine.sdc \
	        openroad -no_init -no_splash -threads 8 -exit $(FIELD_ENGINE_FLOW)/abstract.tcl \
	        > $(FIELD_ENGINE_BUILD)/views/$$corner.log 2>&1) || exit 1; \
	done
endef

# Taken after the tree, so that the top can start before the engine is routed. Their clock
# latency will move once the engine is routed.
.PHONY: field_engine-abstract field_engine-views
field_engine-abstract: field_engine-cts
	$(call field_engine_write_views,$(FIELD_ENGINE_RESULTS)/4_cts.odb,)

# The routed engine, with the final stage's extraction.
field_engine-views: field_engine-final
	$(call field_engine_write_views,$(FIELD_ENGINE_RESULTS)/6_final.odb,$(FIELD_ENGINE_RESULTS)/6_final.spef)

# TIMING AND CELL REPORTS
.PHONY: field_engine-report
field_engine-report: field_engine-place
	mkdir -p $(FIELD_ENGINE_BUILD)/reports
	cd $(FIELD_ENGINE_BUILD) && REPORT_ODB=$(FIELD_ENGINE_PLACED_ODB) REPORT_SDC=$(FIELD_ENGINE_RESULTS)/3_place.sdc \
	    openroad -no_init -no_splash -threads 8 -exit $(FIELD_ENGINE_FLOW)/timing_report.tcl \
	    > $(FIELD_ENGINE_BUILD)/reports/place_timing.txt 2>&1
