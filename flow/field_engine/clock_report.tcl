# LIBRARIES
# One corner a session, as sign-off reads it.
set platform /opt/orfs/flow/platforms/asap7
set kit [dict get {slow SS typical TT fast FF} $::env(REPORT_CORNER)]
foreach vt {L R SL} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit}_nldm_*.lib*]] {
        if {[regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $file]} {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(REPORT_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# REGISTER ARRIVALS
# Scan flops are all the registers apart from the spares, whose clock is tied low.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_property [$pin instance] liberty_cell] name]]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $arrivals]}]
puts [format "registers: %d, clock arrival mean %.1f ps, from %.1f to %.1f ps" [llength $arrivals] \
    $mean [lindex $arrivals 0] [lindex $arrivals end]]

# SRAM CLOCK PINS
foreach pin [get_pins -hierarchical *u_macro/clk] {
    set arrival [clock_arrival $pin]
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    puts [format "%-50s arrival %6.1f ps (%+6.1f on the mean), slew %5.1f ps" [get_full_name $pin] \
        $arrival [expr {$arrival - $mean}] $slew]
}

# TREE AND REPAIR
report_clock_skew -setup
report_clock_skew -hold
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach {prefix kind} {hold hold clkbuf clock clkload clock delaybuf clock sram_clock sram_clock} {
        if {[string match ${prefix}* $name] || [string match *_${prefix}* $name]} {
            dict incr counts $kind
            break
        }
    }
}
dict for {kind count} $counts {
    puts [format "%-12s %d cells" $kind $count]
}
