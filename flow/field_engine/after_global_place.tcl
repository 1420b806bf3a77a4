# SCAN CHAINS, SPARES AND CHANNEL EDGES
source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spares.tcl
source $::env(ENGINE_FLOW)/channel_buffers.tcl
source $::env(COMMON_FLOW)/regions.tcl
remove_regions

# ROUTING CORRIDOR
# Every net between the strip and the east pins passes below pair 3's bank 1, where the strip
# is still only as tall as elsewhere, just before the free area under the level-3 SRAM.
# Global route overflowed there by one track a gcell over the whole height, so no cells stay
# below that macro and all its tracks serve the passing nets. The rows just under the macro
# stay free for the word 3 channel's mouth. The blockage comes only now, because the global
# placer counted it into every region and stopped (GPL-0301), and detailed placement moves
# the cells that global placement put there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor ""
foreach inst [$block getInsts] {
    if {[regexp {g_word\\?\[3\\?\]\.u_rule_word.*u_bank1\.u_macro$} [$inst getName]]} {
        set corridor [$inst getBBox]
    }
}
if {$corridor eq ""} {
    error "after_global_place: no bank 1 SRAM of word 3"
}
odb::dbBlockage_create $block [$corridor xMin] [$core yMin] [$corridor xMax] \
    [expr {[$corridor yMin] - round(2.7 * $dbu)}]
puts [format "after_global_place: no cells below pair 3 bank 1, x %.2f to %.2f um" \
    [expr {double([$corridor xMin]) / $dbu}] [expr {double([$corridor xMax]) / $dbu}]]
estimate_parasitics -placement

# CONSTRAINTS
source $::env(COMMON_FLOW)/constraint_check.tcl
check_constraints global_place
