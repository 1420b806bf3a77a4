# The flow reads the functional constraints with scan_en and test_mode free, so that the scan
# paths get their hold repair.
source $::env(ACL_TOP_ROOT)/constraints/acl_top/func.sdc

# SLEW
# Sign-off holds every pin to 320 ps. The cells' own limits bind only their outputs, so the
# flow's repair is given the limit for every pin.
set_max_transition 320 [current_design]

# TEST PINS
# scan_en and test_mode are still for a whole shift cycle, ten clk cycles, before any capture.
# They get those ten cycles for setup and keep their hold check at the launch edge, so that no
# repair is spent on the 3,500 scan enable pins. The cycles are counted in clk periods
# (-start), because counted at an axi_clk register they would move its hold check 18 ns.
set_multicycle_path -setup -start 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -start 9 -from [get_ports {scan_en test_mode}]
