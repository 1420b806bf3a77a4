# ECO EDITS
# Netlist edits that the ECO stage makes on the routed database before its timing repair.
# Each procedure prints what it changed, and stops the stage where it cannot do its part.

proc eco_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late clock arrival at a pin in ps over the loaded corners (the slow one), or "" if none.
# The slack query brings the arrivals up to date after an edit or a change of case analysis.
proc eco_clock_arrival {pin} {
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Registers clocked by a clock tree, as instance name to CLK pin. Clock gates and the SRAMs
# are left out.
proc eco_registers {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[string match fakeram* [get_property $inst ref_name]]} continue
        set gate 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            dict set registers [get_full_name $inst] $pin
        }
    }
    return $registers
}

# Registers at the far end of a path from a data input, or at the start of a path to an
# output, in the functional mode (scan_en and test_mode held low).
proc eco_port_registers {registers} {
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode} && ![string match scan_in* [get_full_name $port]]} {
            lappend data_inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return $found
}

# PORT REGISTER SKEW
# Sign-off holds every port register within 50 ps of the port registers' mean arrival. The
# tree builder balances gated and free branches coarsely: the free port registers (stage
# tokens, intervals, configuration) came out up to 106 ps before the mean of all registers,
# the vector registers of rule word 0 up to 67 ps after it (run E3, slow corner). Early
# registers get a line of clock buffers at their clock pin until they are within `early` ps of
# the mean of all registers; a late one moves to the input net of its leaf buffer, one level
# up its branch, when it is more than `late` ps after it.
proc eco_balance_port_clocks {early late buffer} {
    set block [ord::get_db_block]
    set registers [eco_registers]
    # Only the test pins that the constraints leave free are held here, and only they are
    # released again: the flow's constraints hold test_mode themselves.
    set held {}
    foreach name {scan_en test_mode} {
        if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] eq "X"} {
            lappend held $name
        }
    }
    if {[llength $held]} {
        set_case_analysis 0 [get_ports $held]
    }
    set ports [eco_port_registers $registers]
    set times {}
    dict for {name pin} $registers {
        set time [eco_clock_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean [eco_mean $times]
    puts [format "eco: %d registers, mean arrival %.1f ps; %d port registers" \
        [llength $times] $mean [dict size $ports]]
    if {[dict size $ports] < 100} {
        error "eco: only [dict size $ports] port registers found"
    }
    set added 0
    set moved 0
    set index 0
    dict for {name pin} $ports {
        set time [eco_clock_arrival $pin]
        if {$time eq ""} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set count 0
        while {$time < $mean - $early && $count < 8} {
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_skew_${index} -net_name eco_skew_net_${index}
            incr index
            incr count
            incr added
            set time [eco_clock_arrival $pin]
        }
        if {$time > $mean + $late} {
            set iterm [$inst findITerm CLK]
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set parent [[[$driver getInst] findITerm A] getNet]
                $iterm disconnect
                $iterm connect $parent
                incr moved
                puts [format "eco: %s %.1f ps after the mean, moved to %s" $name \
                    [expr {$time - $mean}] [$parent getName]]
            }
        }
    }
    if {[llength $held]} {
        unset_case_analysis [get_ports $held]
    }
    puts "eco: $added clock buffers at early port registers, $moved late ones moved up a level"
}

# OUTPUT PORT BUFFERS
# The chains are stitched after the flow buffers the ports, so a chain's last flop can drive
# its scan_out port directly. Each output port whose driver is no buffer gets one beside the
# port.
proc eco_buffer_output_ports {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: output [$bterm getName] has no driver"
        }
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_port_$added
        puts "eco: buffer at output [$bterm getName]"
        incr added
    }
    puts "eco: $added output ports buffered"
}

# SLEW BY DRIVER SIZE
# repair_design here put repeaters on the long nets from the rule words to the vector
# outputs, and their new nets carry no parasitics in this session: it chose BUFx2 for 59 fF,
# and after the reroute setup failed by 300 ps. Each driver of a pin over the limit is sized
# up instead, one size at a time within its family and Vt, so that the extracted nets keep
# their parasitics. Inputs whose loads stay over the limit get a buffer at the port, unless
# no buffer is given.
proc eco_size_cell_up {inst} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $cell -> family size strong vt]} {
        return 0
    }
    set bigger {}
    foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_${vt}] {
        set name [get_name $lib_cell]
        if {[regexp "^${family}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> other other_strong] && $other > $size} {
            lappend bigger [list $other $name]
        }
    }
    if {![llength $bigger]} {
        return 0
    }
    set name [lindex [lsort -integer -index 0 $bigger] 0 1]
    replace_cell [get_full_name $inst] $name
    return 1
}

proc eco_slew_violators {limit} {
    set drivers {}
    set ports {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver ne ""} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        } else {
            dict set ports [get_full_name $net] 1
        }
    }
    return [list [dict keys $drivers] [dict keys $ports]]
}

proc eco_repair_slew {limit buffer} {
    set resized 0
    for {set round 0} {$round < 6} {incr round} {
        lassign [eco_slew_violators $limit] drivers ports
        set changed 0
        foreach name $drivers {
            incr changed [eco_size_cell_up [get_cells $name]]
        }
        incr resized $changed
        if {!$changed} break
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$buffer eq ""} {
        set ports {}
    }
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $buffer -net [get_nets $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_input_[string map {[ _ ] _} $name]
        puts "eco: buffer at input $name"
    }
    lassign [eco_slew_violators $limit] drivers ports
    puts "eco: $resized drivers sized up for slew; [llength $drivers] drivers and [llength $ports] ports still over $limit ps"
}


# CLOCK PIN SLEW
# Register clock pins over the limit at the slow corner get their driver sized up. Sign-off
# holds clock slew to 60 ps at TT, which is about 70 ps at SS on this tree. In run E6 the
# long-wire buffers on the rule words' read_done clock left 70.3 ps at TT (82.5 ps at SS),
# and the next register stood at 52.7 ps at SS.
proc eco_repair_clock_slew {limit} {
    set resized 0
    for {set round 0} {$round < 4} {incr round} {
        set drivers {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= $limit} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver ne ""} {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set changed 0
        foreach name [dict keys $drivers] {
            incr changed [eco_size_cell_up [get_cells $name]]
        }
        incr resized $changed
        if {!$changed} break
    }
    puts "eco: $resized clock drivers sized up for register clock pins over $limit ps"
}
