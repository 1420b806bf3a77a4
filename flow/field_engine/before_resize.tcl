source $::env(COMMON_FLOW)/padding.tcl
source $::env(ENGINE_FLOW)/electrical.tcl

# TEST MODE PORT
# buffer_ports passes over inputs under case analysis, so test_mode gets its buffer here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm test_mode] getFirstPinLocation] found x y
if {!$found} {
    error "before_resize: test_mode has no placed pin"
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets test_mode] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name test_mode_input

# SLEW, FANOUT AND WIRE LENGTH
# Long nets are cut here, on the placement, so that the routed block needs no slew repair.
estimate_parasitics -placement
engine_repair_design
