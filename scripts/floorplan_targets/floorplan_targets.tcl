set targets {
    utilization_pct 52.0
    utilization_tolerance_pct 0.5
    channel_um 12.0
    aspect_ratio 2.0
    aspect_tolerance_pct 0.5
}
set findings {}

proc finding {message} {
    global findings
    lappend findings $message
    puts "FLOORPLAN FAIL: $message"
}

proc read_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    if {$block eq "NULL" || ![llength [$block getInsts]]} {
        error "$path holds no placed design"
    }
    return $block
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block master} {
    return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# ENGINE UTILIZATION
# (standard cells + macros) / core. The start counts the synthesized netlist against the core
# of the engine's database. Fillers and decaps are left out of the figure for that database.
if {$::env(FLOORPLAN_ENGINE_ODB) ne ""} {
    set engine [read_block $::env(FLOORPLAN_ENGINE_ODB)]
    set core [$engine getCoreArea]
    set core_area [expr {[um $engine [$core dx]] * [um $engine [$core dy]]}]
    set cells 0.0
    set macros 0.0
    foreach inst [$engine getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [area_um2 $engine $master]}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + [area_um2 $engine $master]}]
        }
    }
    set synth [read_block $::env(FLOORPLAN_ENGINE_SYNTH)]
    set synth_area 0.0
    foreach inst [$synth getInsts] {
        set synth_area [expr {$synth_area + [area_um2 $synth [$inst getMaster]]}]
    }
    set start [expr {100.0 * $synth_area / $core_area}]
    set now [expr {100.0 * ($cells + $macros) / $core_area}]
    puts [format "FLOORPLAN engine core %.2f x %.2f um, macros %.0f um2, cells %.0f um2, utilization %.1f%% (started at %.1f%%)" \
        [um $engine [$core dx]] [um $engine [$core dy]] $macros $cells $now $start]
    if {abs($start - [dict get $targets utilization_pct]) > [dict get $targets utilization_tolerance_pct]} {
        finding [format "engine starts at %.2f%% utilization, the target is %.1f%% within %.1f" $start \
            [dict get $targets utilization_pct] [dict get $targets utilization_tolerance_pct]]
    }
}

# TOP OUTLINE
if {$::env(FLOORPLAN_TOP_ODB) ne ""} {
    set top [read_block $::env(FLOORPLAN_TOP_ODB)]
    set die [$top getDieArea]
    set width [um $top [$die dx]]
    set height [um $top [$die dy]]
    set ratio [expr {$width / $height}]
    puts [format "FLOORPLAN top die %.3f x %.3f um, %.4f:1" $width $height $ratio]
    if {abs($ratio / [dict get $targets aspect_ratio] - 1.0) * 100.0 > [dict get $targets aspect_tolerance_pct]} {
        finding [format "die is %.4f:1, the outline is %.1f:1, long east-west" $ratio [dict get $targets aspect_ratio]]
    }

    # ENGINES AND COLUMN
    # The engines are found by master, each named by the die quarter that it sits in, and sit in
    # the die's corners. The column's edges are those of the top's own macros.
    set engines {}
    set column {}
    foreach inst [$top getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set edges [list [um $top [$box xMin]] [um $top [$box yMin]] [um $top [$box xMax]] [um $top [$box yMax]]]
        if {[$master getName] ne "field_engine"} {
            lappend column $edges
            continue
        }
        lassign $edges x0 y0 x1 y1
        set quarter [expr {($y0 + $y1) / 2 > $height / 2 ? "north" : "south"}][expr {($x0 + $x1) / 2 > $width / 2 ? "east" : "west"}]
        if {[dict exists $engines $quarter]} {
            finding "two engines in the $quarter quarter"
        }
        dict set engines $quarter $edges
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            finding "engine [$inst getName] is not placed"
        }
        set outer_x [expr {[string match *west $quarter] ? $x0 : $width - $x1}]
        set outer_y [expr {[string match south* $quarter] ? $y0 : $height - $y1}]
        if {$outer_x > 1.0 || $outer_y > 1.0} {
            finding [format "engine %s is %.3f um and %.3f um from its die corner" [$inst getName] $outer_x $outer_y]
        }
        puts [format "FLOORPLAN engine %s %s at %.3f %.3f %.3f %.3f" [$inst getName] $quarter $x0 $y0 $x1 $y1]
    }
    if {[dict size $engines] != 4} {
        finding "[dict size $engines] field_engine instances placed in distinct quarters, the floorplan has four"
    }
    if {![llength $column]} {
        finding "no macro of the top's column"
    }

    # CHANNELS
    if {[dict size $engines] == 4 && [llength $column]} {
        set column_x0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
        set column_x1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]]
        set channels [dict create \
            "west engines" [expr {[lindex [dict get $engines northwest] 1] - [lindex [dict get $engines southwest] 3]}] \
            "east engines" [expr {[lindex [dict get $engines northeast] 1] - [lindex [dict get $engines southeast] 3]}]]
        foreach quarter {northwest southwest} {
            dict set channels "$quarter engine to column" [expr {$column_x0 - [lindex [dict get $engines $quarter] 2]}]
        }
        foreach quarter {northeast southeast} {
            dict set channels "$quarter engine to column" [expr {[lindex [dict get $engines $quarter] 0] - $column_x1}]
        }
        dict for {channel gap} $channels {
            puts [format "FLOORPLAN channel %s %.3f um" $channel $gap]
            if {$gap < 0} {
                finding [format "%s overlap by %.3f um" $channel [expr {-$gap}]]
            } elseif {$gap > [dict get $targets channel_um]} {
                finding [format "channel %s is %.3f um, at most %.1f" $channel $gap [dict get $targets channel_um]]
            }
        }
    }
}

if {[llength $findings]} {
    puts "FLOORPLAN FAIL: findings [llength $findings]"
} else {
    puts "FLOORPLAN PASS"
}
