# LIBRARIES
# One corner a session: with several corners loaded, every view takes the slow clock-to-output.
set platform /opt/orfs/flow/platforms/asap7
set kit [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
foreach vt {L R SL} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit}_nldm_*.lib*]] {
        if {![regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $file]} continue
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# The flow prices the tree's wires on M5, where it runs. With the platform's clock value the
# views taken after the tree gave an insertion delay about 150 ps above the routed engine's.
set_wire_rc -clock -layer M5

# The constraints as the flow read them after the tree, scan_en left free so that the view
# holds the shift paths as well as the functional ones.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts a port's driving cell into its arcs (about 25 ps on the clock),
# so every input is driven ideally here and the top's own drivers time the pins.
set_drive 0 [all_inputs]
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name field_engine_$::env(VIEW_CORNER) -cell_name field_engine \
    $::env(VIEW_DIR)/field_engine_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/field_engine.lef
}
