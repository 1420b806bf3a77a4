# CHANNEL GUARD
# A pair channel holds its word's logic only. Repair and clock buffers of other nets landed in
# the channels' free rows, and their wires then crossed the macros, where M2 and M4 are
# blocked. Before each legalization, every cell in a channel that does not reach the word's
# logic through cells in the channel moves to the middle of its pins, or below that into the
# strip. Cells that do reach it stay, since moving them broke repaired paths (80 ps on a
# vector output). The detailed placer crashed on fenced regions (signal 11 in checkPadding),
# so this stands in for them.
proc pair_channels {} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp {g_word\\?\[([0-3])\\?\]\.u_rule_word.*u_bank([01])\.u_macro$} [$inst getName] -> word bank]} {
            dict set banks $word $bank [$inst getBBox]
        }
    }
    set channels {}
    foreach word [lsort [dict keys $banks]] {
        set left [dict get $banks $word 0]
        set right [dict get $banks $word 1]
        lappend channels [list $word [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
            [$right xMin] [[$block getCoreArea] yMax]]
    }
    return $channels
}

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk GCLK}} {
            return 1
        }
    }
    return [expr {[$net getSigType] eq "CLOCK"}]
}

# A spot for a moved cell: the middle of its pins, brought down into the strip when that
# falls on a macro or in a pair channel.
proc strip_spot {inst channels macros} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found px py
            if {$found} {
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
    }
    if {!$count} {
        return [[$inst getBBox] xMin]
    }
    set x [expr {round($x / $count)}]
    set y [expr {round($y / $count)}]
    set floor ""
    foreach box [concat $channels $macros] {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set floor [expr {$floor eq "" ? $bottom : min($floor, $bottom)}]
        }
    }
    if {$floor ne ""} {
        set y [expr {$floor - round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    return [list $x $y]
}

proc clear_channels {} {
    set block [ord::get_db_block]
    set channels {}
    foreach channel [pair_channels] {
        lappend channels [lrange $channel 1 end]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set moved {}
    foreach channel [pair_channels] {
        lassign $channel word left bottom right top

        # Cells in the channel, and the word's own among them with the pair's macros.
        set present {}
        set attached {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[[$inst getMaster] isBlock]} {
                if {[$box xMax] >= $left && [$box xMin] <= $right} {
                    dict set attached $inst 1
                }
                continue
            }
            if {[$inst getPlacementStatus] ne "PLACED" || $x < $left || $x > $right || $y < $bottom} continue
            dict set present $inst 1
            set name [string map {\\ {}} [$inst getName]]
            if {[string match "g_word\\\[$word\\\].u_rule_word/*" $name] || [string match "word${word}_*" $name]} {
                dict set attached $inst 1
            }
        }

        # Cells in the channel that reach the word's logic through other cells in the channel,
        # on clock nets only from a sink up to its driver, so that a tree buffer stays only
        # where it clocks the channel.
        set frontier [dict keys $attached]
        while {[llength $frontier]} {
            set inst [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set clock [is_clock_net $net]
                if {$clock && [$iterm isOutputSignal]} continue
                foreach other [$net getITerms] {
                    if {$clock && ![$other isOutputSignal]} continue
                    set neighbour [$other getInst]
                    if {[dict exists $present $neighbour] && ![dict exists $attached $neighbour]} {
                        dict set attached $neighbour 1
                        lappend frontier $neighbour
                    }
                }
            }
        }
        foreach inst [dict keys $present] {
            if {![dict exists $attached $inst]} {
                lappend moved $inst
            }
        }
    }

    foreach inst $moved {
        lassign [strip_spot $inst $channels $macros] x y
        $inst setLocation $x $y
    }
    puts "channel_guard: [llength $moved] cells of other nets moved out of the pair channels"
    return [llength $moved]
}
