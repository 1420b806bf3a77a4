read_db $::env(IMAGE_ODB)

if {$::env(IMAGE_KIND) eq "congestion"} {
    # The map comes from the router's own data, so the route is redone in this session with
    # the flow's layers and adjustments. A congested route is kept, so that it still gives a map.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {[info exists ::env(ROUTING_ADJUSTMENTS)]} {
        foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    } else {
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    }
    # IMAGE_ROUTE_ARGS adds the level's own router switches (the top's -resistance_aware).
    set route_args [expr {[info exists ::env(IMAGE_ROUTE_ARGS)] ? $::env(IMAGE_ROUTE_ARGS) : {}}]
    global_route -allow_congestion -congestion_iterations 30 {*}$route_args \
        -congestion_report_file [file rootname $::env(IMAGE_PNG)].rpt

    # The heat map is filled only in a GUI session (openroad -gui under QT_QPA_PLATFORM=
    # offscreen), which in turn writes no image. So the map is dumped as gcell usage in
    # percent and drawn here, a pixel a gcell, with the macro outlines in white.
    set csv [file rootname $::env(IMAGE_PNG)].csv
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $csv
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set input [open $csv]
    gets $input
    set cells {}
    set step ""
    while {[gets $input line] >= 0} {
        lassign [split $line ,] x0 y0 x1 y1 value
        if {$step eq ""} {
            set step [expr {$x1 - $x0}]
        }
        dict set cells [expr {round($x0 / $step)}],[expr {round($y0 / $step)}] $value
    }
    close $input
    set columns [expr {int(ceil([$die dx] / double($dbu) / $step))}]
    set rows [expr {int(ceil([$die dy] / double($dbu) / $step))}]

    # Macros in grey, where the blocked layers read as full, unless a wire overflows there.
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {int([$box xMin] / double($dbu) / $step)}] \
            [expr {min($columns - 1, int([$box xMax] / double($dbu) / $step))}] \
            [expr {int([$box yMin] / double($dbu) / $step)}] \
            [expr {min($rows - 1, int([$box yMax] / double($dbu) / $step))}]]
    }
    proc in_macro {column row macros} {
        foreach macro $macros {
            lassign $macro left right bottom top
            if {$column > $left && $column < $right && $row > $bottom && $row < $top} {
                return 1
            }
        }
        return 0
    }

    # Blue through green to red at full use, magenta over it.
    set pixels [lrepeat $rows [lrepeat $columns {0 0 0}]]
    dict for {key value} $cells {
        lassign [split $key ,] column row
        if {$column >= $columns || $row >= $rows} continue
        set t [expr {min(1.0, $value / 100.0)}]
        if {$value <= 100.0 && [in_macro $column $row $macros]} {
            set colour {60 60 60}
        } elseif {$value > 100.0} {
            set colour {255 0 255}
        } elseif {$t < 0.5} {
            set colour [list 0 [expr {int(510 * $t)}] [expr {int(255 * (1 - 2 * $t))}]]
        } else {
            set colour [list [expr {int(510 * ($t - 0.5))}] [expr {int(255 * (2 - 2 * $t))}] 0]
        }
        lset pixels [expr {$rows - 1 - $row}] $column $colour
    }
    foreach macro $macros {
        lassign $macro left right bottom top
        for {set column $left} {$column <= $right} {incr column} {
            lset pixels [expr {$rows - 1 - $bottom}] $column {255 255 255}
            lset pixels [expr {$rows - 1 - $top}] $column {255 255 255}
        }
        for {set row $bottom} {$row <= $top} {incr row} {
            lset pixels [expr {$rows - 1 - $row}] $left {255 255 255}
            lset pixels [expr {$rows - 1 - $row}] $right {255 255 255}
        }
    }
    set ppm [file rootname $::env(IMAGE_PNG)].ppm
    set output [open $ppm w]
    fconfigure $output -translation binary
    puts -nonewline $output "P6\n$columns $rows\n255\n"
    foreach line $pixels {
        foreach colour $line {
            puts -nonewline $output [binary format ccc {*}$colour]
        }
    }
    close $output
    exec convert $ppm -filter point -resize $::env(IMAGE_WIDTH)x $::env(IMAGE_PNG)
    file delete $ppm
} else {
    # Standard cells are drawn only where they span a few pixels, so the picture is taken at
    # 0.05 um a pixel and then scaled down, which leaves the cells as a grey texture, in a
    # palette of 16 greys to keep the file small.
    set options {}
    foreach setting {
        {Nets/* false}
        {Layers/* false}
        {Instances/Physical/* false}
        {Misc/Instances/Names false}
        {{Misc/Scale bar} true}
    } {
        lappend options -display_option $setting
    }
    set large [file rootname $::env(IMAGE_PNG)]_full.png
    save_image -resolution 0.05 {*}$options $large
    exec convert $large -filter box -resize $::env(IMAGE_WIDTH)x -level 0%,35% -colorspace Gray \
        -colors 16 PNG8:$::env(IMAGE_PNG)
    file delete $large
}
exit
