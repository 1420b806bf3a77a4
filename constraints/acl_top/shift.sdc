# CLOCKS
# Both clock ports carry the one shift clock, so no chain needs a lockup latch.
create_clock -name clk -period 10000 [get_ports {clk axi_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN SHIFT
# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every SRAM disabled and its outputs at zero during scan test.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram Liberty is typical only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# EVERY PORT
set_input_delay {*}$shift -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
