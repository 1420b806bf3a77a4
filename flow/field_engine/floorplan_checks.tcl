# SUPPLY
# Cells are not placed yet, so only the straps, rails and macro pins are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# STRAPS OVER THE BAND
# Each M5 strap must lie over the M4 supply pins of a macro or over the rows of a channel,
# never over a halo or across a macro edge, and each channel needs straps of both nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set pin_margin [expr {round(0.1 * $dbu)}]
set macros {}
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax]]
    lappend spans [list [expr {[$box xMin] + $pin_margin}] [expr {[$box xMax] - $pin_margin}]]
}
set macros [lsort -integer -index 0 $macros]
set channel_rows {}
for {set k 0} {$k < [llength $macros]} {incr k} {
    set left [expr {[lindex $macros $k 1] + $halo}]
    if {$k + 1 < [llength $macros]} {
        set right [expr {[lindex $macros [expr {$k + 1}] 0] - $halo}]
    } else {
        set right [[$block getCoreArea] xMax]
    }
    if {$right > $left} {
        lappend channel_rows [list $left $right]
    }
}
set misplaced 0
set fed {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set placed 0
            foreach span $spans {
                if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                    set placed 1
                }
            }
            foreach rows $channel_rows {
                if {[$box xMin] >= [lindex $rows 0] && [$box xMax] <= [lindex $rows 1]} {
                    set placed 1
                    dict set fed $rows $net_name 1
                }
            }
            if {!$placed} {
                puts [format "straps: %s strap at x %.3f to %.3f um lies over a halo or a macro edge" \
                    $net_name [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
                incr misplaced
            }
        }
    }
}
foreach rows $channel_rows {
    foreach net_name {VDD VSS} {
        if {![dict exists $fed $rows $net_name]} {
            puts [format "straps: no %s strap over the channel rows at x %.3f to %.3f um" $net_name \
                [expr {double([lindex $rows 0]) / $dbu}] [expr {double([lindex $rows 1]) / $dbu}]]
            incr misplaced
        }
    }
}
puts "straps: [llength $channel_rows] channels, $misplaced misplaced or missing straps"
if {$misplaced} {
    error "straps: $misplaced M5 straps misplaced or missing over the band"
}

# CHANNEL ESCAPE
# The fakerams block M1 to M4, so every net that leaves a pin channel runs along it on M3 or
# M5 until it reaches the logic strip. Each channel's free vertical tracks, after the M5
# straps and the quarter that global route holds back, must cover the nets that leave it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set usable 0.75

proc free_tracks {layer_name left right} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && [$box xMax] > $left && [$box xMin] < $right} {
                    lappend straps [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
                }
            }
        }
    }
    set count 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x <= $left || $x >= $right} continue
        set blocked 0
        foreach strap $straps {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr count
        }
    }
    return $count
}

# Nets with a pin on the channel's own instances and a pin anywhere else.
proc leaving_nets {insts} {
    set inside {}
    foreach inst $insts {
        dict set inside $inst 1
    }
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $found $net]} continue
            set outside [expr {[llength [$net getBTerms]] > 0}]
            foreach other [$net getITerms] {
                if {![dict exists $inside [$other getInst]]} {
                    set outside 1
                    break
                }
            }
            if {$outside} {
                dict set found $net 1
            }
        }
    }
    return [dict size $found]
}

set channels {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_word\[([0-3])\]\.u_rule_word.*u_bank([01])\.u_macro$} $name -> word bank]} {
        dict set pairs $word $bank $inst
    } elseif {[regexp {u_leaf_sram\.u_macro$} $name]} {
        set leaf $inst
    }
}
foreach word [lsort [dict keys $pairs]] {
    set bank0 [dict get $pairs $word 0]
    set bank1 [dict get $pairs $word 1]
    set members [list $bank0 $bank1]
    set group [$block findGroup word${word}_logic]
    if {$group ne "NULL"} {
        set members [concat $members [$group getInsts]]
    }
    lappend channels [list "word $word" [[$bank0 getBBox] xMax] [[$bank1 getBBox] xMin] $members]
}
lappend channels [list "level 3" [[$leaf getBBox] xMax] [[$block getCoreArea] xMax] [list $leaf]]

set report [open $::env(REPORTS_DIR)/2_escape.txt w]
set short 0
set header [format "%-8s %8s %6s %6s %9s %5s" channel width_um M3 M5 capacity nets]
puts "escape: $header"
puts $report $header
foreach channel $channels {
    lassign $channel label left right members
    set m3 [free_tracks M3 $left $right]
    set m5 [free_tracks M5 $left $right]
    set capacity [expr {int(($m3 + $m5) * $usable)}]
    set nets [leaving_nets $members]
    set line [format "%-8s %8.2f %6d %6d %9d %5d" $label [expr {double($right - $left) / $dbu}] $m3 $m5 $capacity $nets]
    puts "escape: $line"
    puts $report $line
    if {$nets > $capacity} {
        incr short
    }
}
close $report
if {$short} {
    error "escape: $short SRAM channels are short of vertical tracks for the nets that leave them"
}
