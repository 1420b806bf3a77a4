set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    lappend flops $inst
}
set total [llength $flops]
if {!$total} {
    error "scan_stitch: no scan flip-flop found"
}
if {$total > $chains * $limit} {
    error "scan_stitch: $total scan flops do not fit in $chains chains of $limit"
}

# ORDER BY LOCATION
# Column by column across the core, up one column and down the next. The sequence is cut
# into chains of nearly equal length.
set core [$block getCoreArea]
set columns [expr {2 * $chains}]
set column_width [expr {double([$core dx]) / $columns}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# ORDER BY CLOCK NET
# With SCAN_ORDER = clock, the flops on one clock net (one clock gate, or the ungated clock)
# follow each other, so that only the hops between those groups cross branches of the tree
# and need hold repair in shift. The groups come in the location order above, by their
# first flop, and each group runs along the longer side of its bounding box.
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock"} {
    set groups {}
    foreach entry $keyed {
        set inst [lindex $entry 3]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName] has no clock net on CLK"
        }
        dict lappend groups [$clock getNet] $inst
    }
    set keyed {}
    foreach members [dict values $groups] {
        set xs {}
        set ys {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set along {}
        foreach inst $members {
            lappend along [list [lindex [$inst getLocation] $index] $inst]
        }
        foreach item [lsort -integer -index 0 $along] {
            lappend keyed [list 0 0 0 [lindex $item 1]]
        }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

# STITCH
# Each QN drives the next SI, so the data inverts at every stage. The order is written out
# for the shift simulation.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
for {set k 0} {$k < $chains} {incr k} {
    set length [expr {($total * ($k + 1)) / $chains - $start}]
    set members [lrange $keyed $start [expr {$start + $length - 1}]]
    incr start $length

    set scan_in [scan_port $::env(SCAN_IN)\[$k\]]
    set scan_out [scan_port $::env(SCAN_OUT)\[$k\]]
    set driver [$scan_in getNet]
    if {$driver eq "NULL"} {
        set driver [odb::dbNet_create $block $::env(SCAN_IN)\[$k\]]
        $scan_in connect $driver
    }
    puts $listing "chain $k $length [$scan_in getName] [$scan_out getName]"
    foreach entry $members {
        set inst [lindex $entry 3]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $driver
        set driver [output_net $inst]
        puts $listing "  [$inst getName]"
    }

    # The RTL ties the scan outputs low. The tie, and a buffer after it, go with the old net.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $driver
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set cell [[lindex [$old getITerms] 0] getInst]
        set next "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old
        set old $next
    }
}
close $listing
puts "scan_stitch: $total scan flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"
