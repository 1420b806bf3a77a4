# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PATTERN FROM THE BAND
# A strap over a macro's halo meets neither rails nor SRAM pins, and the channel rows beside
# it are then fed from the next strap (run E5b: 0.854% drop in rule word 1's channel). The
# pitch divides the pair pitch, so every pair sees the same pattern, and the offset puts two
# VDD and VSS pairs about the middle of each pair channel. The rest then fall inside the
# macros' supply pins, clear of their edges (floorplan_checks.tcl holds every strap to this).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {g_word\\?\[([0-3])\\?\]\.u_rule_word.*u_bank([01])\.u_macro$} [$inst getName] -> word bank]} {
        dict set banks $word $bank [$inst getBBox]
    }
}
if {[dict size $banks] != 4} {
    error "pdn: expected four rule SRAM pairs, found [dict size $banks]"
}
set pair_pitch [expr {double([[dict get $banks 1 0] xMin] - [[dict get $banks 0 0] xMin]) / $dbu}]
set channel_middle [expr {([[dict get $banks 0 0] xMax] + [[dict get $banks 0 1] xMin]) / 2.0 / $dbu}]

set strap_width 0.12
set strap_spacing 0.072
set strap_pitch [expr {$pair_pitch / round($pair_pitch / 5.4)}]
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set first_in_channel [expr {$channel_middle - ($strap_pitch + $strap_span) / 2.0}]

# pdngen's offset is the centre of a pitch's first strap.
set strap_offset [expr {fmod($first_in_channel + $strap_width / 2.0 - $core_left, $strap_pitch)}]
puts [format "pdn: M5 straps every %.3f um from %.3f um, pair pitch %.3f um" \
    $strap_pitch [expr {$core_left + $strap_offset}] $pair_pitch]

# CORE GRID
# Rails on M1 and M2, straps on M5 over the whole block. The straps are the block's supply
# pins, which the top reaches from above, and they also cross the fakerams' M4 supply pins.
define_pdn_grid -name engine -voltage_domains CORE -pins M5
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [format %.3f $strap_pitch] -offset [format %.3f $strap_offset] -extend_to_boundary
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
