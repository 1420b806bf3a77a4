# SEQUENTIAL PADDING
# One free site right of every flip-flop, latch and clock gate, so that a later swap to the
# next drive strength (one site wider) fits in place. The placer keeps padding only for the
# session, so every stage that places cells sources this file again.
proc sequential_masters {} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell eq ""} continue
            foreach arcs [$cell timing_arc_sets] {
                if {[$arcs role] eq "setup"} {
                    lappend found [$master getName]
                    break
                }
            }
        }
    }
    return $found
}

set padded_masters [sequential_masters]
if {![llength $padded_masters]} {
    error "padding: no sequential master found"
}
set_placement_padding -masters $padded_masters -right 1
puts "padding: one site right of [llength $padded_masters] sequential masters"
