# SPARE SUPPLIES
# global_connect passes over dont_touch cells, so the gate spares kept their supply pins on no
# net through every stage. They are joined here, and then every supply pin is checked.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            $iterm connect [$block findNet $pin]
            incr joined
        }
    }
    $inst setDoNotTouch 1
}
puts "spare_supplies: $joined supply pins joined"
global_connect

set open {}
foreach inst [$block getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/$pin
        }
    }
}
if {[llength $open]} {
    error "spare_supplies: [llength $open] supply pins on no net, first [lindex $open 0]"
}
