source [file join [file dirname [info script]] .. kit_libraries.tcl]

set corner $::env(CLOCK_CORNER)
set engines {u_src_addr u_dst_addr u_src_port u_dst_port}
set findings {}

proc finding {message} {
    global findings corner
    lappend findings $message
    puts "CLOCK_REPORT $corner FAIL: $message"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a pin in ps, midway between early and late, as the port budgets take it.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [$path arrival]
    }
    return [expr {[mean $times] * 1e12}]
}

# The engine's own insertion in ps, as the shortest and longest clock tree arcs of its view's
# clk pin.
proc view_insertion {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "$file gives no time unit"
    }
    set start [string first {pin("clk")} $text]
    set times {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $side]
        if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
            error "$file has no ${side}_clock_tree_path on clk"
        }
        lappend times [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
    }
    return $times
}

# DESIGN
read_kit_libraries $corner
read_liberty $::env(CLOCK_ENGINE_VIEW)
read_verilog $::env(CLOCK_TOP_OUT)/layout/final.v
link_design acl_top

sta::redirect_string_begin
read_spef $::env(CLOCK_TOP_OUT)/parasitics/[dict get {slow SS fast FF} $corner].spef
set spef_messages [string trim [sta::redirect_string_end]]
if {$spef_messages ne ""} {
    finding "read_spef: [lindex [split $spef_messages \n] 0]"
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# REGISTERS
# The engines and SRAMs have timing checks too, so OpenSTA counts them among the registers.
# They are left out, and so are clock gates, whose outputs are clocks and not data.
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "field_engine" || $cell in $kit_srams} continue
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {$gate || [llength $clocks] != 1 || $time eq ""} continue
    dict set registers [get_full_name [$pin instance]] [list [get_full_name [lindex $clocks 0]] $time]
}

# PORT REGISTERS
# The registers at the far end of every path from a data input, and at the start of every
# path to an output. Clock ports and ports held by case analysis carry no such path.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources && [sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
        lappend data_inputs $port
    }
}
set ends [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_registers {}
foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name [dict get $registers $name]
    }
}

# SKEW AT THE PORT REGISTERS
# Each port register must lie within 5% of its clock's period, or 30 ps, of the mean arrival
# at all the clock's registers, whichever is larger.
set means {}
set windows {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set all {}
    set ports {}
    dict for {register entry} $registers {
        lassign $entry register_clock time
        if {$register_clock ne $name} continue
        lappend all $time
        if {[dict exists $port_registers $register]} {
            lappend ports [list $time $register]
        }
    }
    if {![llength $ports]} {
        finding "$name reaches no port register"
        continue
    }
    set window [expr {max(0.05 * [get_property $clock period], 30.0)}]
    set average [mean $all]
    dict set means $name $average
    dict set windows $name $window
    set ports [lsort -real -index 0 $ports]
    lassign [lindex $ports 0] earliest earliest_name
    lassign [lindex $ports end] latest latest_name
    set worst [expr {max($average - $earliest, $latest - $average)}]
    puts [format "CLOCK_REPORT %s %s registers %d mean %.1f, port registers %d from %.1f to %.1f, skew %.1f, %.1f off the mean (window %.1f)" \
        $corner $name [llength $all] $average [llength $ports] $earliest $latest [expr {$latest - $earliest}] $worst $window]
    if {$worst > $window} {
        set far [expr {$latest - $average > $average - $earliest ? $latest_name : $earliest_name}]
        finding [format "%s port register %s is %.1f ps off the mean, the window is %.1f ps" $name $far $worst $window]
    }
}

# PORT REGISTER GROUPS
# Arrival of the registers behind each port bus against their clock's mean, for the tree's
# design. The window above judges them.
set groups [dict create]
foreach port $data_inputs {
    set group [regsub {\[[0-9]+\]$} [get_full_name $port] {}]
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict lappend groups $group [get_full_name [$pin instance]]
        }
    }
}
foreach port [all_outputs] {
    set group [regsub {\[[0-9]+\]$} [get_full_name $port] {}]
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict lappend groups $group [get_full_name [$pin instance]]
        }
    }
}
foreach group [lsort [dict keys $groups]] {
    set by_clock [dict create]
    foreach register [lsort -unique [dict get $groups $group]] {
        if {![dict exists $port_registers $register]} continue
        lassign [dict get $port_registers $register] clock time
        dict lappend by_clock $clock $time
    }
    dict for {clock times} $by_clock {
        set mean [dict get $means $clock]
        set times [lsort -real $times]
        puts [format "CLOCK_REPORT %s group %s %s registers %d from %+.1f to %+.1f, mean %+.1f against the %s mean" \
            $corner $group $clock [llength $times] [expr {[lindex $times 0] - $mean}] \
            [expr {[lindex $times end] - $mean}] [expr {[mean $times] - $mean}] $clock]
    }
}

# AXI CLOCK AGAINST THE PIPE CLOCK
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
    set offset [expr {[dict get $means axi_clk] - [dict get $means clk]}]
    puts [format "CLOCK_REPORT %s axi_clk mean %+.1f against clk (window %.1f)" $corner $offset [dict get $windows clk]]
    if {abs($offset) > [dict get $windows clk]} {
        finding [format "axi_clk arrives %+.1f ps against clk, the window is %.1f ps" $offset [dict get $windows clk]]
    }
}

# ENGINES
# An engine's registers are clocked at its pin's arrival plus the engine's own insertion, taken
# midway between the view's shortest and longest.
lassign [view_insertion $::env(CLOCK_ENGINE_VIEW)] shortest longest
set inside [expr {($shortest + $longest) / 2}]
foreach engine $engines {
    set pin [get_pins -quiet $engine/clk]
    set time [expr {[llength $pin] ? [arrival $pin] : ""}]
    if {$time eq "" || ![dict exists $means clk]} {
        finding "no clock arrival at $engine/clk"
        continue
    }
    set offset [expr {$time + $inside - [dict get $means clk]}]
    puts [format "CLOCK_REPORT %s %s pin %.1f, own insertion %.1f to %.1f, registers %+.1f against the clk mean (window %.1f)" \
        $corner $engine $time $shortest $longest $offset [dict get $windows clk]]
    if {abs($offset) > [dict get $windows clk]} {
        finding [format "%s registers are clocked %+.1f ps against the clk mean, the window is %.1f ps" $engine $offset [dict get $windows clk]]
    }
}

if {[llength $findings]} {
    puts "CLOCK_REPORT $corner FAIL: findings [llength $findings]"
} else {
    puts "CLOCK_REPORT $corner PASS"
}
