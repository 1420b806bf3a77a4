set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE KIT
# The flop is x2, because the kit update bans x1 sequential cells.
set kit {
    DFFHQNx2_ASAP7_75t_L 2
    INVx2_ASAP7_75t_L 2
    BUFx4_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    XOR2x2_ASAP7_75t_L 1
}
set per_kit 0
foreach {name count} $kit {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
    incr per_kit $count
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
    }
}
set clusters $::env(SPARE_CLUSTERS)
set wanted [expr {int(ceil($cells * $::env(SPARE_PERCENT) / 100.0))}]
set kits [expr {max(1, int(ceil(double($wanted) / ($per_kit * $clusters))))}]

# CLUSTERS
# Spread along the middle of the logic strip. Every input is tied low by the cluster's own
# tie cell. Gates are dont_touch, flops are left free, since a dont_touch flop stops the tree
# builder (ODB-0370).
set core [$block getCoreArea]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
}
set centre_y [expr {([$core yMin] + $strip_top) / 2}]

set created 0
for {set c 0} {$c < $clusters} {incr c} {
    set centre_x [expr {round([$core xMin] + ($c + 0.5) * [$core dx] / $clusters)}]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${c}_tie]
    set low [odb::dbNet_create $block spare_${c}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    for {set k 0} {$k < $kits} {incr k} {
        foreach {name count} $kit {
            set master [$db findMaster $name]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${c}_${index}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $low
                    }
                }
                $inst setLocation [expr {$centre_x + ($index % 6) * round(1.5 * $dbu)}] \
                    [expr {$centre_y + ($index / 6) * round(0.27 * $dbu)}]
                $inst setPlacementStatus PLACED
                if {![string match DFF* $name]} {
                    $inst setDoNotTouch 1
                }
                incr index
                incr created
            }
        }
    }
    $low setDoNotTouch 1
}
global_connect
puts "spares: $created spare cells in $clusters clusters, [format %.2f [expr {100.0 * $created / $cells}]]% of $cells cells"
