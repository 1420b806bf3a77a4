# KIT UPDATE ECO
# As the engine's (flow/field_engine/kit.mk): a flow variant of its own on a copy of the
# base's routed database, timed against the engine's kit ECO views and merging the engine's
# kit ECO layout. Included after flow/field_engine/kit.mk.
ACL_TOP_KIT_RESULTS := $(ACL_TOP_BUILD)/results/asap7/acl_top/kit
ACL_TOP_KIT_THREADS ?= 4
ACL_TOP_KIT_BASE ?= acl_top-final
ACL_TOP_KIT_ENGINE_LEF := $(FIELD_ENGINE_KIT_VIEWS)/field_engine.lef
ACL_TOP_KIT_ENGINE_SLOW_LIB := $(FIELD_ENGINE_KIT_VIEWS)/field_engine_slow.lib
ACL_TOP_KIT_ENGINE_FAST_LIB := $(FIELD_ENGINE_KIT_VIEWS)/field_engine_fast.lib
ACL_TOP_KIT_ENGINE_GDS := $(FIELD_ENGINE_KIT_RESULTS)/6_final.gds

ACL_TOP_KIT_ORFS = cd $(ACL_TOP_BUILD) && \
  KIT_BANNED=$(KIT_BANNED) KIT_MAPPING=$(KIT_MAPPING) LAYER_PARASITICS_FILE=$(KIT_SET_RC) \
    KIT_ROUTE_ITERATIONS=$(KIT_ROUTE_ITERATIONS) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ACL_TOP_ROOT)/flow/acl_top/config.mk WORK_HOME=$(ACL_TOP_BUILD) FLOW_VARIANT=kit \
  NUM_CORES=$(ACL_TOP_KIT_THREADS) DONT_USE_CELLS="$(ACL_TOP_DONT_USE)" \
  LAYER_PARASITICS_FILE=$(KIT_SET_RC) RCX_RULES=$(KIT_RCX_RULES) \
  ACL_TOP_ENGINE_LEF=$(ACL_TOP_KIT_ENGINE_LEF) ACL_TOP_ENGINE_SLOW_LIB=$(ACL_TOP_KIT_ENGINE_SLOW_LIB) \
  ACL_TOP_ENGINE_FAST_LIB=$(ACL_TOP_KIT_ENGINE_FAST_LIB) ACL_TOP_ENGINE_GDS=$(ACL_TOP_KIT_ENGINE_GDS)

ACL_TOP_KIT_INPUTS = $(addprefix $(ACL_TOP_ROOT)/flow/acl_top/, kit.mk eco_setup.tcl kit_eco.tcl reports.tcl final.mk layer_rc.tcl \
  final_timing.tcl) $(addprefix $(ACL_TOP_ROOT)/flow/common/, kit_eco.tcl kit_mend.tcl eco_route.tcl spare_supplies.tcl) \
  $(ACL_TOP_ROOT)/flow/field_engine/eco_edits.tcl $(addprefix $(ACL_TOP_ROOT)/constraints/acl_top/, flow.sdc func.sdc) \
  $(ACL_TOP_ROOT)/scripts/kit.mk $(addprefix $(KIT_SCRIPTS)/, kit_rc.py kit_mapping.py banned_cells.py) \
  $(ACL_TOP_KIT_ENGINE_SLOW_LIB) $(ACL_TOP_KIT_ENGINE_FAST_LIB) $(ACL_TOP_KIT_ENGINE_GDS) $(ACL_TOP_RESULTS)/5_route.odb
$(eval $(call acl_top_stamp,kit,$(ACL_TOP_KIT_INPUTS)))

# The engine's kit ECO comes first, and its views and GDS are read here.
$(ACL_TOP_STAMPS)/kit.sha: field_engine-kit-views kit-prepare $(ACL_TOP_KIT_BASE)

$(ACL_TOP_KIT_RESULTS)/6_final.gds: $(ACL_TOP_STAMPS)/kit.sha
	rm -rf $(ACL_TOP_KIT_RESULTS)
	mkdir -p $(ACL_TOP_KIT_RESULTS)
	cp $(ACL_TOP_RESULTS)/5_route.odb $(ACL_TOP_KIT_RESULTS)/5_2_route.odb
	cp $(ACL_TOP_RESULTS)/5_route.sdc $(ACL_TOP_KIT_RESULTS)/5_1_grt.sdc
	$(ACL_TOP_KIT_ORFS) run RUN_SCRIPT=$(ACL_TOP_ROOT)/flow/acl_top/kit_eco.tcl RUN_LOG_NAME_STEM=5_2_kit_eco
	for round in 1 2 3; do \
	  [ -s $(ACL_TOP_BUILD)/reports/asap7/acl_top/kit/5_kit_eco_drc.rpt ] || break; \
	  (export KIT_MEND_ROUND=$$round && $(ACL_TOP_KIT_ORFS) run RUN_SCRIPT=$(ACL_TOP_ROOT)/flow/common/kit_mend.tcl \
	    RUN_LOG_NAME_STEM=5_2_kit_mend_$$round) || exit 1; \
	done
	@if [ -s $(ACL_TOP_BUILD)/reports/asap7/acl_top/kit/5_kit_eco_drc.rpt ]; then \
	  echo "acl_top: DRC markers left after three mending routes"; exit 1; fi
	$(ACL_TOP_KIT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: acl_top-kit-eco acl_top-kit-check
acl_top-kit-eco: $(ACL_TOP_KIT_RESULTS)/6_final.gds

acl_top-kit-check: acl_top-kit-eco
	$(MAKE) --no-print-directory kit-update-check KIT_BASE_NETLIST=$(ACL_TOP_RESULTS)/6_final.v \
	  KIT_ECO_NETLIST=$(ACL_TOP_KIT_RESULTS)/6_final.v
