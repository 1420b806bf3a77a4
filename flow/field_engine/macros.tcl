set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row 0.27

# MACROS BY MASTER AND NAME
set rule {}
set leaf {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128" && [regexp {g_word\[([0-3])\]\.u_rule_word.*u_bank([01])\.u_macro$} $name -> word bank]} {
        dict set rule $word $bank $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_leaf_sram\.u_macro$} $name]} {
        lappend leaf $inst
    }
}
foreach word {0 1 2 3} {
    foreach bank {0 1} {
        if {![dict exists $rule $word $bank]} {
            error "macros: no rule SRAM for word $word bank $bank"
        }
    }
}
if {[llength $leaf] != 1} {
    error "macros: expected one level-3 SRAM, found [llength $leaf]"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Each macro's top is held just under the core's top edge, with its bottom on a row boundary.
proc band_bottom {height} {
    upvar core_top core_top core_bottom core_bottom row row
    return [expr {$core_top - ceil(($height - 1e-6) / $row) * $row}]
}

proc place_band_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# RULE SRAM PAIRS
# The band runs along the north (outer) edge of the north-west copy (R0 at the top). From the
# west come four facing pairs, bank 0 and bank 1 of word w about a common pin channel, then
# the level-3 SRAM with its pins toward a channel at the east end. Every macro is flipped in
# y (MX, or R180 where its pins also face east), so that the clock, address, enable and
# write pins face the logic strip to the south.
lassign [macro_size [dict get $rule 0 0]] rule_width rule_height
set pair_channel $::env(ENGINE_PAIR_CHANNEL)
set pair_pitch [expr {2 * $rule_width + $pair_channel}]
set rule_y [band_bottom $rule_height]
foreach word {0 1 2 3} {
    set x [expr {$core_left + $word * $pair_pitch}]
    place_band_macro [dict get $rule $word 0] $x $rule_y R180
    place_band_macro [dict get $rule $word 1] [expr {$x + $rule_width + $pair_channel}] $rule_y MX
}

# LEVEL-3 SRAM
lassign [macro_size $leaf] leaf_width leaf_height
set leaf_x [expr {$core_right - $::env(ENGINE_LEAF_CHANNEL) - $leaf_width}]
place_band_macro $leaf $leaf_x [band_bottom $leaf_height] R180

# Placement may snap a macro to the track grid, so the band is checked as placed.
foreach inst [concat [dict values [dict get $rule 0]] [dict values [dict get $rule 1]] \
        [dict values [dict get $rule 2]] [dict values [dict get $rule 3]] $leaf] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core after placement"
    }
    $inst setPlacementStatus FIRM
}

# WORD LOGIC IN ITS CHANNEL
# The staging copy, the bank OR, the zero forcing and the vector register of word w are held
# between the pair's two macros, so that the 32-bit write data enters the channel and 128
# vector nets leave it. The region reaches 8.1 um below the macros, a mouth that holds the
# buffers of the nets that cross the channel's edge (channel_buffers.tcl).
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set mouth [expr {round(8.1 * $dbu)}]
foreach word {0 1 2 3} {
    set left [[[dict get $rule $word 0] getBBox] xMax]
    set right [[[dict get $rule $word 1] getBBox] xMin]
    set bottom [[[dict get $rule $word 0] getBBox] yMin]
    set region [odb::dbRegion_create $block word${word}_channel]
    odb::dbBox_create $region [expr {$left + $halo}] [expr {$bottom - $mouth}] \
        [expr {$right - $halo}] [$core yMax]
    set group [odb::dbGroup_create $region word${word}_logic]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[string match "g_word?$word?.u_rule_word/*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "macros: no cell of g_word\[$word\].u_rule_word found for its channel"
    }
    puts "macros: word $word keeps $members cells in its channel"
}
