# Killifish-ACL build, test and sign-off.
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

.PHONY: all ci test model-test cases-check function lock early early-engine early-top signoff
# The top reads the engine's views, so the engine goes first.
all:
	$(MAKE) field_engine-abstract
	$(MAKE) acl_top-place

include flow/field_engine/rules.mk
include flow/acl_top/rules.mk
include scripts/rules.mk
include scripts/kit.mk
include flow/field_engine/kit.mk
include flow/acl_top/kit.mk
include scripts/handoff.mk

# MODEL AND CASES
model-test:
	python3 -m model.selftest

cases-check:
	python3 -m model.cases --check

# FUNCTION
lock:
	signoff lock

function:
	signoff run signoff/acl_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/acl_top.function

# EARLY CONSTRAINT CHECKS
early-engine: field_engine-place
	signoff run signoff/field_engine.toml --early build/field_engine/placed.odb

early-top: acl_top-netlist
	signoff run signoff/acl_top.toml --early $(ACL_TOP_RESULTS)/1_2_yosys.v

early: early-engine early-top

# CONTINUOUS INTEGRATION
# The functional checks and the engine's flow run side by side.
ci:
	$(MAKE) model-test cases-check lock
	$(MAKE) -j3 function ci-layout own-checks-cases

.PHONY: ci-layout
ci-layout:
	$(MAKE) field_engine-check early-engine early-top

test: ci

# README PICTURE
# The placed top, scaled to 900 pixels; the engines show as their abstracts.
.PHONY: picture
picture: acl_top-place
	mkdir -p build/picture
	IMAGE_ODB=$(ACL_TOP_RESULTS)/3_place.odb IMAGE_PNG=build/picture/acl_top_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads 2 -exit flow/acl_top/picture.tcl
	convert build/picture/acl_top_full.png -filter box -resize 900x -level 0%,35% doc/images/acl_top_placed.png

# The routed top from its final database, as signed off.
.PHONY: picture-final
picture-final:
	mkdir -p build/picture
	IMAGE_ODB=$(ACL_TOP_RESULTS)/6_final.odb IMAGE_PNG=build/picture/acl_top_final_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads 2 -exit flow/acl_top/picture.tcl
	convert build/picture/acl_top_final_full.png -filter box -resize 900x -level 0%,35% doc/images/acl_top_final.png

# SIGN-OFF
# Every level from its RTL to GDS, the command on each level, the kit update's ECO on both
# levels with its own configurations, and the project's own checks.
# Each step runs whatever the others give, so that one run shows every miss. SIGNOFF_ARGS
# can add --record, whose figures then go in runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) field_engine-views field_engine-final-clock-report || status=1; \
	signoff run signoff/field_engine.toml $(SIGNOFF_ARGS) --out build/signoff/field_engine || status=1; \
	$(MAKE) acl_top-final || status=1; \
	signoff run signoff/acl_top.toml $(SIGNOFF_ARGS) --out build/signoff/acl_top || status=1; \
	$(MAKE) field_engine-kit-views field_engine-kit-check || status=1; \
	signoff run signoff/field_engine_eco.toml $(SIGNOFF_ARGS) --out build/signoff/field_engine_eco || status=1; \
	$(MAKE) acl_top-kit-check || status=1; \
	signoff run signoff/acl_top_eco.toml $(SIGNOFF_ARGS) --out build/signoff/acl_top_eco || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

