# KIT UPDATE ECO
# Procedures that both levels' kit ECO stages share. The banned list and the replacements are
# written by scripts/kit_update (make kit-prepare), and the flow's eco_route.tcl is sourced first.

proc kit_read_list {path} {
    if {![file readable $path]} {
        error "kit: missing file $path"
    }
    set handle [open $path]
    set names [split [string trim [read $handle]]]
    close $handle
    if {![llength $names]} {
        error "kit: $path lists no cell"
    }
    return $names
}

# Banned cells may be placed by the swaps below, never by repair.
proc kit_dont_use {banned} {
    set cells [get_lib_cells -quiet $banned]
    if {[llength $cells]} {
        set_dont_use $cells
    }
    puts "kit: [llength $cells] banned library cells set dont_use"
}

proc kit_count_banned {block banned} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $banned} {
            incr count
        }
    }
    return $count
}

# FILL
# The base's routed database holds its filler and decap cells. They go before any cell is
# placed, and the flow's fill step puts them back after the reroute.
proc kit_remove_fill {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "kit: $removed filler and decap cells removed"
}

# SWAPS
# A replacement with the same pins takes the banned master's place (swapMaster keeps the
# connections). Any other is rebuilt under the instance's own name, with its inner cells and
# nets new and placed on the same spot for legalization to spread. Each entry of the mapping
# was checked against the banned cell's truth table when it was derived.
proc kit_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "kit: [[$inst getMaster] getName] has no pin $pin"
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc kit_place_like {inst location orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# SPARES AS INNER CELLS
# The base's spare gates serve as inner cells of rebuilt gates where their function and drive
# match (any flavour): a spare keeps its name and master, so it costs no change. Each spare
# goes to the nearest rebuilt gate that needs its kind, and is rewired from its cluster's tie
# net, which stays dont_touch for the other spares.
proc kit_cell_kind {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master ""
}

proc kit_assign_spares {block targets} {
    global kit_mapping
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]
            && [[$inst getMaster] getType] eq "CORE"} {
            dict lappend spares [kit_cell_kind [[$inst getMaster] getName]] $inst
        }
    }
    set wanted {}
    foreach inst $targets {
        set inners [lindex [dict get $kit_mapping [[$inst getMaster] getName]] 2]
        for {set index 0} {$index < [llength $inners]} {incr index} {
            dict lappend wanted [kit_cell_kind [lindex $inners $index 0]] [list $inst $index]
        }
    }
    set assigned {}
    dict for {kind cells} $spares {
        if {![dict exists $wanted $kind]} continue
        set open [dict get $wanted $kind]
        foreach spare $cells {
            if {![llength $open]} break
            lassign [$spare getLocation] spare_x spare_y
            set best 0
            set best_distance -1
            for {set position 0} {$position < [llength $open]} {incr position} {
                lassign [[lindex $open $position 0] getLocation] x y
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
            }
            lassign [lindex $open $best] inst index
            dict set assigned "[$inst getName]/$index" $spare
            set open [lreplace $open $best $best]
        }
    }
    puts "kit: [dict size $assigned] spare cells taken as inner cells"
    return $assigned
}

proc kit_swap_banned {block banned mapping_file} {
    global kit_mapping kit_unmapped
    source $mapping_file
    set db [ord::get_db]
    set targets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $banned} continue
        if {![dict exists $kit_mapping $master]} {
            error "kit: no replacement for $master ([$inst getName])"
        }
        lappend targets $inst
    }

    set spares [kit_assign_spares $block $targets]
    set swapped 0
    set rebuilt 0
    set added 0
    set summary {}
    foreach inst $targets {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [dict get $kit_mapping $master] replacement connections inners
        set new_master [$db findMaster $replacement]
        if {$new_master eq "NULL"} {
            error "kit: no LEF master $replacement"
        }
        set change "$master -> $replacement"
        foreach inner $inners {
            append change " + [lindex $inner 0]"
        }
        dict incr summary $change

        if {![llength $inners]} {
            if {![$inst swapMaster $new_master]} {
                error "kit: $name: swap from $master to $replacement refused"
            }
            incr swapped
            continue
        }

        # REBUILT GATES
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set index 0
        foreach inner $inners {
            lassign $inner inner_master inner_connections
            set net [odb::dbNet_create $block "kit_net_${rebuilt}_$index"]
            if {[dict exists $spares "$name/$index"]} {
                set cell [dict get $spares "$name/$index"]
                $cell setDoNotTouch 0
                foreach iterm [$cell getITerms] {
                    set old [$iterm getNet]
                    if {$old eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                    set held_net [$old isDoNotTouch]
                    $old setDoNotTouch 0
                    $iterm disconnect
                    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                        odb::dbNet_destroy $old
                    } elseif {$held_net} {
                        $old setDoNotTouch 1
                    }
                }
            } else {
                set cell_master [$db findMaster $inner_master]
                if {$cell_master eq "NULL"} {
                    error "kit: no LEF master $inner_master"
                }
                set cell [odb::dbInst_create $block $cell_master "kit_cell_${added}"]
                incr added
            }
            kit_place_like $cell $location $orient
            dict set nets "@$index" $net
            foreach {pin source} $inner_connections {
                kit_connect $cell $pin [dict get $nets $source]
            }
            incr index
        }
        set outer [odb::dbInst_create $block $new_master $name]
        kit_place_like $outer $location $orient
        foreach {pin source} $connections {
            kit_connect $outer $pin [expr {[dict exists $nets $source] ? [dict get $nets $source] : "NULL"}]
        }
        incr rebuilt
    }
    dict for {change count} $summary {
        puts [format "kit: %5d  %s" $count $change]
    }
    puts "kit: $swapped swapped in place, $rebuilt rebuilt with $added added cells and [dict size $spares] spares"
    return [list $swapped $rebuilt $added]
}

# REPAIR WITH THE ROUTER CLOSED
# As in the flow's own repair after global route, repair_timing runs with the incremental
# router closed, and an edit outside it is wrapped in a session of its own. Repair reads the
# global routes' estimates, with the extraction read over them for every net that it fits.
#
# Rebuffering cannot be used on these routed databases. Its tree is always built from the
# global route (with placement parasitics and no route loaded it crashed in
# getPinGridPositions), and on some nets the route misses a pin: repair_timing stops with
# RSZ-0074 ("found route to 1 pins, expected 2"). On a copy of run T4's routed top it stopped
# so with the router open or closed, after a fresh global route of the whole block, and with
# the swaps made before that route; the net of u_through_bus.data_out[298] reaches its far
# scan load only on M2 guides, with none on the pin's M1. Before its driver was swapped to
# x2 the same net was skipped (RSZ-0075). Two trials of the engine's kit ECO stopped so too,
# on the nets of the buffers wire8938 and load_slew8776.
proc kit_closed_parasitics {spef} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    read_spef $spef
}

# CHANGED NETS
# A net has changed when its pins changed, when one of its cells is new or moved, or when a
# swap changed the shape of one of its pins. The x2 flops keep SE and, in most flavours, CLK
# where the x1 had them.
proc kit_pin_shapes {master_name pin} {
    global kit_shapes
    set key "$master_name/$pin"
    if {![info exists kit_shapes($key)]} {
        set shapes {}
        set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set kit_shapes($key) [lsort $shapes]
    }
    return $kit_shapes($key)
}

proc kit_signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return [$net getName]
}

proc kit_changed_nets {block before guides_before} {
    set changed {}
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set now [list $master {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr cells
        set old_master ""
        if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]} {
            set old_master [lindex [dict get $before $name] 0]
        }
        foreach iterm [$inst getITerms] {
            set net [kit_signal_net $iterm]
            if {$net eq ""} continue
            set pin [[$iterm getMTerm] getName]
            if {$old_master eq "" || [kit_pin_shapes $old_master $pin] ne [kit_pin_shapes $master $pin]} {
                dict set changed $net 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $guides_before $name]} {
            dict set changed $name 1
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {[lsort $pins] ne [lindex [dict get $guides_before $name] 0]} {
            dict set changed $name 1
        }
    }
    puts "kit: $cells cells new, swapped, resized or moved; [dict size $changed] nets to route again"
    return [dict keys $changed]
}

# REROUTE
# The changed nets take new guides from the incremental global route, and nets whose pins
# stayed inside their first guides get those back (eco_keep_guides). The detailed router then
# takes every signal net afresh within its guides, as the flow's first ECO does
# (eco_route.tcl). With the wiring of unchanged nets kept, it stood at 274,644 violations at
# 30% of its first pass on the engine, against 2,309 for E5b's whole reroute, because the kept
# wires run across the sites that the x2 flops and the new cells now take.
proc kit_reroute {block nets guides_before reach} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "kit: [llength $nets] changed nets; wires of $destroyed nets removed for the detailed route"

    set congestion $::env(REPORTS_DIR)/congestion_kit_eco.rpt
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion]} {
        puts "kit: global route left overflow, see $congestion"
    }
    eco_keep_guides $block $guides_before $reach

    kit_detailed_route $block $::env(REPORTS_DIR)/5_kit_eco_drc.rpt
}

# MARKERS LEFT BY THE ROUTER
# The router's report as {type layer {x0 y0 x1 y1} sources}, in um; a line that is none of its
# four kinds stops the ECO.
proc kit_read_markers {path} {
    set markers {}
    set input [open $path]
    set type ""
    set sources {}
    while {[gets $input line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^srcs:\s*(.*)$} $line -> names]} {
            # Split on blanks, not read as a Tcl list, which would drop the names' escapes.
            set sources [regexp -all -inline {\S+} $names]
        } elseif {[regexp {^comment:} $line]} {
        } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $sources]
        } else {
            close $input
            error "kit: unparsed line in $path: $line"
        }
    }
    close $input
    return $markers
}

# A net that a marker names: the router writes the database's name, escapes included.
proc kit_marker_net {block source} {
    if {![regexp {^net:(.+)$} $source -> name]} {
        return NULL
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    return $net
}

# The nets that a marker names, and every net on a cell within reach um of it, lose their wires.
proc kit_clear_markers {block markers reach} {
    set units [$block getDbUnitsPerMicron]
    set cleared {}
    foreach marker $markers {
        lassign $marker type layer box sources
        foreach source $sources {
            set net [kit_marker_net $block $source]
            if {$net ne "NULL"} { dict set cleared $net 1 }
        }
        lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
        set margin [expr {round($reach * $units)}]
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMax] < $x0 - $margin || [$cell xMin] > $x1 + $margin
                || [$cell yMax] < $y0 - $margin || [$cell yMin] > $y1 + $margin} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    dict set cleared $net 1
                }
            }
        }
    }
    set destroyed 0
    foreach net [dict keys $cleared] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# A short between two pins of one cell: run K3 ended three routes with one between the D and
# SI pins of a swapped flop (SDFHx2, whose pins are on M1 only, where the x1 cell had them on
# M2), which clearing the wires around it did not remove. Such a cell is mirrored about its
# vertical axis in place (R0 and MY, MX and R180), which moves those pins to the cell's other
# end and keeps its site and row. A cell is mirrored once (done lists those mirrored already).
# Returns the cells mirrored.
proc kit_mirror_own_shorts {block markers done} {
    set units [$block getDbUnitsPerMicron]
    set mirrored {}
    foreach marker $markers {
        lassign $marker type layer box sources
        if {$type ne "Short" || [llength $sources] != 2} continue
        set nets {}
        foreach source $sources {
            set net [kit_marker_net $block $source]
            if {$net eq "NULL"} break
            lappend nets $net
        }
        if {[llength $nets] != 2} continue
        lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
        set owners {}
        foreach iterm [[lindex $nets 0] getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getBBox]
            if {[$cell xMin] > $x0 || [$cell xMax] < $x1 || [$cell yMin] > $y0 || [$cell yMax] < $y1} continue
            foreach other [[lindex $nets 1] getITerms] {
                if {[$other getInst] eq $inst && [[$inst getMaster] getType] eq "CORE"} {
                    dict set owners $inst 1
                }
            }
        }
        if {[dict size $owners] != 1} continue
        set inst [lindex [dict keys $owners] 0]
        if {$inst in $mirrored || $inst in $done} continue
        set location [$inst getLocation]
        set orient [$inst getOrient]
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        $inst setLocation {*}$location
        puts "kit: [$inst getName] ([[$inst getMaster] getName]) mirrored from $orient to [$inst getOrient] for a short between its own pins"
        lappend mirrored $inst
    }
    return $mirrored
}

# DETAILED ROUTE
# K2's route stood at one violation from about its 9th iteration to its 41st, when it was
# stopped. The router now ends after KIT_ROUTE_ITERATIONS iterations and leaves its markers in
# the report; kit_mend (kit_mend.tcl) takes them up in sessions of their own. In K3 and K4 a
# second route in the ECO's session ended with the same short at the same place, also after
# the cell at it had been mirrored, so that the router there did not see the change; a new
# session reads the whole database again.
proc kit_detailed_route {block markers} {
    file delete $markers
    detailed_route -output_drc $markers -droute_end_iter $::env(KIT_ROUTE_ITERATIONS) -verbose 1
    if {![design_is_routed]} {
        error "kit: nets left unrouted"
    }
    if {![file exists $markers] || ![file size $markers]} {
        puts "kit: the route left no DRC markers"
        return 0
    }
    set found [kit_read_markers $markers]
    foreach marker $found {
        lassign $marker type layer box sources
        puts "kit: marker: $type on $layer at {$box}, sources {$sources}"
    }
    return [llength $found]
}

# MENDING ROUTE
# In its first round a cell whose own pins short is mirrored; in every round the nets that
# each marker names, and those on the cells within 2 um a round of it, lose their wires, and
# the router runs again.
proc kit_mend {block markers round} {
    set found [kit_read_markers $markers]
    if {![llength $found]} {
        error "kit: no markers to mend in $markers"
    }
    file copy -force $markers $markers-[expr {$round - 1}]
    if {$round == 1} {
        kit_mirror_own_shorts $block $found {}
    }
    set reach [expr {2.0 * $round}]
    set destroyed [kit_clear_markers $block $found $reach]
    puts "kit: round $round: [llength $found] markers, $destroyed nets within $reach um lose their wires"
    return [kit_detailed_route $block $markers]
}

# CHANGE COUNT
# The same split as make kit-update-check, taken in the session: swaps of banned cells, and
# other cells added, removed or given another master.
proc kit_report_changes {block before banned stage} {
    set standard {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set standard [$inst getName] $master
    }
    set base 0
    set swaps 0
    set remastered 0
    set moved 0
    set removed 0
    set removed_names {}
    dict for {name cell} $before {
        lassign $cell master x y
        if {![regexp {_ASAP7_75t_} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr base
        if {![dict exists $standard $name]} {
            incr removed
            lappend removed_names $name
            continue
        }
        set now [dict get $standard $name]
        set inst [$block findInst $name]
        if {[$inst getLocation] ne [list $x $y]} {
            incr moved
        }
        if {$now eq $master} continue
        if {$master in $banned && $now ni $banned} {
            incr swaps
        } else {
            incr remastered
        }
    }
    set added 0
    dict for {name master} $standard {
        if {![dict exists $before $name]} {
            incr added
        }
    }
    set changes [expr {$added + $removed + $remastered}]
    puts [format "%s: %d swaps; beyond them %d added, %d removed, %d resized: %d of %d standard cells (%.2f%%); %d moved" \
        $stage $swaps $added $removed $remastered $changes $base [expr {100.0 * $changes / max($base, 1)}] $moved]
    if {$removed} {
        puts "$stage: removed [lrange $removed_names 0 9]"
    }
    return [list $changes $base]
}

# CHANGE BUDGET
# Cells that the base holds with the master they have now, and that were not banned there,
# cost one change each when repair resizes them. They are held dont_touch while repair may
# only size swapped, rebuilt and new cells, which are part of their swaps. Cells that were
# dont_touch already (the spares) stay so.
proc kit_hold_paid_cells {block before banned} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
        set master [lindex [dict get $before $name] 0]
        if {$master eq [[$inst getMaster] getName] && $master ni $banned} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "kit: [llength $held] unchanged cells held dont_touch"
    return $held
}

proc kit_release_cells {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Slew by driver size, as eco_repair_slew, on drivers that are not held.
proc kit_size_free_drivers {limit} {
    global_route -start_incremental
    set resized 0
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        foreach name [lindex [eco_slew_violators $limit] 0] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {[$inst isDoNotTouch]} continue
            incr changed [eco_size_cell_up [get_cells $name]]
        }
        incr resized $changed
        if {!$changed} break
    }
    global_route -end_incremental -allow_congestion
    lassign [eco_slew_violators $limit] drivers ports
    puts "kit: $resized free drivers sized up for slew; [llength $drivers] drivers and [llength $ports] ports still over $limit ps"
}

# Hold buffers up to what is left of the change limit. The resizer stops with RSZ-0060 once
# a pass has taken it past its buffer count, which it can overshoot by a pass's worth; that
# stop is the budget taking effect, and any other error is raised again. Buffers beyond the
# budget are then taken out again, the last inserted first.
proc kit_repair_hold_within {block before budget} {
    if {$budget <= 0} {
        puts "kit: no change left for hold buffers"
        return
    }
    set percent [expr {100.0 * $budget / [llength [$block getInsts]]}]
    if {[catch {repair_timing_helper -hold -max_buffer_percent $percent} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "kit: hold repair stopped at its budget of $budget buffers"
    }
    set inserted {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
            lappend inserted [list [regsub -all {[^0-9]} [$inst getName] ""] [$inst getName]]
        }
    }
    set excess [expr {[llength $inserted] - $budget}]
    if {$excess > 0} {
        set names {}
        foreach entry [lrange [lsort -integer -index 0 -decreasing $inserted] 0 [expr {$excess - 1}]] {
            lappend names [lindex $entry 1]
        }
        # An empty or unmatched list would make remove_buffers take out every buffer.
        if {[llength [get_cells -quiet $names]] != $excess} {
            error "kit: hold buffers to take out not found: [lrange $names 0 4]"
        }
        remove_buffers {*}$names
        puts "kit: $excess hold buffers over the budget taken out"
    }
}
