# LEGALITY
# check_placement stops the stage with DPL-0033 on any violation.
check_placement -verbose

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
source $::env(COMMON_FLOW)/constraint_check.tcl
check_constraints detail_place
