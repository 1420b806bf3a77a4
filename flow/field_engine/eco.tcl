source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# CELLS AND LIMITS
# This session is not one of the flow's steps, which set the dont-use list each: a repair here
# without it buffered long wires with HB1xp67 delay cells (874 ps of slew on the vector
# outputs, -298 ps of setup). The engine's constraints give no transition limit, and the
# cells' own bind only their outputs, so repair left 641 input pins over sign-off's 320 ps at
# the slow corner, on nets that fan out to 133 gates in the rule words. The limit is set here.
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]
source $::env(ENGINE_FLOW)/corner_slack.tcl
source $::env(FASTROUTE_TCL)
source $::env(ENGINE_FLOW)/before_global_route.tcl
source $::env(ENGINE_FLOW)/eco_edits.tcl

# PARASITICS
# The asap7 extraction rules have one set, which serves both corners. The extraction is
# written and read back as SPEF, as sign-off reads it. Timed straight from the extractor,
# the engine's clock insertion read 110 to 210 ps lower and hold failed on 458 endpoints
# that the SPEF passes, so the repair added hold cells that broke setup by 183 ps.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
read_extraction 5_eco_before
report_corner_slack 5_eco_before

# PLACEMENT BEFORE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# EDITS AND REPAIR
# The port registers are brought within 15 ps before and 40 ps after the registers' mean
# clock arrival, outputs without a buffer get one, and drivers of pins over the slew limit
# are sized up (eco_edits.tcl). Then setup and hold at both corners on the extracted
# parasitics, with the flow's margins, and the cells are legalized. Nets of new cells are estimated until they are routed.
# The spares are made after the flow's global connection, so their supply pins are joined here.
global_route -start_incremental
eco_balance_port_clocks 15 40 BUFx2_ASAP7_75t_L
eco_buffer_output_ports BUFx4_ASAP7_75t_L
eco_repair_slew 320 BUFx12f_ASAP7_75t_L
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Every signal net loses its wires and keeps its guides, and the router takes the whole
# block afresh. With the wires of the touched nets alone destroyed (1,099 nets for 675
# cells), the router broke connections on untouched nets and crashed (signal 11).
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved"

# The hold buffers gather at the level-3 SRAM's write-data pins, where the incremental route
# left a little overflow (GRT-0116). The detailed router takes it, and its own check below
# fails the stage on any marker that is left.
set congestion $::env(REPORTS_DIR)/congestion_eco.rpt
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
    puts "eco: global route left overflow, see $congestion"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
set markers $::env(REPORTS_DIR)/5_eco_drc.rpt
if {[file exists $markers] && [file size $markers]} {
    error "eco: the router left DRC markers, see $markers"
}

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
read_extraction 5_eco_after
report_corner_slack 5_eco_after
