# EAST EDGE
# Signal pins on M4 along the east (inner) edge, every second track, from the south end up.
# Vector bit 0 sits nearest the south edge, so that the north and south copies of the
# engine (the south one mirrored) meet bit by bit near the channel between them. All pins
# stay below the level-3 SRAM, beside the logic, and leave its channel to the SRAM's nets.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer M4]

set order {
    vector summary_valid summary cfg_rvalid cfg_rdata
    key_valid key_value mask
    cfg_token cfg_write cfg_table cfg_row cfg_word cfg_sub cfg_stage cfg_wdata
    rst_n clk scan_en test_mode scan_in scan_out
}

# PIN ORDER
set ranked {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit 0
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set base $name
    }
    set group [lsearch -exact $order $base]
    if {$group < 0} {
        puts "pins: $name is not in the pin order, placed after the others"
        set group [llength $order]
    }
    lappend ranked [list $group $base $bit $name]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

# M4 TRACKS
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer [$grid getGridY]]
set core [$block getCoreArea]
set die [$block getDieArea]
set lowest [expr {[$core yMin] + round(1.08 * $dbu)}]
set highest [expr {[$core yMax] - round(1.08 * $dbu)}]
set usable {}
foreach y $tracks {
    if {$y >= $lowest && $y <= $highest} {
        lappend usable $y
    }
}
set step 2
set leaf [[ord::get_db] findMaster fakeram7_64x256]
set row [expr {round(0.27 * $dbu)}]
set leaf_bottom [expr {[$core yMax] - int(ceil(double([$leaf getHeight]) / $row)) * $row}]
set below {}
foreach y $usable {
    if {$y < $leaf_bottom - round(1.08 * $dbu)} {
        lappend below $y
    }
}
if {[llength $ranked] * $step > [llength $below]} {
    error "pins: [llength $ranked] pins need [expr {[llength $ranked] * $step}] M4 tracks, the east edge has [llength $below] below the level-3 SRAM"
}

# PLACEMENT
set length 0.192
set x [expr {double([$die xMax]) / $dbu - $length / 2}]
set index 0
foreach entry $ranked {
    set y [expr {double([lindex $below [expr {$index * $step}]]) / $dbu}]
    place_pin -pin_name [lindex $entry 3] -layer M4 -location [list $x $y] \
        -pin_size [list $length 0.024]
    incr index
}
set first [expr {double([lindex $below 0]) / $dbu}]
set last [expr {double([lindex $below [expr {($index - 1) * $step}]]) / $dbu}]
puts [format "pins: %d pins on M4 along the east edge, y %.3f to %.3f um" $index $first $last]
