# CHANNEL BUFFERS
# Every signal net that crosses the edge of a pair channel gets one buffer in the channel's
# mouth, below the macros: inside loads are driven from there, and a driver inside reaches
# the outside loads through it. Without it the resizer's Steiner trees join loads in
# neighbouring channels straight across the macros, where M2 and M4 are blocked, and its
# buffers on those trees are legalized far away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]
if {$master eq "NULL"} {
    error "channel_buffers: no master $::env(CHANNEL_BUFFER)"
}

source $::env(ENGINE_FLOW)/channel_guard.tcl

set total 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]

    # Inside: the group's cells and the pair's two macros on either side of the channel.
    set inside {}
    foreach inst [$group getInsts] {
        dict set inside $inst 1
    }
    set macro_bottom [$box yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set mbox [$inst getBBox]
        if {[$mbox xMax] >= [$box xMin] - $dbu && [$mbox xMin] <= [$box xMax] + $dbu} {
            dict set inside $inst 1
            set macro_bottom [expr {min($macro_bottom, [$mbox yMin])}]
        }
    }

    # Nets with pins on both sides, found from the inside cells.
    set crossing {}
    foreach inst [dict keys $inside] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $crossing $net] || [$net getSigType] in {POWER GROUND}} continue
            set outside [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {![dict exists $inside [$other getInst]]} {
                    set outside 1
                    break
                }
            }
            if {$outside && ![is_clock_net $net]} {
                dict set crossing $net 1
            }
        }
    }

    # Buffers fill the mouth row by row, from the channel's left edge and the highest row
    # below the macros' keep-out.
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] <= $middle && [$rbox xMax] >= $middle && [$rbox yMax] <= $macro_bottom} {
            set y [expr {max($y, [$rbox yMin])}]
            set row_height [$rbox dy]
        }
    }
    set x [$box xMin]
    set step [expr {[$master getWidth] * 3 / 2}]
    set count 0
    foreach net [dict keys $crossing] {
        set driver_inside 0
        set driver_tie 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_inside [dict exists $inside [$iterm getInst]]
                set driver_tie [string match TIE* [[[$iterm getInst] getMaster] getName]]
            }
        }
        if {$driver_tie} continue

        # The side away from the driver moves to the buffer's output.
        set moved {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[dict exists $inside [$iterm getInst]] != $driver_inside} {
                lappend moved $iterm
            }
        }
        set ports {}
        if {$driver_inside} {
            set ports [$net getBTerms]
        }
        if {![llength $moved] && ![llength $ports]} continue

        set name "[$group getName]_channel_${count}"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        foreach bterm $ports {
            $bterm disconnect
            $bterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $group addInst $buffer

        set x [expr {$x + $step}]
        if {$x + $step > [$box xMax]} {
            set x [$box xMin]
            set y [expr {max([$box yMin], $y - $row_height)}]
        }
        incr count
    }
    incr total $count
    puts "channel_buffers: [$group getName] $count nets buffered at the channel mouth"
}
global_connect
puts "channel_buffers: $total buffers"
