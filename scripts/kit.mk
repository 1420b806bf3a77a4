# KIT UPDATE INPUTS
# The layer RC and extraction rules with 10% more capacitance on M1 to M7, and the banned
# cells' replacements, all derived from the installed kit into build/kit_update. Included
# after scripts/rules.mk, whose banned list ($(KIT_BANNED)) it reads.
KIT_UPDATE := $(CHECKS_ROOT)/build/kit_update
KIT_SET_RC := $(KIT_UPDATE)/setRC.tcl
KIT_RCX_RULES := $(KIT_UPDATE)/rcx_patterns.rules
KIT_RC_TABLE := $(KIT_UPDATE)/rc_table.txt
KIT_MAPPING := $(KIT_UPDATE)/kit_mapping.tcl
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Iterations of each detailed route in the ECOs, after which the nets at the markers left are
# routed again (kit_detailed_route in flow/common/kit_eco.tcl).
KIT_ROUTE_ITERATIONS := 20

$(KIT_SET_RC) $(KIT_RCX_RULES) $(KIT_RC_TABLE) &: $(KIT_SCRIPTS)/kit_rc.py $(KIT_PLATFORM)/setRC.tcl \
    $(KIT_PLATFORM)/rcx_patterns.rules
	python3 $(KIT_SCRIPTS)/kit_rc.py --set-rc $(KIT_PLATFORM)/setRC.tcl --rules $(KIT_PLATFORM)/rcx_patterns.rules \
	    --table $(KIT_RC_TABLE) $(KIT_UPDATE)

$(KIT_MAPPING): $(KIT_SCRIPTS)/kit_mapping.py $(KIT_SCRIPTS)/banned_cells.py $(KIT_BANNED)
	python3 $(KIT_SCRIPTS)/kit_mapping.py --kit $(KIT_LIBERTY) --banned $(KIT_BANNED) \
	    --dont-use '$(KIT_DONT_USE)' $@
	python3 $(KIT_SCRIPTS)/kit_mapping.py --verify --kit $(KIT_LIBERTY) $@ || { rm -f $@; exit 1; }

.PHONY: kit-prepare
kit-prepare: $(KIT_SET_RC) $(KIT_RCX_RULES) $(KIT_MAPPING)

# RC CASES
# The generator must stop on rules that lack a layer, on a row it cannot read and on a layer
# RC without one of M1 to M7.
KIT_RC_CASES := $(CHECKS_CASES_BUILD)/kit_rc

.PHONY: kit-rc-cases
kit-rc-cases:
	python3 $(CHECKS_CASES)/kit/write_rc_cases.py --rules $(KIT_PLATFORM)/rcx_patterns.rules \
	    --set-rc $(KIT_PLATFORM)/setRC.tcl $(KIT_RC_CASES)
	python3 $(KIT_SCRIPTS)/kit_rc.py --set-rc $(KIT_RC_CASES)/setRC.tcl --rules $(KIT_RC_CASES)/clean.rules \
	    $(KIT_RC_CASES)/clean
	$(CHECKS_EXPECT_FAIL) missing_m5 'KIT_RC FAIL: .*no capacitance table for M5' python3 $(KIT_SCRIPTS)/kit_rc.py \
	    --set-rc $(KIT_RC_CASES)/setRC.tcl --rules $(KIT_RC_CASES)/missing_m5.rules $(KIT_RC_CASES)/missing_m5
	$(CHECKS_EXPECT_FAIL) short_table 'KIT_RC FAIL: .*table ends 1 rows early' python3 $(KIT_SCRIPTS)/kit_rc.py \
	    --set-rc $(KIT_RC_CASES)/setRC.tcl --rules $(KIT_RC_CASES)/short_table.rules $(KIT_RC_CASES)/short_table
	$(CHECKS_EXPECT_FAIL) bad_row 'KIT_RC FAIL: .*unparsed table row' python3 $(KIT_SCRIPTS)/kit_rc.py \
	    --set-rc $(KIT_RC_CASES)/setRC.tcl --rules $(KIT_RC_CASES)/bad_row.rules $(KIT_RC_CASES)/bad_row
	$(CHECKS_EXPECT_FAIL) set_rc_no_m3 'KIT_RC FAIL: .*no set_layer_rc capacitance for M3' python3 $(KIT_SCRIPTS)/kit_rc.py \
	    --set-rc $(KIT_RC_CASES)/setRC_no_m3.tcl --rules $(KIT_RC_CASES)/clean.rules $(KIT_RC_CASES)/set_rc_no_m3
	$(CHECKS_EXPECT_FAIL) missing_rules 'KIT_RC FAIL: missing file' python3 $(KIT_SCRIPTS)/kit_rc.py \
	    --set-rc $(KIT_RC_CASES)/setRC.tcl --rules $(KIT_RC_CASES)/no_rules.rules $(KIT_RC_CASES)/missing_rules

# MAPPING CASES
# On the stand-in kits of tests/cases/checks/kit/write_cases.py. The clean mapping must read
# back clean and take SDFHx1 to SDFHx2. A gate rebuilt with two inputs exchanged, a flop
# swapped to the other clock edge, a list that names a cell outside the kit and a kit with a
# file missing must each stop the script.
.PHONY: kit-mapping-cases kit-eco-cases
kit-mapping-cases: checks-kit-cases
	python3 $(KIT_SCRIPTS)/banned_cells.py --kit $(KIT_CASES)/kit_clean $(KIT_CASES)/banned_clean.txt
	python3 $(KIT_SCRIPTS)/kit_mapping.py --kit $(KIT_CASES)/kit_clean --banned $(KIT_CASES)/banned_clean.txt \
	    $(KIT_CASES)/mapping_clean.tcl
	grep -q 'SDFHx1_ASAP7_75t_R {SDFHx2_ASAP7_75t_R ' $(KIT_CASES)/mapping_clean.tcl
	python3 $(KIT_SCRIPTS)/kit_mapping.py --verify --kit $(KIT_CASES)/kit_clean $(KIT_CASES)/mapping_clean.tcl
	sed 's/^\( *A2O1A1Ixp5_ASAP7_75t_R {NAND2xp5_ASAP7_75t_R {A \)C\(.*A2 B \)B /\1B\2C /' $(KIT_CASES)/mapping_clean.tcl \
	    > $(KIT_CASES)/mapping_pins_exchanged.tcl
	$(CHECKS_EXPECT_FAIL) mapping_pins_exchanged 'KIT_MAPPING FAIL: A2O1A1Ixp5_ASAP7_75t_R: the rebuilt gate.s truth table differs' \
	    python3 $(KIT_SCRIPTS)/kit_mapping.py --verify --kit $(KIT_CASES)/kit_clean $(KIT_CASES)/mapping_pins_exchanged.tcl
	sed 's/^\( *SDFHx1_ASAP7_75t_R {\)SDFHx2_ASAP7_75t_R/\1SDFLx1_ASAP7_75t_R/' $(KIT_CASES)/mapping_clean.tcl \
	    > $(KIT_CASES)/mapping_other_edge.tcl
	$(CHECKS_EXPECT_FAIL) mapping_other_edge 'KIT_MAPPING FAIL: SDFHx1_ASAP7_75t_R -> SDFLx1_ASAP7_75t_R: pins or state differ' \
	    python3 $(KIT_SCRIPTS)/kit_mapping.py --verify --kit $(KIT_CASES)/kit_clean $(KIT_CASES)/mapping_other_edge.tcl
	cp $(KIT_CASES)/banned_clean.txt $(KIT_CASES)/banned_unknown.txt
	echo AOI211x9_ASAP7_75t_R >> $(KIT_CASES)/banned_unknown.txt
	$(CHECKS_EXPECT_FAIL) mapping_unknown_cell 'KIT_MAPPING FAIL: banned cells not in the kit: AOI211x9_ASAP7_75t_R' \
	    python3 $(KIT_SCRIPTS)/kit_mapping.py --kit $(KIT_CASES)/kit_clean --banned $(KIT_CASES)/banned_unknown.txt \
	    $(KIT_CASES)/mapping_unknown.tcl
	$(CHECKS_EXPECT_FAIL) mapping_missing_liberty 'KIT_MAPPING FAIL: missing Liberty .*SEQ_SLVT_FF' \
	    python3 $(KIT_SCRIPTS)/kit_mapping.py --kit $(KIT_CASES)/kit_missing --corner FF --banned $(KIT_CASES)/banned_clean.txt \
	    $(KIT_CASES)/mapping_missing.tcl

kit-eco-cases: kit-rc-cases kit-mapping-cases
