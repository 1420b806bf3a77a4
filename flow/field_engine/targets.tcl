# Floorplan and scan targets of the field engine, read by flow/common/target_check.tcl.
set targets {
    utilization_pct 52.0
    utilization_tolerance_pct 0.5
    top_layer M5
    pin_layer M4
    pin_edge east
    ordered_bus vector
    halo_x_um 1.0
    halo_y_um 1.08
    macro_edge north
    scan_chains 8
    scan_chain_limit 450
    scan_chain_spec_limit 500
    scan_in scan_in
    scan_out scan_out
}

# Orientation of each macro in the north copy, by master and instance name.
set macro_orientations {
    fakeram_256x128 {*u_bank0.u_macro} R180
    fakeram_256x128 {*u_bank1.u_macro} MX
    fakeram7_64x256 {*u_leaf_sram.u_macro} R180
}

# Flow settings that the targets fix, as config.mk gives them.
set settings {
    MAX_ROUTING_LAYER M5
    ENGINE_UTILIZATION 52
    SCAN_CHAINS 8
    SCAN_CHAIN_LIMIT 450
}
