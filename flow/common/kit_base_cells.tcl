# The base's cells as eco_cells gives them ({name {master x y}}), read from the COMPONENTS
# section of its final DEF, for a session that holds only the ECO's database. A component line
# that does not read stops the session.
proc kit_base_cells {def} {
    set input [open $def]
    set cells {}
    set inside 0
    set expected -1
    while {[gets $input line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS (\d+) ;} $line -> expected]} {
                set inside 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
            dict set cells $name [list $master $x $y]
        } elseif {[regexp {^\s*-\s} $line]} {
            close $input
            error "kit: unread component in $def: $line"
        }
    }
    close $input
    if {[dict size $cells] != $expected} {
        error "kit: $def lists $expected components, [dict size $cells] read"
    }
    return $cells
}
