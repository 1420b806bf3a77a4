source [file join [file dirname [info script]] .. kit_libraries.tcl]

set corner $::env(FLAT_CORNER)
set engines {u_src_addr u_dst_addr u_src_port u_dst_port}
set findings {}

proc finding {message} {
    global findings corner
    lappend findings $message
    puts "FLAT_TIMING $corner FAIL: $message"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# DESIGN
read_kit_libraries $corner
read_verilog $::env(FLAT_TOP_OUT)/layout/final.v
read_verilog $::env(FLAT_ENGINE_OUT)/layout/final.v
link_design acl_top
foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        finding "$engine is not an instance of the engine's netlist"
    }
}

# PARASITICS
# Every SPEF line that names a net or pin missing from the netlist is counted as unread. The top
# is read first, because a boundary net of the top read after the engines replaces the engine's
# half of that net where it should join it, which leaves the loads on that side unannotated.
sta::redirect_string_begin
set spef [dict get {slow SS fast FF} $corner]
read_spef $::env(FLAT_TOP_OUT)/parasitics/$spef.spef
foreach engine $engines {
    read_spef -path $engine $::env(FLAT_ENGINE_OUT)/parasitics/$spef.spef
}
set spef_messages [sta::redirect_string_end]
set unread [regexp -all -line {\.spef line \d+, (net|pin) .* not found\.$} $spef_messages]
foreach line [split [string trim $spef_messages] \n] {
    if {$line ne "" && ![regexp {\.spef line \d+, (net|pin) .* not found\.$} $line]} {
        finding "read_spef: $line"
    }
}
if {$unread > $::env(FLAT_SPEF_LIMIT)} {
    finding "$unread SPEF nets or pins not found in the netlists, the bound is $::env(FLAT_SPEF_LIMIT)"
}

# ANNOTATION
# Returns the drivers that report_parasitic_annotation lists, by kind (unannotated, partially
# unannotated), or an empty dict when its report cannot be read. A partly annotated driver is
# followed by its unannotated loads, indented further.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set drivers [dict create]
    set counts [dict create]
    foreach line [split [string trimright $report] \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set drivers $kind {}
            dict set counts $kind $count
        } elseif {[info exists kind] && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend drivers $kind $name
        } elseif {[info exists kind] && $kind ne "unannotated" && [regexp {^  \S+$} $line]} {
            continue
        } else {
            finding "report_parasitic_annotation: unparsed line '$line'"
            return {}
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $counts $kind] || [llength [dict get $drivers $kind]] != [dict get $counts $kind]} {
            finding "report_parasitic_annotation gave no list of $kind drivers"
            return {}
        }
    }
    return $drivers
}

proc has_load {net} {
    set pins [$net connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set loaded 1
        }
    }
    $pins finish
    return $loaded
}

proc first_names {names} {
    return [join [lrange $names 0 4] {, }]
}

# Extraction writes no net for a driver without wire: an output left open (the tree's dummy
# loads, spare cells) or a net that reaches no load (unused inputs, clock buffers left without
# sinks). Such a driver gets a pi model of zero, so that every driver still unannotated has loads.
set open 0
set unloaded 0
set drivers [unannotated_drivers]
if {[dict size $drivers]} {
    foreach name [dict get $drivers unannotated] {
        if {[catch {sta::get_port_pin_error driver $name} pin]} {
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} {
            set net [[$pin term] net]
        }
        if {$net eq "NULL"} {
            incr open
        } elseif {![has_load $net]} {
            incr unloaded
        } else {
            continue
        }
        sta::set_pi_model $name 0 0 0
    }
    set drivers [unannotated_drivers]
}
if {[dict size $drivers]} {
    set unannotated [dict get $drivers unannotated]
    set partial [dict get $drivers {partially unannotated}]
    puts "FLAT_TIMING $corner spef unread $unread unannotated [llength $unannotated] partial [llength $partial]\
        without wire [expr {$open + $unloaded}] (open $open, no load $unloaded)"
    if {[llength $unannotated]} {
        finding "unannotated drivers: [llength $unannotated] ([first_names $unannotated])"
    }
    if {[llength $partial]} {
        finding "partly annotated drivers: [llength $partial] ([first_names $partial])"
    }
}

# CONSTRAINTS
# The top's functional mode as sign-off reads it, after the tree. The top's constraints give
# the typical-only derate to the two SRAMs of the top, so the engine's rule SRAMs get it here.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained_report -> unconstrained
puts "FLAT_TIMING $corner unconstrained $unconstrained"
if {$unconstrained > 0} {
    set names [lrange [regexp -all -inline -line {^  \S+$} $unconstrained_report] 0 4]
    finding "$unconstrained unconstrained endpoints ([join [lmap name $names {string trim $name}] {, }])"
}

# PATH CLASSES
# Inside an engine: both ends in one engine. Across the boundary: through any engine pin. The
# top's own: both ends in the top. Every engine port is a register on both sides, so no path
# leaves an engine and comes back, and no path of the top passes through an engine.
set top_cells {}
foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $engines} {
        lappend top_cells $cell
    }
}
set classes [dict create \
    across [list -through [get_pins -of_objects [get_cells $engines]]] \
    top [list -from [concat [all_inputs] $top_cells] -to [concat [all_outputs] $top_cells]]]
foreach engine $engines {
    dict set classes $engine [list -from [get_cells $engine/*] -to [get_cells $engine/*]]
}

# SLACK BY CLASS
# Each class is searched once for its worst path, and again for its total only when it fails,
# because a filtered search of the whole design takes a while.
set report $::env(FLAT_REPORT)
file delete $report
proc report_title {title} {
    set handle [open $::env(FLAT_REPORT) a]
    puts $handle "\n[string toupper $title]"
    close $handle
}
foreach {check type} {setup max hold min} {
    report_title "$check, worst paths"
    report_checks -path_delay $type -group_path_count 5 -format full_clock_expanded >> $report
    set engine_worst ""
    set engine_tns 0.0
    set engine_failing 0
    dict for {class filter} $classes {
        # A path end lives only until the next search, so its figures are taken at once.
        set worst ""
        foreach path_end [find_timing_paths -path_delay $type {*}$filter -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$path_end slack] < [lindex $worst 0]} {
                set worst [list [$path_end slack] [get_full_name [[[$path_end path] start_path] pin]] \
                    [get_full_name [$path_end pin]]]
            }
        }
        if {$worst eq ""} {
            finding "$check: no path in class $class"
            continue
        }
        lassign $worst slack start end
        set tns 0.0
        set failing 0
        if {$slack < 0} {
            foreach path_end [find_timing_paths -path_delay $type {*}$filter -slack_max 0 \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                set tns [expr {$tns + [$path_end slack]}]
                incr failing
            }
            report_title "$check, worst paths of class $class"
            report_checks -path_delay $type {*}$filter -group_path_count 5 -format full_clock_expanded >> $report
        }
        if {$class in $engines} {
            set engine_tns [expr {$engine_tns + $tns}]
            incr engine_failing $failing
            if {$engine_worst eq "" || $slack < [lindex $engine_worst 0]} {
                set engine_worst [list $slack $start $end]
            }
        } else {
            puts "FLAT_TIMING $corner $check $class worst [ps $slack] tns [ps $tns] failing $failing from $start to $end"
            if {$slack < 0} {
                finding "$check slack [ps $slack] ps in class $class, $start to $end"
            }
        }
    }
    if {$engine_worst ne ""} {
        lassign $engine_worst slack start end
        puts "FLAT_TIMING $corner $check engines worst [ps $slack] tns [ps $engine_tns] failing $engine_failing from $start to $end"
        if {$slack < 0} {
            finding "$check slack [ps $slack] ps inside an engine, $start to $end"
        }
    }
}

if {[llength $findings]} {
    puts "FLAT_TIMING $corner FAIL: findings [llength $findings]"
} else {
    puts "FLAT_TIMING $corner PASS"
}
