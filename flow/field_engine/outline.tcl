# OUTLINE
# The band of macros sets the core's width, and the utilization target its height:
# (standard cells + macros) / core, counted from the masters as OpenROAD counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set rule_width 0.0
set leaf_width 0.0
set rule_count 0
set leaf_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set area [expr {$width * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch -glob [$master getName] {
            fakeram_256x128 { set rule_width $width; incr rule_count }
            fakeram7_64x256 { set leaf_width $width; incr leaf_count }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$rule_count != 8 || $leaf_count != 1} {
    error "outline: expected 8 rule SRAMs and 1 leaf SRAM, found $rule_count and $leaf_count"
}

# Rows are 0.27 um and sites 0.054 um, so the core is snapped up to both.
set site 0.054
set row 0.27
set margin 1.08
set band_width [expr {$rule_count * $rule_width + $leaf_width \
    + 4 * $::env(ENGINE_PAIR_CHANNEL) + $::env(ENGINE_LEAF_CHANNEL)}]
set core_width [expr {ceil($band_width / $site - 1e-6) * $site}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(ENGINE_UTILIZATION)}]
set core_height [expr {ceil($core_area / $core_width / $row - 1e-6) * $row}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {label value} [list \
    "standard cells (um2)" [format %.1f $cell_area] \
    "macros (um2)" [format %.1f $macro_area] \
    "utilization target (%)" $::env(ENGINE_UTILIZATION) \
    "core area needed (um2)" [format %.1f $core_area] \
    "band width (um)" [format %.3f $band_width] \
    "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
    "utilization reached (%)" [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts [format "outline: %-26s %s" $label $value]
    puts $report [format "%-26s %s" $label $value]
}
close $report
