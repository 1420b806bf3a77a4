# KIT UPDATE ECO: REPAIR ON THE ROUTED DATABASE
# The ECO repairs on the placement estimate of its new cells' wires and then routes every signal
# net again; the route cost setup (K4b: +0.1 ps before the route, -35.1 ps on the extraction
# after it). This session repairs once more on the routed database's extraction, and routes only
# the nets whose pins changed, keeping all other wires. As in the ECO, setup is repaired first
# by sizing only cells that the ECO swapped, rebuilt or added, which costs no change, and then
# by sizing any cell within what is left of the 5% change limit, counted against the base's
# final DEF; hold buffers take the rest. Slew is repaired first (K5: five clock-gate enables
# at up to 330 ps under the new RC). The router's markers go to the mending rounds
# (kit_mend.tcl).
source $::env(ENGINE_FLOW)/kit_setup.tcl
source $::env(COMMON_FLOW)/kit_base_cells.tcl

# The extraction of kit_extract.tcl's session.
read_spef $::env(RESULTS_DIR)/5_kit_routed.spef

set block [ord::get_db_block]
set base [kit_base_cells $::env(KIT_BASE_DEF)]
set now [eco_cells $block]
set guides_now [eco_net_guides $block]
lassign [kit_report_changes $block $base $banned kit_routed] changes cells
set limit [expr {int(floor(0.05 * $cells))}]

# The moves are sizing and threshold swaps only. A pin swap reconnects a net to a pin that its
# extracted network does not reach, and the timer then counts no wire to that pin: in K5's
# second pass one resize and two pin swaps took the worst path from -25.7 to +1.6 ps, and the
# route of the changed nets gave -27.5 ps back on the new extraction. New nets (repeaters,
# hold buffers) have no extracted wire either until the next pass extracts them.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0

# LONG WIRES LEFT OVER THE LIMITS
# repair_design prices a wire by its own estimate, so a pin that the extraction puts over the
# slew limit can stay there: in K6 output261/A kept 321.1 ps in all three passes, fed by a
# BUFx16f 84 um away. Such a load gets a buffer halfway along from its driver. A register
# clock pin over 60 ps at SS on the extraction gets a buffer beside it, since sign-off allows
# 60 ps of clock slew at TT: in K6 two read_done registers had 64.8 ps at SS and 62.1 ps at
# TT at the end of a 77 um clock wire, and the next register 58.1 ps at SS.
proc kit_split_long_wires {block} {
    set dbu [$block getDbUnitsPerMicron]
    set buffer $::env(KIT_SPLIT_BUFFER)
    set data {}
    set clocks {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} continue
        if {[get_property $pin is_register_clock]} {
            if {$slew > $::env(KIT_CLOCK_SLEW)} {
                dict lappend clocks [get_full_name [get_nets -of_objects $pin]] $pin
            }
        } elseif {$slew > 320.0} {
            lappend data $pin
        }
    }
    set index 0
    foreach pin $data {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "kit: [get_full_name $pin] is over the slew limit on a net without a driving pin"
        }
        lassign [$driver getAvgXY] - x0 y0
        lassign [$iterm getAvgXY] - x1 y1
        insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
            -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -buffer_name kit_split_$index -net_name kit_split_net_$index
        puts [format "kit: %s over the slew limit, buffer kit_split_%d halfway from its driver" \
            [get_full_name $pin] $index]
        incr index
    }
    dict for {net pins} $clocks {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
            -buffer_name kit_split_$index -net_name kit_split_net_$index
        puts [format "kit: %d register clock pins of %s over %s ps, buffer kit_split_%d beside them" \
            [llength $pins] $net $::env(KIT_CLOCK_SLEW) $index]
        incr index
    }
    return $index
}
set split [kit_split_long_wires $block]
puts "kit: $split buffers split long wires"
lassign [kit_report_changes $block $base $banned kit_routed_slew] changes cells
set held [kit_hold_paid_cells $block $base $banned]
repair_timing_helper -setup -sequence sizeup,vt_swap
kit_release_cells $held
report_corner_slack 5_kit_routed_free
lassign [kit_report_changes $block $base $banned kit_routed_free] changes cells
if {$changes < $limit} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,vt_swap -verbose
}
lassign [kit_report_changes $block $base $banned kit_routed_sized] changes cells
if {$changes > $limit} {
    error "kit: $changes changes after setup repair, over the limit of $limit"
}
kit_repair_hold_within $block $base [expr {$limit - $changes}]
report_corner_slack 5_kit_routed_repaired
eco_legalize $block $now
check_placement -verbose
global_connect
lassign [kit_report_changes $block $base $banned kit_repair] changes cells
if {$changes > $limit} {
    error "kit: $changes changes after repair, over the limit of $limit"
}

# REROUTE OF THE CHANGED NETS
set nets [eco_changed_nets $block $now $guides_now]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "kit: [llength $nets] nets changed by the repair lose their wires"
# The pass loop (kit.mk) stops after a pass that changed no net, and such a pass routes nothing.
set count [open $::env(REPORTS_DIR)/5_kit_repair_nets.txt w]
puts $count [llength $nets]
close $count
if {![llength $nets]} {
    return
}
global_route -end_incremental -allow_congestion
eco_keep_guides $block $guides_now 0
kit_detailed_route $block $::env(REPORTS_DIR)/5_kit_eco_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_read_extraction 5_kit_repaired
report_corner_slack 5_kit_repaired_routed
