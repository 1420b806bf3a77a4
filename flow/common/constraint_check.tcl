# Fails on anything that check_setup reports: an unconstrained endpoint, a port without a
# delay, an unclocked register, a loop. The spare cells (named spare_*) are left out, because
# their inputs, the clock included, are tied low on purpose.
proc check_constraints {stage} {
    sta::redirect_string_begin
    set clean [check_setup -verbose]
    set text [sta::redirect_string_end]
    if {$clean} {
        puts "$stage: check_setup is clean"
        return
    }

    # Each warning line is followed by its objects, one to an indented line.
    set headings {}
    set objects {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)} $line -> object]} {
            dict lappend objects [lindex $headings end] $object
        } elseif {[string trim $line] ne ""} {
            lappend headings [string trim $line]
        }
    }

    set findings {}
    foreach heading $headings {
        if {![dict exists $objects $heading]} {
            lappend findings $heading
            continue
        }
        set others [lsearch -all -inline -not [dict get $objects $heading] spare_*]
        if {[llength $others]} {
            lappend findings "$heading [lrange $others 0 9]"
        }
    }
    if {[llength $findings]} {
        error "$stage: check_setup reports [join $findings {; }]"
    }
    puts "$stage: check_setup is clean apart from the spare cells"
}
