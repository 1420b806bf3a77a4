CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
FLOW_HOME ?= /opt/orfs/flow

# DESIGNS UNDER CHECK
# Each can be given on make's command line, as a netlist or an .odb.
CHECKS_ENGINE_RESULTS := $(CHECKS_ROOT)/build/field_engine/work/results/asap7/field_engine/base
CHECKS_TOP_RESULTS := $(CHECKS_ROOT)/build/acl_top/results/asap7/acl_top/base
CHECKS_ENGINE_SYNTH ?= $(CHECKS_ENGINE_RESULTS)/1_2_yosys.v
CHECKS_TOP_SYNTH ?= $(CHECKS_TOP_RESULTS)/1_2_yosys.v
CHECKS_ENGINE_FINAL ?= $(CHECKS_ENGINE_RESULTS)/6_final.odb
CHECKS_TOP_FINAL ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_ENGINE_CHAINS ?= $(CHECKS_ENGINE_RESULTS)/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_RESULTS)/scan_chains.txt

.PHONY: own-checks fourstate fourstate-synth fourstate-final vt-mix scan-shift scan-shift-field_engine scan-shift-acl_top

own-checks: fourstate fourstate-final vt-mix scan-shift

# CELL MODELS
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CHECKS_CELLS): $(CHECKS_SCRIPTS)/fourstate/cell_models.tcl $(CHECKS_SCRIPTS)/fourstate/ICGx2_ASAP7_75t_R.v
	mkdir -p $(@D)
	TMPDIR=/tmp CELL_MODELS=$@.part FLOW_HOME=$(FLOW_HOME) yosys -q -c $<
	mv $@.part $@

# FOUR-STATE RUNS
fourstate:
	$(CHECKS_SCRIPTS)/fourstate/fourstate.sh -o $(CHECKS_BUILD)/fourstate/rtl

fourstate-synth: $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/fourstate/fourstate.sh -o $(CHECKS_BUILD)/fourstate/synth $(CHECKS_TOP_SYNTH) $(CHECKS_ENGINE_SYNTH)

fourstate-final: $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/fourstate/fourstate.sh -o $(CHECKS_BUILD)/fourstate/final $(CHECKS_TOP_FINAL) $(CHECKS_ENGINE_FINAL)

# THRESHOLD MIX
# Each level is held to the limit on its own, the top without its engines.
vt-mix:
	python3 $(CHECKS_SCRIPTS)/vt_mix.py $(CHECKS_ENGINE_FINAL)
	python3 $(CHECKS_SCRIPTS)/vt_mix.py $(CHECKS_TOP_FINAL)

# SCAN SHIFT
scan-shift: scan-shift-field_engine scan-shift-acl_top

scan-shift-field_engine: $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/scan_shift/scan_shift.sh -o $(CHECKS_BUILD)/scan_shift/field_engine \
	    -l $(CHECKS_ENGINE_CHAINS) $(CHECKS_ENGINE_FINAL)

scan-shift-acl_top: $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/scan_shift/scan_shift.sh -o $(CHECKS_BUILD)/scan_shift/acl_top \
	    -l $(CHECKS_TOP_CHAINS) $(CHECKS_TOP_FINAL) $(CHECKS_ENGINE_FINAL)
