# DESIGN LIMITS
# The engine's constraints set no transition or fanout limit, and the cells' own limits bind
# only their outputs, so sign-off's 320 ps at every input pin is set here. The rule words'
# zero forcing had one inverter on 133 AND gates (run E5b), which the fanout limit splits.
set_max_transition $::env(ENGINE_MAX_TRANSITION) [current_design]
set_max_fanout $::env(ENGINE_MAX_FANOUT) [current_design]

# SLEW REPAIR
# The flow holds test_mode at 0, and repair_design passes over a constant net, which left the
# test_mode port and the zero forcing behind it unrepaired (1.05 ns on the routed database
# of this flow's first run). The case analysis is lifted while the design is repaired.
proc engine_repair_design {} {
    unset_case_analysis [get_ports test_mode]
    log_cmd repair_design -max_wire_length $::env(ENGINE_MAX_WIRE_LENGTH) \
        -slew_margin $::env(ENGINE_SLEW_MARGIN) -verbose
    set_case_analysis 0 [get_ports test_mode]
}
