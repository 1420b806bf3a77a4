# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the constraints
# are read again before the SRAM clocks are hung and timing is repaired.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
source $::env(ENGINE_FLOW)/electrical.tcl

# INPUT HOLD MARGIN
# Sign-off times one corner a session and takes the register nearest that corner's mean as
# the ports' reference. With both corners loaded the reference is another register, and input
# hold read up to 16 ps better here than at sign-off (run E4c), so ten configuration inputs
# failed by 6.5 ps at FF after the ECO (run E5b). Input hold is repaired against 20 ps less
# delay from here on, and the stage's constraints carry that into global route.
set_input_delay {*}[at_mean_arrival clk] -min -20 [all_inputs -no_clocks]

# CHANNEL GUARD
# The tree builder put branch buffers over the macros, and legalization carried them into the
# pair channels, up to 80 um from their sinks (223 ps of clock slew). They move to their sinks
# before the SRAM clocks are hung.
source $::env(ENGINE_FLOW)/channel_guard.tcl
if {[clear_channels]} {
    detailed_placement
}

# LONG CLOCK WIRES
# The few ungated registers in the channels share leaves across up to 90 um, which left clock
# slews of 100 to 200 ps at the typical corner against the limit of 60. Clock wires over 40 um
# are buffered, which took about 90 buffers and left every clock pin under 50 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40
clear_channels
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late arrival of a rising clock edge at a pin, in ps, at the slowest corner loaded.
proc clock_arrival {pin} {
    worst_slack -max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Mean over the scan flops, which are all the registers apart from the spares.
proc register_mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDF* [get_property [get_property [$pin instance] liberty_cell] name]]} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# UNGATED TREE
# Nets reached from the clock port through buffers only: the trunk above the clock gates and
# the tree of the ungated registers. No SRAM may land behind a clock gate or an inverter.
set port_net [[$block findBTerm clk] getNet]
set tree_nets {}
set frontier [list $port_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $tree_nets $net]} continue
    dict set tree_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || ![$cell is_buffer]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend frontier [$out getNet]
            }
        }
    }
}
set tree_nets [dict keys $tree_nets]

# The pin of a net nearest to a point, and its distance, or {} for a net without placed pins.
proc nearest_pin {x y net} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $iterm]
        }
    }
    return $best
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# SRAM CLOCK DRIVERS
# Each rule SRAM pair, and the level-3 SRAM, gets a clock buffer of its own at the middle of
# its clock pins. Its input joins the ungated tree net, within reach, that brings the SRAM
# clock closest to its target: the register mean less a lead. The rule SRAMs lead by more
# than their 50 ps hold time, because the lead shrinks with the tree's delays at the fast
# corner, so that the write data and addresses from the registers meet hold with few
# buffers. The level-3 SRAM is clocked with the registers, because its address ends the
# level-2 path, which a lead of 20 ps left 20 ps short of the setup margin.
set groups {}
foreach pin $::sram_clock_pins {
    set iterm [lindex $pin 0]
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[regexp {g_word\[([0-3])\]} $name -> word]} {
        dict lappend groups word${word}_sram_clock $iterm
    } else {
        dict lappend groups leaf_sram_clock $iterm
    }
}

set driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$driver_master eq "NULL"} {
    error "after_cts: no master $::env(SRAM_CLOCK_BUFFER)"
}
set reach [expr {round($::env(SRAM_CLOCK_REACH) * $dbu)}]
set drivers {}
dict for {name pins} $groups {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
    }
    set driver [odb::dbInst_create $block $driver_master $name]
    $driver setLocation [expr {round($x)}] [expr {round($y)}]
    $driver setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $pins {
        $iterm connect $output
    }
    [$driver findITerm Y] connect $output

    # Tree nets within reach, each with its pin nearest to the buffer.
    set candidates {}
    foreach net $tree_nets {
        set nearest [nearest_pin $x $y $net]
        if {[llength $nearest] && [lindex $nearest 0] <= $reach} {
            lappend candidates [list $net [lindex $nearest 1] [lindex $nearest 0]]
        }
    }
    set candidates [lsort -integer -index 2 $candidates]
    if {![llength $candidates]} {
        error "after_cts: no tree net within $::env(SRAM_CLOCK_REACH) um of $name"
    }
    [$driver findITerm A] connect [lindex $candidates 0 0]
    dict set drivers $name [list $driver $candidates [sta_pin [lindex $pins 0]]]
}

# Each buffer starts on its nearest tree net, which gives the delay from that net's nearest
# pin to the SRAM clock pins. The nets are ranked by the arrival that this delay predicts,
# and the best few are then tried, all buffers at once, since the wire to each net differs.
estimate_parasitics -placement
set mean [register_mean_arrival]
set tries {}
dict for {name entry} $drivers {
    lassign $entry driver candidates probe
    set lead [expr {$name eq "leaf_sram_clock" ? $::env(LEAF_SRAM_CLOCK_LEAD) : $::env(RULE_SRAM_CLOCK_LEAD)}]
    set target [expr {$mean - $lead}]
    set stage [expr {[clock_arrival $probe] - [clock_arrival [sta_pin [lindex $candidates 0 1]]]}]
    set ranked {}
    foreach candidate $candidates {
        set arrival [clock_arrival [sta_pin [lindex $candidate 1]]]
        if {$arrival ne ""} {
            lappend ranked [list [expr {abs($arrival + $stage - $target)}] [lindex $candidate 0]]
        }
    }
    dict set tries $name [lrange [lsort -real -index 0 $ranked] 0 3]
    dict set drivers $name [list $driver $probe $target $lead]
}

set chosen {}
for {set k 0} {$k < 4} {incr k} {
    dict for {name entry} $drivers {
        set try [lindex [dict get $tries $name] $k]
        if {![llength $try]} continue
        set input [[lindex $entry 0] findITerm A]
        $input disconnect
        $input connect [lindex $try 1]
    }
    estimate_parasitics -placement
    dict for {name entry} $drivers {
        lassign $entry driver probe target
        set net [[$driver findITerm A] getNet]
        set miss [expr {abs([clock_arrival $probe] - $target)}]
        if {![dict exists $chosen $name] || $miss < [lindex [dict get $chosen $name] 0]} {
            dict set chosen $name [list $miss $net]
        }
    }
}
dict for {name entry} $drivers {
    set input [[lindex $entry 0] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $chosen $name] 1]
}

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_sram_clocks.txt w]
puts $report [format "register mean arrival %.1f ps" $mean]
dict for {name entry} $drivers {
    lassign $entry driver probe target lead
    set line [format "%-17s on %-28s arrival %6.1f ps, target %6.1f ps (lead %s ps)" $name \
        [[[$driver findITerm A] getNet] getName] [clock_arrival $probe] $target $lead]
    puts "after_cts: $line"
    puts $report $line
}
close $report

# TIMING REPAIR
# Setup and hold at both corners, with the flow's margins, now that the SRAMs sit on the tree.
# Legalizing the repair left a few hold misses (17 ps), so hold is repaired once more after it.
repair_timing_helper
clear_channels
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
source $::env(ENGINE_FLOW)/corner_slack.tcl
report_corner_slack 4_cts
