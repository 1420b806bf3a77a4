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

# Sign-off times one corner a session and takes the register nearest that corner's mean as
# the ports' reference. With both corners loaded the reference is another register, and
# input hold read 16 ps better here than at sign-off (run E4c: +5 ps against -11 ps at FF).
# Input hold is therefore repaired against 20 ps less delay.
set_input_delay {*}[at_mean_arrival clk] -min -20 [all_inputs -no_clocks]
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

# PLACEMENT AND GUIDES BEFORE REPAIR
set block [ord::get_db_block]
# Guides of each net with the pins that it joins, as {pins guides}.
proc net_guides {block} {
    set result {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] ll] [[$guide getBox] ur] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set result [$net getName] [list [lsort $pins] $guides]
    }
    return $result
}
set guides_before [net_guides $block]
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

# Only new and resized cells are legalized. Cells moved by legalization put their nets on the
# incremental global route, which took long nets from the rule words to the vector outputs
# off M4 onto M2 and M3 (run E4c: 479 um and 16.1 kohm where the first route had 163 um and
# 3.5 kohm), and setup failed by 360 ps.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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

# GUIDES KEPT
# A net that joins the same pins as before keeps its first guides, as long as they still
# cover its pins. The incremental route takes resized drivers' nets afresh, and put ten long
# nets from the rule words to the vector outputs on M2 and M3 at twice their length (first
# trial of run E5).
proc guides_cover {net guides} {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach guide $guides {
            lassign $guide - - low high
            if {$x >= [lindex $low 0] && $x <= [lindex $high 0] && $y >= [lindex $low 1] && $y <= [lindex $high 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}
set kept 0
set rerouted 0
dict for {name now} [net_guides $block] {
    if {![dict exists $guides_before $name]} continue
    lassign [dict get $guides_before $name] pins guides
    if {[lsort [lindex $now 1]] eq [lsort $guides]} continue
    set net [$block findNet $name]
    if {[lindex $now 0] ne $pins || ![guides_cover $net $guides]} {
        incr rerouted
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
        lassign $guide layer via_layer low high congested term jumper
        set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$low {*}$high] $congested]
        $new_guide setIsConnectedToTerm $term
        $new_guide setIsJumper $jumper
    }
    incr kept
}
puts "eco: $kept nets keep their first guides, $rerouted changed nets take new ones"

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
