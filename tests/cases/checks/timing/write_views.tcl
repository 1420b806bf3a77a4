source [file join [file dirname [info script]] .. .. .. .. scripts kit_libraries.tcl]

# ENGINE
read_kit_libraries $::env(VIEW_CORNER)
read_verilog $::env(VIEW_ENGINE)/layout/final.v
link_design field_engine
read_spef $::env(VIEW_ENGINE)/parasitics/[dict get {slow SS fast FF} $::env(VIEW_CORNER)].spef

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 600 [get_ports key_valid]
set_output_delay -clock clk 450 [get_ports summary_valid]

# TIMING VIEW
# The clock port is driven ideally, as the engine's flow does for its own views.
set_drive 0 [get_ports clk]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name field_engine_$::env(VIEW_CORNER) -cell_name field_engine \
    $::env(VIEW_DIR)/field_engine_$::env(VIEW_CORNER).lib
