source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. Without it the SDC is read by the flow, which times the
# functional clock with scan_en left free, so that the shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "field_engine.sdc: unknown mode $mode"
}

# Every name must match, so that a renamed port or cell stops the read instead of leaving
# a constraint that applies to nothing.
proc matched {command patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [$command -quiet $pattern]
        if {![llength $objects]} {
            error "field_engine.sdc: $command finds nothing for $pattern"
        }
        lappend found {*}$objects
    }
    return $found
}

# CLOCK
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [matched get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: no shift, and the SRAMs run.
    set_case_analysis 0 [matched get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes SI, every clock gate is open and the SRAMs are held off.
    set_case_analysis 1 [matched get_ports {scan_en test_mode}]
} else {
    # The flow keeps test_mode at its functional value. It only gates the SRAM enables and
    # read data, which shift mode holds off, so no path through it is left out.
    set_case_analysis 0 [matched get_ports test_mode]

    # scan_en stays free so that the SI checks, which the scan flops make only while SE is
    # high, get hold repair. It only switches under the 100 MHz shift clock, so its own paths
    # get that period: ten cycles for setup, with the hold check kept at the launch edge.
    # Sign-off holds scan_en constant in both modes, so this exists only in the flow.
    set_multicycle_path -setup 10 -from [matched get_ports scan_en]
    set_multicycle_path -hold 9 -from [matched get_ports scan_en]
}

# OPERATING MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [matched get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [matched get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is a register on both sides of the boundary. Delays count from the mean
# clock arrival at the engine's registers, and the top times its side to the same split.
# In func the top keeps 600 ps ahead of an input and 450 ps behind an output. That
# leaves the engine 370 ps from an input pin to its register, which sits at the pin,
# and 520 ps from a vector register in the westmost SRAM channel to its pin, about
# 330 um of wire. In shift the top keeps 3000 ps each way (its own 2000 ps port
# budget and the wire across the top), out of 10000.
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set input_budget 3000
    set output_budget 3000
} else {
    set input_budget 600
    set output_budget 450
}

# Lookup
set lookup_inputs [matched get_ports {key_valid key_value[*] mask[*]}]
set lookup_outputs [matched get_ports {summary_valid summary[*] vector[*]}]
set_input_delay {*}$outside -max $input_budget $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max $output_budget $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# Configuration
set cfg_inputs [matched get_ports {cfg_token cfg_write cfg_table[*] cfg_row[*] cfg_word[*] cfg_sub[*] cfg_stage cfg_wdata[*]}]
set cfg_outputs [matched get_ports {cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max $input_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $output_budget $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Reset
set_input_delay {*}$outside -max $input_budget [matched get_ports rst_n]
set_input_delay {*}$outside -min 0 [matched get_ports rst_n]

# Scan
set scan_inputs [matched get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [matched get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [matched get_ports {scan_out[*]}]
