# INPUTS
foreach name {CHECK_ODB CHECK_SYNTH_ODB CHECK_TARGETS CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "target_check: $name is not set or not readable"
        exit 2
    }
}
source $::env(CHECK_TARGETS)

set findings 0
proc finding {message} {
    global findings
    puts "target_check: FAIL $message"
    incr findings
}
proc passed {message} {
    puts "target_check: pass $message"
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[llength [$block getInsts]] == 0} {
    puts "target_check: $::env(CHECK_ODB) holds no instances"
    exit 2
}

# FLOW SETTINGS
set config [open $::env(CHECK_CONFIG)]
set text [read $config]
close $config
dict for {key wanted} $settings {
    if {![regexp -line "^\\s*(?:export\\s+)?$key\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        finding "$key is not set in $::env(CHECK_CONFIG)"
    } elseif {$value ne $wanted} {
        finding "$key is $value in $::env(CHECK_CONFIG), the target is $wanted"
    } else {
        passed "$key = $value"
    }
}

# STARTING UTILIZATION
# (standard cells + macros) / core, on the synthesized netlist and the placed core.
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(CHECK_SYNTH_ODB)
set area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set low [expr {[dict get $targets utilization_pct] - [dict get $targets utilization_tolerance_pct]}]
set high [expr {[dict get $targets utilization_pct] + [dict get $targets utilization_tolerance_pct]}]
if {$utilization < $low || $utilization > $high} {
    finding [format "starting utilization %.2f%%, the target is %s%% within %s" $utilization \
        [dict get $targets utilization_pct] [dict get $targets utilization_tolerance_pct]]
} else {
    passed [format "starting utilization %.2f%%" $utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    finding "no macro found"
}
set grid [$tech getManufacturingGrid]
set before $findings
foreach inst $macros {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        finding "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        finding "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        finding "$name is off the manufacturing grid"
    }
    set wanted ""
    foreach {cell pattern orientation} $macro_orientations {
        if {$cell eq $master && [string match $pattern $plain]} {
            set wanted $orientation
        }
    }
    if {$wanted eq ""} {
        finding "$name ($master) has no orientation target"
    } elseif {[$inst getOrient] ne $wanted} {
        finding "$name is [$inst getOrient], the target is $wanted"
    }
    if {[dict get $targets macro_edge] eq "north" && [$core yMax] - [$box yMax] > [[$inst getMaster] getHeight] / 2} {
        finding "$name is not in the band along the north edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            finding "$name overlaps [$other getName]"
        }
    }
}
if {$findings == $before} {
    passed "[llength $macros] macros fixed in the core, on grid, apart and in their orientation"
}

# KEEP-OUTS
set halo_x [expr {round([dict get $targets halo_x_um] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([dict get $targets halo_y_um] * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_x && [$mbox xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo_y && [$mbox yMin] - $halo_y < [$box yMax]} {
            if {$intruders < 10} {
                finding "[$inst getName] lies inside the keep-out of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    finding "$intruders cells inside macro keep-outs"
} else {
    passed "no cell within the macro keep-outs"
}

# PINS
set edge [dict get $targets pin_edge]
set layer [dict get $targets pin_layer]
set bus [dict get $targets ordered_bus]
set misplaced 0
set lowest ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        finding "[$bterm getName] has no pin shape"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set side ""
            if {[$box xMax] == [$die xMax]} { set side east }
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box yMax] == [$die yMax]} { set side north }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {$side ne $edge || [[$box getTechLayer] getName] ne $layer} {
                if {$misplaced < 10} {
                    finding "[$bterm getName] is on [[$box getTechLayer] getName] at the $side edge"
                }
                incr misplaced
            }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$lowest eq "" || $centre < [lindex $lowest 0]} {
                set lowest [list $centre [$bterm getName]]
            }
            if {[regexp "^$bus\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
                dict set bus_y $bit $centre
            }
        }
    }
}
if {!$misplaced} {
    passed "every signal pin on $layer at the $edge edge"
}
if {[info exists bus_y]} {
    set previous ""
    set disordered 0
    foreach bit [lsort -integer [dict keys $bus_y]] {
        if {$previous ne "" && [dict get $bus_y $bit] <= $previous} {
            incr disordered
        }
        set previous [dict get $bus_y $bit]
    }
    if {$disordered || [lindex $lowest 1] ne "$bus\[0\]"} {
        finding "$bus bits are not ordered from bit 0 at the south end ($disordered out of order, lowest pin [lindex $lowest 1])"
    } else {
        passed "$bus\[0\] to $bus\[[expr {[dict size $bus_y] - 1}]\] ordered from the south end"
    }
} else {
    finding "no $bus pin found"
}

# ROUTING LAYERS
set top [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top} {
                incr above
            }
        }
    }
}
if {$above} {
    finding "$above supply shapes above [dict get $targets top_layer]"
} else {
    passed "supply and pins within M1 to [dict get $targets top_layer]"
}

# SCAN CHAINS
# Each chain is traced from its scan input through SI and QN, and through any buffer or
# inverter that the flow put in between, to its scan output.
# The next scan flop (flop INST) or scan output (port NAME) after a net, searched breadth
# first through buffers and inverters only.
proc next_stage {net scan_out} {
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match "$scan_out*" [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set outputs {}
                set inputs 0
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
                    if {[$other isInputSignal]} { incr inputs }
                }
                if {$inputs == 1 && [llength $outputs] == 1} {
                    lappend next [lindex $outputs 0]
                }
            }
        }
        set frontier $next
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set chained 0
for {set k 0} {$k < [dict get $targets scan_chains]} {incr k} {
    set in [$block findBTerm "[dict get $targets scan_in]\[$k\]"]
    set out_name "[dict get $targets scan_out]\[$k\]"
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        finding "chain $k: no net on [dict get $targets scan_in]\[$k\]"
        continue
    }
    set net [$in getNet]
    set length 0
    set ended ""
    for {set steps 0} {$steps < 100000} {incr steps} {
        set stage [next_stage $net [dict get $targets scan_out]]
        if {![llength $stage]} break
        if {[lindex $stage 0] eq "port"} {
            set ended [lindex $stage 1]
            break
        }
        incr length
        set net [[[lindex $stage 1] findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    incr chained $length
    if {$ended ne $out_name} {
        finding "chain $k: $length flops from scan_in\[$k\] reach [expr {$ended eq "" ? "no scan output" : $ended}]"
    } elseif {$length > [dict get $targets scan_chain_limit]} {
        finding "chain $k: $length flops, the limit is [dict get $targets scan_chain_limit] (specification [dict get $targets scan_chain_spec_limit])"
    } else {
        passed "chain $k: $length flops to $ended"
    }
}
if {$chained != $scan_flops} {
    finding "$chained flops in chains, [expr {$scan_flops - $chained}] of $scan_flops scan flops are in none"
} else {
    passed "all $scan_flops scan flops are in chains"
}

if {$findings} {
    puts "target_check: $findings findings"
    exit 1
}
puts "target_check: all targets met"
