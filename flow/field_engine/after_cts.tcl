# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the ungated register tree that passes nearest to
# it. The leaves are found from the clock port through the tree's buffers only, so that no
# SRAM lands behind a clock gate or an inverter.
set block [ord::get_db_block]
set leaves {}
set visited {}
set roots {}
foreach pin $::sram_clock_pins {
    dict set roots [[lindex $pin 1] getName] [lindex $pin 1]
}
set frontier [dict values $roots]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && [$cell is_buffer]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "after_cts: no leaf net of the register tree found"
}

# Distance from a pin to the nearest pin of a net, driver or load.
proc distance_to_net {x y net} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

foreach pin $::sram_clock_pins {
    set iterm [lindex $pin 0]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net $leaves {
        set distance [distance_to_net $x $y $net]
        if {$distance eq ""} continue
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "after_cts: no placed leaf net for [[$iterm getInst] getName]"
    }
    $iterm connect [lindex $best 1]
    puts [format "after_cts: %s/clk on %s, %.1f um from its nearest pin" [[$iterm getInst] getName] \
        [[lindex $best 1] getName] [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}]]
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only now, so the constraints
# are read again before timing is repaired. Only setup is repaired for now: the builder
# leaves the free branch about 200 ps behind the gated ones, and hold repair against that
# skew would bury the channels in buffers that a balanced tree does not need.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_tns
report_wns
report_worst_slack -min
