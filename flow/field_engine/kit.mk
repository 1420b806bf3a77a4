# KIT UPDATE ECO
# The closed engine (field_engine-final) stays as it is. The ECO works in a flow variant of its
# own (results/.../kit) on a copy of the base's routed and repaired database, with the kit
# update's layer RC and extraction rules and the banned cells on the dont-use list. Included
# after scripts/kit.mk.
FIELD_ENGINE_KIT_RESULTS := $(FIELD_ENGINE_WORK)/results/asap7/field_engine/kit
FIELD_ENGINE_KIT_REPORTS := $(FIELD_ENGINE_WORK)/reports/asap7/field_engine/kit
FIELD_ENGINE_KIT_VIEWS := $(FIELD_ENGINE_BUILD)/kit_views
FIELD_ENGINE_KIT_THREADS ?= 4

# The base's stages are required here, unless FIELD_ENGINE_KIT_BASE names another target (or
# none, for a base copied in from elsewhere).
FIELD_ENGINE_KIT_BASE ?= field_engine-final

# The buffer that splits a wire whose far pin the extraction puts over the slew limit, and the
# register clock slew at SS, in ps, above which a clock pin gets one beside it (kit_repair.tcl).
FIELD_ENGINE_KIT_SPLIT_BUFFER = BUFx6f_ASAP7_75t_R
FIELD_ENGINE_KIT_CLOCK_SLEW = 60

FIELD_ENGINE_KIT_ORFS = cd $(FIELD_ENGINE_BUILD) && \
    KIT_SPLIT_BUFFER=$(FIELD_ENGINE_KIT_SPLIT_BUFFER) KIT_CLOCK_SLEW=$(FIELD_ENGINE_KIT_CLOCK_SLEW) \
    KIT_BANNED=$(KIT_BANNED) KIT_MAPPING=$(KIT_MAPPING) LAYER_PARASITICS_FILE=$(KIT_SET_RC) \
    KIT_ROUTE_ITERATIONS=$(KIT_ROUTE_ITERATIONS) KIT_BASE_DEF=$(FIELD_ENGINE_RESULTS)/6_final.def \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FIELD_ENGINE_FLOW)/config.mk WORK_HOME=$(FIELD_ENGINE_WORK) FLOW_VARIANT=kit \
    NUM_CORES=$(FIELD_ENGINE_KIT_THREADS) 'DONT_USE_CELLS=$(KIT_DONT_USE)' \
    LAYER_PARASITICS_FILE=$(KIT_SET_RC) RCX_RULES=$(KIT_RCX_RULES)

FIELD_ENGINE_KIT_KEY = $(call field_engine_key, $(addprefix $(FIELD_ENGINE_FLOW)/,kit.mk kit_setup.tcl kit_eco.tcl kit_extract.tcl kit_repair.tcl eco_edits.tcl \
    before_global_route.tcl corner_slack.tcl route.mk) $(addprefix $(FIELD_ENGINE_COMMON)/,kit_eco.tcl kit_mend.tcl kit_base_cells.tcl eco_route.tcl \
    spare_supplies.tcl) $(CHECKS_ROOT)/scripts/kit.mk $(KIT_SCRIPTS)/kit_rc.py $(KIT_SCRIPTS)/kit_mapping.py $(KIT_SCRIPTS)/banned_cells.py \
    $(FIELD_ENGINE_RESULTS)/5_route.odb,$(FIELD_ENGINE_FINAL_KEY))

# Up to three mending routes (kit_mend.tcl) while the router's report holds markers; $(1) names
# the step whose route they mend, for the logs.
define field_engine_kit_mend
for round in 1 2 3; do \
	        [ -s $(FIELD_ENGINE_KIT_REPORTS)/5_kit_eco_drc.rpt ] || break; \
	        (export KIT_MEND_ROUND=$$round && $(FIELD_ENGINE_KIT_ORFS) run RUN_SCRIPT=$(FIELD_ENGINE_COMMON)/kit_mend.tcl \
	            RUN_LOG_NAME_STEM=5_2_kit_mend_$(1)_$$round) || exit 1; \
	    done && \
	    if [ -s $(FIELD_ENGINE_KIT_REPORTS)/5_kit_eco_drc.rpt ]; then \
	        echo "field_engine: DRC markers left after three mending routes of the $(1) step"; exit 1; fi
endef

# Whether a pass's extraction misses setup or hold (kit_extract.tcl's corner slack) or has pins
# over the slew limit: met, miss, or unread for a missing file or a line that is not a figure.
FIELD_ENGINE_KIT_PASS_STATE = FILENAME ~ /corner_slack/ { rows++; if (FNR == 1) next; \
    if ($$2 !~ /^-?[0-9.]+$$/ || $$4 !~ /^-?[0-9.]+$$/) bad = 1; else if ($$2 < 0 || $$4 < 0) miss = 1 } \
    FILENAME ~ /slew/ { counts++; if ($$1 !~ /^[0-9]+$$/) bad = 1; else if ($$1 > 0) miss = 1 } \
    END { print (bad || rows != 3 || counts != 1) ? "unread" : miss ? "miss" : "met" }

.PHONY: field_engine-kit-eco field_engine-kit-views
# The base's routed database before fill, and its constraints, start the variant. The ECO
# itself, up to three mending routes while the router leaves markers (kit_mend.tcl), then up to
# three passes of extraction (kit_extract.tcl) and, while setup, hold or slew misses on it, a repair
# on that extraction (kit_repair.tcl) with its own mending routes, until a pass changes no net;
# then filler, the final
# report on the new extraction, and the GDS, all in one stage. A pass routes the nets that its
# repair changed, which cost K5's single pass 30.5 ps (+3.4 ps before its route, -27.1 ps on
# the extraction after it), so the next pass repairs on the new extraction.
field_engine-kit-eco: $(FIELD_ENGINE_KIT_BASE) kit-prepare
	@mkdir -p $(FIELD_ENGINE_STAMPS)
	@if [ "$$(cat $(FIELD_ENGINE_STAMPS)/kit 2>/dev/null)" = "$(FIELD_ENGINE_KIT_KEY)" ] && \
	    [ -f $(FIELD_ENGINE_KIT_RESULTS)/6_final.gds ]; then \
	    echo "field_engine: kit is up to date ($(FIELD_ENGINE_KIT_KEY))"; \
	else \
	    rm -f $(FIELD_ENGINE_STAMPS)/kit && rm -rf $(FIELD_ENGINE_KIT_RESULTS) && \
	    mkdir -p $(FIELD_ENGINE_KIT_RESULTS) && start=$$(date +%s) && \
	    cp $(FIELD_ENGINE_RESULTS)/5_route.odb $(FIELD_ENGINE_KIT_RESULTS)/5_2_route.odb && \
	    cp $(FIELD_ENGINE_RESULTS)/5_route.sdc $(FIELD_ENGINE_KIT_RESULTS)/5_1_grt.sdc && \
	    $(FIELD_ENGINE_KIT_ORFS) run RUN_SCRIPT=$(FIELD_ENGINE_FLOW)/kit_eco.tcl RUN_LOG_NAME_STEM=5_2_kit_eco && \
	    $(call field_engine_kit_mend,eco) && \
	    for pass in 1 2 3; do \
	        $(FIELD_ENGINE_KIT_ORFS) run RUN_SCRIPT=$(FIELD_ENGINE_FLOW)/kit_extract.tcl RUN_LOG_NAME_STEM=5_2_kit_extract_$$pass || exit 1; \
	        state=$$(awk '$(FIELD_ENGINE_KIT_PASS_STATE)' $(FIELD_ENGINE_KIT_REPORTS)/5_kit_routed_corner_slack.txt \
	            $(FIELD_ENGINE_KIT_REPORTS)/5_kit_routed_slew.txt) || exit 1; \
	        echo "field_engine: kit pass $$pass finds the extraction $$state"; \
	        case "$$state" in met) break ;; miss) ;; *) exit 1 ;; esac; \
	        $(FIELD_ENGINE_KIT_ORFS) run RUN_SCRIPT=$(FIELD_ENGINE_FLOW)/kit_repair.tcl RUN_LOG_NAME_STEM=5_2_kit_repair_$$pass || exit 1; \
	        $(call field_engine_kit_mend,repair_$$pass) || exit 1; \
	        nets=$$(cat $(FIELD_ENGINE_KIT_REPORTS)/5_kit_repair_nets.txt) || exit 1; \
	        case "$$nets" in 0) echo "field_engine: kit pass $$pass changed no net"; break ;; \
	            *[!0-9]*|"") echo "field_engine: kit pass $$pass: unread net count"; exit 1 ;; esac; \
	    done && \
	    $(FIELD_ENGINE_KIT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(FIELD_ENGINE_KIT_ORFS) PRE_FINAL_REPORT_TCL=$(FIELD_ENGINE_COMMON)/spare_supplies.tcl do-finish do-gds && \
	    echo "$(FIELD_ENGINE_KIT_KEY)" > $(FIELD_ENGINE_STAMPS)/kit && \
	    echo "field_engine: kit took $$(( $$(date +%s) - start )) s"; \
	fi

# VIEWS FOR THE TOP'S ECO
# One corner a session, from the ECO's final database and its extraction (abstract.tcl). They
# are written again only when the ECO stage's key has changed.
field_engine-kit-views: field_engine-kit-eco
	@if [ "$$(cat $(FIELD_ENGINE_KIT_VIEWS)/key 2>/dev/null)" = "$(FIELD_ENGINE_KIT_KEY)" ]; then \
	    echo "field_engine: kit views are up to date"; \
	else \
	    rm -rf $(FIELD_ENGINE_KIT_VIEWS) && mkdir -p $(FIELD_ENGINE_KIT_VIEWS) && \
	    for corner in slow typical fast; do \
	        (cd $(FIELD_ENGINE_BUILD) && VIEW_CORNER=$$corner VIEW_ODB=$(FIELD_ENGINE_KIT_RESULTS)/6_final.odb \
	            VIEW_SPEF=$(FIELD_ENGINE_KIT_RESULTS)/6_final.spef VIEW_DIR=$(FIELD_ENGINE_KIT_VIEWS) \
	            ENGINE_SDC=$(FIELD_ENGINE_ROOT)/constraints/field_engine/field_engine.sdc \
	            openroad -no_init -no_splash -threads $(FIELD_ENGINE_KIT_THREADS) -exit $(FIELD_ENGINE_FLOW)/abstract.tcl \
	            > $(FIELD_ENGINE_KIT_VIEWS)/$$corner.log 2>&1) || exit 1; \
	    done && \
	    echo "$(FIELD_ENGINE_KIT_KEY)" > $(FIELD_ENGINE_KIT_VIEWS)/key; \
	fi

# CHANGE CHECK
# The base's and the ECO's final netlists against the banned list and the 5% limit.
.PHONY: field_engine-kit-check
field_engine-kit-check: field_engine-kit-eco
	$(MAKE) --no-print-directory kit-update-check KIT_BASE_NETLIST=$(FIELD_ENGINE_RESULTS)/6_final.v \
	    KIT_ECO_NETLIST=$(FIELD_ENGINE_KIT_RESULTS)/6_final.v
