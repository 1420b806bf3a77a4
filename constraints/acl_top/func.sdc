# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk comes from the same source as clk at half the rate, so the two are timed together.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set pipe [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# HEADER AND RESET
set_input_delay {*}$pipe -max 400 [get_ports {hdr_valid hdr_data[*] rst_n}]
set_input_delay {*}$pipe -min 0 [get_ports {hdr_valid hdr_data[*] rst_n}]
set_output_delay {*}$pipe -max 400 [get_ports hdr_ready]
set_output_delay {*}$pipe -min 0 [get_ports hdr_ready]

# THROUGH-BUS
set_input_delay {*}$pipe -max 450 [get_ports {pkt_in[*]}]
set_input_delay {*}$pipe -min 0 [get_ports {pkt_in[*]}]
set_output_delay {*}$pipe -max 450 [get_ports {pkt_out[*]}]
set_output_delay {*}$pipe -min 0 [get_ports {pkt_out[*]}]

# RESULT
set_output_delay {*}$pipe -max 500 [get_ports {res_*}]
set_output_delay {*}$pipe -min 0 [get_ports {res_*}]

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TEST
# Sign-off holds scan_en and test_mode low in this mode with func_test_off.sdc.
set_input_delay {*}$pipe -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$pipe -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$pipe -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$pipe -min 0 [get_ports {scan_out[*]}]

# With scan_en low no engine register takes its scan input. The engines' views still carry
# setup arcs on those pins, because they are written with scan_en free, and a scan input
# crosses up to 250 um of the top after its 500 ps budget while the engine keeps 600 ps of the
# period outside its pin. Their setup at the pipe clock is left out in this mode. Hold is kept,
# and the shift mode times the same paths at 100 MHz. make false-path-proof checks that wiring
# on the final netlists.
set_false_path -setup -through [get_pins {u_src_addr/scan_in[*] u_dst_addr/scan_in[*] u_src_port/scan_in[*] u_dst_port/scan_in[*]}]
