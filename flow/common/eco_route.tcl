# PARASITICS
# The asap7 extraction rules have one set, which serves both corners. The extraction is
# written and read back as SPEF, as sign-off reads it. Timed straight from the extractor,
# the engine's clock insertion read 110 to 210 ps lower and hold failed on 458 endpoints
# that the SPEF passes, so the repair added hold cells that broke setup by 183 ps.
proc eco_read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# CELLS AND GUIDES BEFORE THE EDITS
# Each cell as {master x y}, and each net's guides with the pins that it joins and their
# places, as {pins guides places}.
proc eco_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc eco_net_guides {block} {
    set result {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [eco_pin_centre $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] ll] [[$guide getBox] ur] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set result [$net getName] [list [lsort $pins] $guides $places]
    }
    return $result
}

# LEGALIZATION
# Only new and resized cells are legalized. The Vt flavours of a cell differ only in their
# implant layers, so a Vt swap counts as unchanged, here and in the reroute. Cells moved by legalization put their nets on the
# incremental global route, which took long nets from the engine's rule words to its vector
# outputs off M4 onto M2 and M3 (run E4c: 479 um and 16.1 kohm where the first route had
# 163 um and 3.5 kohm), and setup failed by 360 ps.
proc eco_footprint {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} footprint
    return $footprint
}

proc eco_legalize {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [eco_footprint [lindex [dict get $before $name] 0]] eq [eco_footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# GUIDES KEPT
# A net that joins the same pins as before keeps its first guides. The incremental route
# takes resized drivers' nets afresh, and on the engine put nets from the rule words to the
# vector outputs on M2 and M3 at up to twice their length (first trial of run E5). A pin that
# legalization moved, by at most the reach in um, has the guides at its old place stretched
# to its new one (E5b: a channel buffer sized up and moved 1.9 um lost its M4 route to
# 126 um of M2).
proc eco_inside {box x y} {
    lassign $box - - low high
    return [expr {$x >= [lindex $low 0] && $x <= [lindex $high 0] && $y >= [lindex $low 1] && $y <= [lindex $high 1]}]
}

proc eco_stretch_guides {guides old_places new_places reach} {
    foreach place $new_places {
        lassign $place pin x y
        set covered 0
        foreach guide $guides {
            if {[eco_inside $guide $x $y]} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set old [lsearch -exact -inline -index 0 $old_places $pin]
        if {![llength $old]} {
            return {}
        }
        lassign $old - old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) > $reach} {
            return {}
        }
        set stretched {}
        set found 0
        foreach guide $guides {
            if {[eco_inside $guide $old_x $old_y]} {
                lassign $guide layer via_layer low high congested term jumper
                set low [list [expr {min([lindex $low 0], $x)}] [expr {min([lindex $low 1], $y)}]]
                set high [list [expr {max([lindex $high 0], $x)}] [expr {max([lindex $high 1], $y)}]]
                set guide [list $layer $via_layer $low $high $congested $term $jumper]
                set found 1
            }
            lappend stretched $guide
        }
        if {!$found} {
            return {}
        }
        set guides $stretched
    }
    return $guides
}

proc eco_keep_guides {block guides_before reach} {
    set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
    set kept 0
    set rerouted 0
    dict for {name now} [eco_net_guides $block] {
        if {![dict exists $guides_before $name]} continue
        lassign [dict get $guides_before $name] pins guides places
        if {[lsort [lindex $now 1]] eq [lsort $guides]} continue
        set net [$block findNet $name]
        if {[lindex $now 0] ne $pins} {
            incr rerouted
            continue
        }
        set guides [eco_stretch_guides $guides $places [lindex $now 2] $reach]
        if {![llength $guides]} {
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
}

# INCREMENTAL REROUTE
# Only nets whose pins changed lose their wires: new nets, nets that gained or lost a pin,
# and nets on a cell that is new, resized or moved. Every other wire stays as routed, so the
# paths that the repair met keep the parasitics that it saw. The routed database must come
# from a session without extraction, which drops the router's patches from every wire: E3's
# first ECO read such a database, and the router reported breaks on untouched nets
# (checkConnectivity) and crashed.
proc eco_changed_nets {block before guides_before} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set moved $inst 1
            continue
        }
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {[eco_footprint $master] ne [eco_footprint [[$inst getMaster] getName]] || $x != $now_x || $y != $now_y} {
            dict set moved $inst 1
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $guides_before $name]}]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $moved [$iterm getInst]]} {
                set changed 1
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {!$changed && [lsort $pins] ne [lindex [dict get $guides_before $name] 0]} {
            set changed 1
        }
        if {$changed} {
            lappend nets $net
        }
    }
    puts "eco: [dict size $moved] cells new, resized or moved"
    return $nets
}

# The router can stop on a pin without access on a net that kept its wires (DRT-1231). The
# nets on that pin's cell and on the cells within 2 um of it then lose their wires too, and
# the router runs again, up to five times. In run E6 the first stop sent the whole block to
# a new route, after which fast hold read -5.5 ps, so that is left as the last resort.
proc eco_detailed_route {block markers} {
    for {set round 1} {$round <= 5} {incr round} {
        set output ""
        if {![catch {tee -variable output [list detailed_route -output_drc $markers -verbose 1]} message]} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
            error "eco: detailed route stopped ($message)"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco: detailed route stopped on a pin of $name, which is not in the block"
        }
        set box [$inst getBBox]
        set reach [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        set destroyed 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco: detailed route stopped on a pin of $name (DRT-1231), $destroyed nets around it lose their wires"
    }
    puts "eco: detailed route stopped on pins without access five times, every signal wire is routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $markers -verbose 1
}

proc eco_reroute_changed {block before guides_before reach} {
    set nets [eco_changed_nets $block $before $guides_before]
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    set kept 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr kept
        }
    }
    puts "eco: [llength $nets] nets to route again ($destroyed lose their wires), $kept keep theirs"

    set congestion $::env(REPORTS_DIR)/congestion_eco.rpt
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion]} {
        puts "eco: global route left overflow, see $congestion"
    }
    eco_keep_guides $block $guides_before $reach

    set markers $::env(REPORTS_DIR)/5_eco_drc.rpt
    eco_detailed_route $block $markers
    if {![design_is_routed]} {
        error "eco: nets left unrouted"
    }
    if {[file exists $markers] && [file size $markers]} {
        error "eco: the router left DRC markers, see $markers"
    }
}
