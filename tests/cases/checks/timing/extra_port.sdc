# A budget for a port that the netlist does not have.
set_input_delay -clock clk -max 400 [get_ports hdr_tag]
