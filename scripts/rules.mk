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
CHECKS_ENGINE_SYNTH_ODB ?= $(CHECKS_ENGINE_RESULTS)/1_synth.odb
CHECKS_ENGINE_FLOORPLAN ?= $(CHECKS_ENGINE_FINAL)
CHECKS_TOP_FLOORPLAN ?= $(CHECKS_TOP_FINAL)
CHECKS_ENGINE_VIEWS ?= $(CHECKS_ROOT)/build/field_engine/views

# SIGN-OFF FOLDERS
CHECKS_SIGNOFF_ENGINE ?= $(CHECKS_ROOT)/build/signoff/field_engine
CHECKS_SIGNOFF_TOP ?= $(CHECKS_ROOT)/build/signoff/acl_top
CHECKS_THREADS ?= 2

.PHONY: own-checks own-checks-cases fourstate fourstate-synth fourstate-final vt-mix scan-shift scan-shift-field_engine \
    scan-shift-acl_top flat-timing flat-timing-cases clock-report clock-report-cases floorplan-targets floorplan-targets-cases \
    checks-timing-cases checks-floorplan-cases scan-shift-cases checks-scan-cases fourstate-cases checks-fourstate-cases \
    vt-mix-cases checks-vt-cases

# ALL OWN CHECKS
# Every check runs, whatever the others give, and the target fails when any of them fails.
CHECKS_ALL := fourstate fourstate-final vt-mix scan-shift flat-timing clock-report floorplan-targets false-path-proof \
    wells-check
CHECKS_ALL_CASES := flat-timing-cases clock-report-cases floorplan-targets-cases scan-shift-cases fourstate-cases \
    vt-mix-cases false-path-proof-cases kit-update-cases wells-check-cases kit-eco-cases

define checks_run_all
	@failed=; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ FAIL:$$failed"; exit 1; fi; \
	echo "$@ PASS"
endef

own-checks:
	$(call checks_run_all,$(CHECKS_ALL))

own-checks-cases:
	$(call checks_run_all,$(CHECKS_ALL_CASES))

# CELL MODELS
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CHECKS_CELLS): $(CHECKS_SCRIPTS)/fourstate/cell_models.tcl $(CHECKS_SCRIPTS)/fourstate/ICGx2_ASAP7_75t_R.v \
    $(CHECKS_SCRIPTS)/fourstate/DFFASRHQNx1_ASAP7_75t_R.v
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

# SCAN INPUT FALSE PATH
# Scan is stitched in the layout, so only the final databases hold the paths from scan_in.
.PHONY: false-path-proof
false-path-proof: $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/false_path_proof/false_path_proof.sh -o $(CHECKS_BUILD)/false_path/final \
	    -t $(CHECKS_TOP_FINAL) $(CHECKS_ENGINE_FINAL)

# FLAT TIMING
# Both levels from their sign-off folders, one sta session a corner.
flat-timing:
	$(CHECKS_SCRIPTS)/flat_timing/flat_timing.sh -t $(CHECKS_SIGNOFF_TOP) -e $(CHECKS_SIGNOFF_ENGINE) \
	    -o $(CHECKS_BUILD)/flat_timing/signoff -j $(CHECKS_THREADS)

# CLOCKS AT THE TOP
# The top's own layout and parasitics, the engines by their timing views.
clock-report:
	$(CHECKS_SCRIPTS)/clock_report/clock_report.sh -t $(CHECKS_SIGNOFF_TOP) -v $(CHECKS_ENGINE_VIEWS) \
	    -o $(CHECKS_BUILD)/clock_report/signoff -j $(CHECKS_THREADS)

# WIRE MODEL
# The slew and delay table of the plan's through-bus section.
.PHONY: wire-model
wire-model:
	python3 $(CHECKS_SCRIPTS)/wire_model/wire_model.py --farads 0.25 0.28 --out $(CHECKS_BUILD)/wire_model

# FLOORPLAN TARGETS
# The final databases, or the placed ones through CHECKS_ENGINE_FLOORPLAN and CHECKS_TOP_FLOORPLAN.
floorplan-targets:
	$(CHECKS_SCRIPTS)/floorplan_targets/floorplan_targets.sh -o $(CHECKS_BUILD)/floorplan_targets/run -j $(CHECKS_THREADS) \
	    -e $(CHECKS_ENGINE_FLOORPLAN) -s $(CHECKS_ENGINE_SYNTH_ODB) -t $(CHECKS_TOP_FLOORPLAN)

# BAD INPUTS
# Each case must make its check fail with the line named, and each clean case must pass.
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
CHECKS_CASES_BUILD := $(CHECKS_BUILD)/cases
CHECKS_EXPECT_FAIL := $(CHECKS_SCRIPTS)/expect_fail.sh
TIMING_CASES := $(CHECKS_CASES_BUILD)/timing
FLOORPLAN_CASES := $(CHECKS_CASES_BUILD)/floorplan

checks-timing-cases:
	python3 $(CHECKS_CASES)/timing/write_cases.py $(TIMING_CASES)
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEW_ENGINE=$(TIMING_CASES)/clean/field_engine VIEW_DIR=$(TIMING_CASES)/views \
	        sta -no_init -no_splash -exit $(CHECKS_CASES)/timing/write_views.tcl >$(TIMING_CASES)/views_$$corner.log 2>&1 \
	        || { tail -5 $(TIMING_CASES)/views_$$corner.log; exit 1; }; \
	done

checks-floorplan-cases:
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(CHECKS_CASES_BUILD)
	for level in engine top; do \
	    CASES_LEVEL=$$level CASES_OUT=$(FLOORPLAN_CASES) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	        $(CHECKS_CASES)/floorplan/write_cases.tcl >$(CHECKS_CASES_BUILD)/floorplan_$$level.log 2>&1 \
	        || { tail -5 $(CHECKS_CASES_BUILD)/floorplan_$$level.log; exit 1; }; \
	done

# $(1) case, $(2) the line expected, $(3) inputs, $(4) more options
flat_timing_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' $(CHECKS_SCRIPTS)/flat_timing/flat_timing.sh \
    -t $(TIMING_CASES)/$(3)/acl_top -e $(TIMING_CASES)/$(3)/field_engine -o $(CHECKS_BUILD)/flat_timing/$(1) -j $(CHECKS_THREADS) $(4)
CHECKS_EXTRA_PORT_SDC := "constraints/acl_top/func_test_off.sdc constraints/acl_top/func.sdc $(CHECKS_CASES)/timing/extra_port.sdc"

flat-timing-cases: checks-timing-cases
	$(CHECKS_SCRIPTS)/flat_timing/flat_timing.sh -t $(TIMING_CASES)/clean/acl_top -e $(TIMING_CASES)/clean/field_engine \
	    -o $(CHECKS_BUILD)/flat_timing/clean -j $(CHECKS_THREADS)
	$(CHECKS_SCRIPTS)/flat_timing/flat_timing.sh -t $(TIMING_CASES)/unwired/acl_top -e $(TIMING_CASES)/unwired/field_engine \
	    -o $(CHECKS_BUILD)/flat_timing/unwired -j $(CHECKS_THREADS)
	$(call flat_timing_case,missing_spef,FAIL: missing file .*field_engine/parasitics/SS.spef,missing_spef)
	$(call flat_timing_case,key_wire,FAIL: setup slack .* in class across,key_wire)
	$(call flat_timing_case,engine_clock_detour,FAIL: hold slack .* in class across,engine_clock_detour)
	$(call flat_timing_case,tied_clock,FAIL: [0-9]+ unconstrained endpoints,tied_clock)
	$(call flat_timing_case,renamed_nets,FAIL: [0-9]+ SPEF nets or pins not found,renamed_nets)
	$(call flat_timing_case,extra_port,FAIL: [0-9]+ unparsed lines,clean,-s $(CHECKS_EXTRA_PORT_SDC))
	$(call flat_timing_case,unannotated_driver,FAIL: unannotated drivers: 1 \(hit_and/Y\),unannotated_driver)
	$(call flat_timing_case,boundary_load,FAIL: partly annotated drivers: 1 \(key_inv/Y\),boundary_load)

# $(1) case, $(2) the line expected, $(3) inputs, $(4) engine views
clock_report_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' $(CHECKS_SCRIPTS)/clock_report/clock_report.sh \
    -t $(TIMING_CASES)/$(3)/acl_top -v $(TIMING_CASES)/$(4) -o $(CHECKS_BUILD)/clock_report/$(1) -j $(CHECKS_THREADS)

clock-report-cases: checks-timing-cases
	$(CHECKS_SCRIPTS)/clock_report/clock_report.sh -t $(TIMING_CASES)/clean/acl_top -v $(TIMING_CASES)/views \
	    -o $(CHECKS_BUILD)/clock_report/clean -j $(CHECKS_THREADS)
	$(call clock_report_case,missing_view,FAIL: missing file .*field_engine_slow.lib,clean,no_views)
	$(call clock_report_case,register_clock_detour,FAIL: clk port register pkt_1_reg is,register_clock_detour,views)
	$(call clock_report_case,engine_clock_detour,FAIL: u_dst_port registers are clocked,engine_clock_detour,views)
	$(call clock_report_case,axi_clock_detour,FAIL: axi_clk arrives,axi_clock_detour,views)

# $(1) case, $(2) the line expected, $(3) engine database, $(4) top database
floorplan_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' $(CHECKS_SCRIPTS)/floorplan_targets/floorplan_targets.sh \
    -o $(CHECKS_BUILD)/floorplan_targets/$(1) -e $(FLOORPLAN_CASES)/$(3).odb -s $(FLOORPLAN_CASES)/engine_synth.odb \
    -t $(FLOORPLAN_CASES)/$(4).odb

floorplan-targets-cases: checks-floorplan-cases
	$(CHECKS_SCRIPTS)/floorplan_targets/floorplan_targets.sh -o $(CHECKS_BUILD)/floorplan_targets/clean \
	    -e $(FLOORPLAN_CASES)/engine.odb -s $(FLOORPLAN_CASES)/engine_synth.odb -t $(FLOORPLAN_CASES)/top.odb
	$(call floorplan_case,engine_crowded,FAIL: engine starts at,engine_crowded,top)
	$(call floorplan_case,top_wide_channel,FAIL: channel west engines is,engine,top_wide_channel)
	$(call floorplan_case,top_column_gap,FAIL: channel northwest engine to column is,engine,top_column_gap)
	$(call floorplan_case,top_outline,FAIL: die is,engine,top_outline)
	$(call floorplan_case,missing_odb,FAIL: missing file,engine,top_missing)

# CASES FROM SMALL NETLISTS
# Scan shift, four-state and threshold mix read a netlist or an .odb, and some cases go in as
# databases written from their netlists.
SCAN_CASES := $(CHECKS_CASES_BUILD)/scan_shift
FOURSTATE_CASES := $(CHECKS_CASES_BUILD)/fourstate
VT_CASES := $(CHECKS_CASES_BUILD)/vt

# $(1) netlist, $(2) top, $(3) database
case_database = CASES_NETLIST=$(1) CASES_TOP=$(2) CASES_ODB=$(3) openroad -no_init -no_splash -threads $(CHECKS_THREADS) \
    -exit $(CHECKS_CASES)/vt/write_database.tcl >$(3).log 2>&1 || { tail -5 $(3).log; exit 1; }

checks-scan-cases:
	rm -rf $(SCAN_CASES)
	mkdir -p $(SCAN_CASES)/inputs
	$(call case_database,$(CHECKS_CASES)/scan/field_engine.v,field_engine,$(SCAN_CASES)/inputs/field_engine.odb)

checks-fourstate-cases:
	python3 $(CHECKS_CASES)/fourstate/write_cases.py $(FOURSTATE_CASES)/inputs
	$(call case_database,$(FOURSTATE_CASES)/inputs/clean.v,acl_top,$(FOURSTATE_CASES)/inputs/clean.odb)
	$(call case_database,$(FOURSTATE_CASES)/inputs/ready_reset_open.v,acl_top,$(FOURSTATE_CASES)/inputs/ready_reset_open.odb)

checks-vt-cases:
	python3 $(CHECKS_CASES)/vt/write_cases.py $(VT_CASES)/inputs
	$(call case_database,$(VT_CASES)/inputs/clean.v,acl_top,$(VT_CASES)/inputs/clean.odb)
	$(call case_database,$(VT_CASES)/inputs/slvt_40.v,acl_top,$(VT_CASES)/inputs/slvt_40.odb)

# $(1) case, $(2) the line expected, $(3) netlist, $(4) more options
scan_shift_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' $(CHECKS_SCRIPTS)/scan_shift/scan_shift.sh -o $(SCAN_CASES)/$(1) $(4) \
    $(CHECKS_CASES)/scan/$(3)

scan-shift-cases: checks-scan-cases $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/scan_shift/scan_shift.sh -o $(SCAN_CASES)/clean -l $(CHECKS_CASES)/scan/chains.txt \
	    $(SCAN_CASES)/inputs/field_engine.odb
	$(CHECKS_SCRIPTS)/scan_shift/scan_shift.sh -o $(SCAN_CASES)/clean_netlist $(CHECKS_CASES)/scan/field_engine.v
	$(call scan_shift_case,tied_si,FAIL: chain 0: after row_0_reg the shift path reaches nothing,field_engine_tied_si.v)
	$(call scan_shift_case,tied_se,SCAN_SHIFT FAIL: 1 of 2 chains,field_engine_tied_se.v)
	$(call scan_shift_case,long_chain,FAIL: chain 0: 3 flops.* above the limit of 2,field_engine.v,-n 2)
	$(call scan_shift_case,listing_order,FAIL: chain 1: differs from the listing,field_engine.v,-l $(CHECKS_CASES)/scan/chains_swapped.txt)

# $(1) case, $(2) the line expected, $(3) netlist or database
fourstate_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' $(CHECKS_SCRIPTS)/fourstate/fourstate.sh -o $(FOURSTATE_CASES)/$(1) \
    $(FOURSTATE_CASES)/inputs/$(3)

fourstate-cases: checks-fourstate-cases $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/fourstate/fourstate.sh -o $(FOURSTATE_CASES)/clean $(FOURSTATE_CASES)/inputs/clean.odb
	$(call fourstate_case,bvalid_no_reset,FAIL: s_axi_bvalid unknown in,bvalid_no_reset.v)
	$(call fourstate_case,ready_reset_open,FAIL: s_axi_awready unknown in,ready_reset_open.odb)
	$(call fourstate_case,ready_reset_tied,FAIL: readies not high,ready_reset_tied.v)
	$(call fourstate_case,packet_bit_open,FAIL: pkt_out unknown in,packet_bit_open.v)

# $(1) case, $(2) the line expected, $(3) netlist or database
vt_mix_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' python3 $(CHECKS_SCRIPTS)/vt_mix.py $(VT_CASES)/inputs/$(3)

vt-mix-cases: checks-vt-cases
	python3 $(CHECKS_SCRIPTS)/vt_mix.py $(VT_CASES)/inputs/clean.v
	python3 $(CHECKS_SCRIPTS)/vt_mix.py $(VT_CASES)/inputs/clean.odb
	$(call vt_mix_case,slvt_40,FAIL: SLVT is 40.0% of standard cells,slvt_40.v)
	$(call vt_mix_case,slvt_40_odb,FAIL: SLVT is 40.0% of standard cells,slvt_40.odb)

# FALSE PATH CASES
# The clean engine is checked twice, as a database under the clean top and as its netlist alone.
FALSE_PATH_CASES := $(CHECKS_CASES_BUILD)/false_path
FALSE_PATH_NETLISTS := $(CHECKS_CASES)/false_path

.PHONY: checks-false-path-cases false-path-proof-cases
checks-false-path-cases:
	rm -rf $(FALSE_PATH_CASES)
	mkdir -p $(FALSE_PATH_CASES)/inputs
	$(call case_database,$(FALSE_PATH_NETLISTS)/field_engine.v,field_engine,$(FALSE_PATH_CASES)/inputs/field_engine.odb)

# $(1) case, $(2) the line expected, $(3) engine netlist, $(4) top netlist
false_path_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' $(CHECKS_SCRIPTS)/false_path_proof/false_path_proof.sh \
    -o $(FALSE_PATH_CASES)/$(1) -t $(FALSE_PATH_NETLISTS)/$(4) $(FALSE_PATH_NETLISTS)/$(3)

false-path-proof-cases: checks-false-path-cases $(CHECKS_CELLS)
	$(CHECKS_SCRIPTS)/false_path_proof/false_path_proof.sh -o $(FALSE_PATH_CASES)/clean \
	    -t $(FALSE_PATH_NETLISTS)/acl_top.v $(FALSE_PATH_CASES)/inputs/field_engine.odb
	$(CHECKS_SCRIPTS)/false_path_proof/false_path_proof.sh -o $(FALSE_PATH_CASES)/clean_engine \
	    $(FALSE_PATH_NETLISTS)/field_engine.v
	$(call false_path_case,scan_in_and,FAIL: scan_in\[1\] reaches pin A of AND2x2_ASAP7_75t_R row_3_and,field_engine_scan_in_and.v,acl_top.v)
	$(call false_path_case,se_logic,FAIL: SE of row_2_reg .* from pin Y of OR2x2_ASAP7_75t_R se_or,field_engine_se_logic.v,acl_top.v)
	$(call false_path_case,se_inverted,FAIL: SE of row_0_reg .* from pin Y of INVx1_ASAP7_75t_R se_inv_0,field_engine_se_inverted.v,acl_top.v)
	$(call false_path_case,unstitched,FAIL: scan_in\[0\] reaches no load,field_engine_unstitched.v,acl_top.v)
	$(call false_path_case,tied_scan_en,FAIL: scan_en of u_dst_port .* from pin L of TIELOx1_ASAP7_75t_R,field_engine.v,acl_top_tied_scan_en.v)
	$(call false_path_case,missing_top,FAIL: missing file .*acl_top_missing.odb,field_engine.v,acl_top_missing.odb)

# KIT UPDATE
# The banned list is derived from the installed kit. The ECO check takes both netlists of one
# level on make's command line (KIT_BASE_NETLIST, KIT_ECO_NETLIST) and has no default for either.
KIT_BUILD := $(CHECKS_ROOT)/build/kit_update
KIT_BANNED := $(KIT_BUILD)/banned_cells.txt
KIT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SCRIPTS := $(CHECKS_SCRIPTS)/kit_update
KIT_BASE_NETLIST ?=
KIT_ECO_NETLIST ?=

.PHONY: banned-cells kit-update-check kit-update-cases checks-kit-cases
banned-cells:
	python3 $(KIT_SCRIPTS)/banned_cells.py --kit $(KIT_LIBERTY) $(KIT_BANNED)

$(KIT_BANNED): $(KIT_SCRIPTS)/banned_cells.py
	python3 $(KIT_SCRIPTS)/banned_cells.py --kit $(KIT_LIBERTY) $@

kit-update-check: $(KIT_BANNED)
	python3 $(KIT_SCRIPTS)/eco_changes.py --banned $(KIT_BANNED) --base '$(KIT_BASE_NETLIST)' --eco '$(KIT_ECO_NETLIST)'

# KIT UPDATE CASES
KIT_CASES := $(CHECKS_CASES_BUILD)/kit

checks-kit-cases:
	python3 $(CHECKS_CASES)/kit/write_cases.py $(KIT_CASES)

# $(1) case, $(2) the line expected, $(3) ECO netlist, $(4) banned list
kit_eco_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' python3 $(KIT_SCRIPTS)/eco_changes.py --banned $(4) \
    --base $(KIT_CASES)/base.v --eco $(KIT_CASES)/$(3)

# $(1) case, $(2) the line expected
kit_liberty_case = $(CHECKS_EXPECT_FAIL) $(1) '$(2)' python3 $(KIT_SCRIPTS)/banned_cells.py --kit $(KIT_CASES)/kit_$(1) \
    $(KIT_CASES)/banned_$(1).txt

kit-update-cases: banned-cells checks-kit-cases
	python3 $(KIT_SCRIPTS)/banned_cells.py --kit $(KIT_CASES)/kit_clean $(KIT_CASES)/banned_clean.txt
	$(call kit_liberty_case,missing,FAIL: missing Liberty .*SEQ_SLVT_FF)
	$(call kit_liberty_case,truncated,FAIL: cannot read .*AO_RVT_TT)
	$(call kit_liberty_case,bad_function,FAIL: .*OA22x2_ASAP7_75t_L pin Y: cannot parse function)
	$(call kit_liberty_case,corner_differs,FAIL: cell AO21x1_ASAP7_75t_R: the corners give different functions)
	$(call kit_liberty_case,three_high_ao21,FAIL: kept families differ from the expected ones: .*missing \[.AO21.\])
	python3 $(KIT_SCRIPTS)/eco_changes.py --banned $(KIT_BANNED) --base $(KIT_CASES)/base.v --eco $(KIT_CASES)/eco_clean.v
	$(call kit_eco_case,banned_left,FAIL: 1 instance of banned cells.* SDFHx1_ASAP7_75t_R row_reg\[7\],eco_banned_left.v,$(KIT_BANNED))
	$(call kit_eco_case,changes_6,FAIL: 6 of 100 standard cells changed beyond the swaps \(6.0%\),eco_changes_6.v,$(KIT_BANNED))
	$(call kit_eco_case,unparsed_line,FAIL: .*eco_unparsed_line.v:[0-9]+: unparsed statement,eco_unparsed_line.v,$(KIT_BANNED))
	$(call kit_eco_case,missing_list,FAIL: missing file .*no_banned_list.txt,eco_clean.v,$(KIT_CASES)/no_banned_list.txt)
	$(CHECKS_EXPECT_FAIL) no_eco_netlist 'FAIL: missing file: no netlist given' \
	    $(MAKE) --no-print-directory kit-update-check KIT_BASE_NETLIST=$(KIT_CASES)/base.v

# N-WELL TAPS
# Every n-well island of the flattened GDS holds a tap. This stands in for sign-off's lvs
# wells item at the top, which fails on engine wells that pass at the engine's own run.
WELLS_CHECK := python3 $(CHECKS_SCRIPTS)/wells/wells_check.py
WELLS_CASES := $(CHECKS_CASES_BUILD)/wells

.PHONY: wells-check wells-check-cases
wells-check:
	$(WELLS_CHECK) --top field_engine $(CHECKS_ENGINE_RESULTS)/6_final.gds
	$(WELLS_CHECK) $(CHECKS_TOP_RESULTS)/6_final.gds

wells-check-cases:
	python3 $(CHECKS_CASES)/wells/write_cases.py $(WELLS_CASES)
	$(WELLS_CHECK) $(WELLS_CASES)/clean.gds
	$(CHECKS_EXPECT_FAIL) untapped 'wells FAIL: 1 n-wells reach no tap' $(WELLS_CHECK) $(WELLS_CASES)/untapped.gds
	$(CHECKS_EXPECT_FAIL) no_well 'wells FAIL: layer 1/0 is not in' $(WELLS_CHECK) $(WELLS_CASES)/no_well.gds
	$(CHECKS_EXPECT_FAIL) missing 'wells FAIL: missing file' $(WELLS_CHECK) $(WELLS_CASES)/missing.gds
