# HAND-OFF
# The base closure and the kit ECO of each level, as build/handoff/LEVEL/BUILD: GDS, final
# database, netlist, LEF, Liberty and SPEF per corner, SDC per mode, and for the top the
# engine abstract that it was timed with. The engine's LEF and Liberty are its own views; the
# top's are written here (flow/common/kit_eco_handoff.tcl). ASAP7 has one set of extraction
# rules, so a build's three SPEF files are the same extraction. Included after
# flow/acl_top/kit.mk.
HANDOFF := $(CHECKS_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENGINE_SDC := $(CHECKS_ROOT)/constraints/field_engine/field_engine.sdc
HANDOFF_FAKERAMS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, fakeram_256x128.lib fakeram7_64x256.lib \
    fakeram_256x64.lib)

# $(1) level, $(2) build, $(3) results folder
define handoff_layout
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(1).gds
	cp $(3)/6_final.odb $(HANDOFF)/$(1)/$(2)/$(1).odb
	cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(1).v
	for corner in $(HANDOFF_CORNERS); do cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2)/$(1)_$$corner.spef; done
endef

# $(1) level, $(2) build, $(3) database, $(4) threshold flavours, $(5) Liberty beside the kit's,
# $(6) variables of the session
define handoff_session
	HANDOFF_NAME=$(1) HANDOFF_OUT=$(HANDOFF)/$(1)/$(2) HANDOFF_ODB=$(3) HANDOFF_VTS='$(4)' HANDOFF_LIBS='$(5)' \
	    $(6) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(FIELD_ENGINE_COMMON)/kit_eco_handoff.tcl \
	    >> $(HANDOFF)/$(1)/$(2)/handoff.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/$(2)/handoff.log; exit 1; }
endef

# $(1) build, $(2) results folder, $(3) views folder
define handoff_engine
	$(call handoff_layout,field_engine,$(1),$(2))
	cp $(3)/field_engine.lef $(addprefix $(3)/field_engine_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	    $(HANDOFF)/field_engine/$(1)/
	for mode in func shift; do \
	    $(call handoff_session,field_engine,$(1),$(2)/6_final.odb,L R SL,$(HANDOFF_FAKERAMS), \
	        HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_ENGINE_SDC)); \
	done
endef

# $(1) build, $(2) results folder, $(3) engine views
define handoff_top
	$(call handoff_layout,acl_top,$(1),$(2))
	mkdir -p $(HANDOFF)/acl_top/$(1)/engine
	cp $(3)/field_engine.lef $(addprefix $(3)/field_engine_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	    $(HANDOFF)/acl_top/$(1)/engine/
	$(call handoff_session,acl_top,$(1),$(2)/6_final.odb,R L,$(HANDOFF_FAKERAMS) $(3)/field_engine_%corner%.lib, \
	    HANDOFF_MODE=func HANDOFF_SDC='$(ACL_TOP_ROOT)/constraints/acl_top/func_test_off.sdc $(ACL_TOP_ROOT)/constraints/acl_top/func.sdc')
	$(call handoff_session,acl_top,$(1),$(2)/6_final.odb,R L,$(HANDOFF_FAKERAMS) $(3)/field_engine_%corner%.lib, \
	    HANDOFF_MODE=shift HANDOFF_SDC=$(ACL_TOP_ROOT)/constraints/acl_top/shift.sdc)
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,acl_top,$(1),$(2)/6_final.odb,R L,$(HANDOFF_FAKERAMS) $(3)/field_engine_%corner%.lib, \
	        HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(2)/6_final.spef \
	        HANDOFF_SDC='$(ACL_TOP_ROOT)/constraints/acl_top/func_test_off.sdc $(ACL_TOP_ROOT)/constraints/acl_top/func.sdc'); \
	done
endef

# Each level's builds are taken as they stand; HANDOFF_BUILD=0 skips making them first.
HANDOFF_BUILD ?= 1
HANDOFF_ENGINE_DEPENDS := $(if $(filter 1,$(HANDOFF_BUILD)),field_engine-views field_engine-kit-views)
HANDOFF_TOP_DEPENDS := $(if $(filter 1,$(HANDOFF_BUILD)),acl_top-final acl_top-kit-eco)

.PHONY: handoff handoff-field_engine handoff-acl_top
handoff: handoff-field_engine handoff-acl_top

handoff-field_engine: $(HANDOFF_ENGINE_DEPENDS)
	$(call handoff_engine,base,$(FIELD_ENGINE_RESULTS),$(FIELD_ENGINE_BUILD)/views)
	$(call handoff_engine,kit,$(FIELD_ENGINE_KIT_RESULTS),$(FIELD_ENGINE_KIT_VIEWS))

handoff-acl_top: $(HANDOFF_TOP_DEPENDS) | handoff-field_engine
	$(call handoff_top,base,$(ACL_TOP_RESULTS),$(FIELD_ENGINE_BUILD)/views)
	$(call handoff_top,kit,$(ACL_TOP_KIT_RESULTS),$(FIELD_ENGINE_KIT_VIEWS))
