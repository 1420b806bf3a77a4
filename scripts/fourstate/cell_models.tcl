yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(CELL_MODELS)
set flavours {R RVT L LVT SL SLVT SRAM SRAM}

# LOGIC AND REGISTERS
# The clock gates have a state table that read_liberty can't turn into logic, so they are
# skipped here and written below from the behavioural model. The registers with asynchronous
# set and reset are replaced the same way, because their Liberty model loads D when either
# pin is unknown.
foreach {suffix flavour} $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "cell_models: expected one $group $flavour typical Liberty file, found [llength $files]"
        }
        read_liberty -ignore_miss_func [lindex $files 0]
    }
}
delete DFFASRHQNx1_ASAP7_75t_*
write_verilog -noattr $output

# CLOCK GATES AND PHYSICAL CELLS
set model_file [file join [file dirname [info script]] ICGx2_ASAP7_75t_R.v]
set handle [open $model_file]
set icg_model [read $handle]
close $handle
set model_file [file join [file dirname [info script]] DFFASRHQNx1_ASAP7_75t_R.v]
set handle [open $model_file]
set set_reset_model [read $handle]
close $handle

set models [open $output a]
set gates 0
set set_reset 0
set physical 0
foreach {suffix flavour} $flavours {
    set handle [open $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef]
    set lef [read $handle]
    close $handle
    foreach {- name class} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+([A-Z ]+?)\s*;} $lef] {
        if {[string match ICG* $name]} {
            puts $models [string map [list ICGx2_ASAP7_75t_R $name] $icg_model]
            incr gates
        } elseif {[string match DFFASRHQN* $name]} {
            puts $models [string map [list DFFASRHQNx1_ASAP7_75t_R $name] $set_reset_model]
            incr set_reset
        } elseif {$class in {"CORE SPACER" "CORE WELLTAP"}} {
            puts $models "module $name;\nendmodule\n"
            incr physical
        }
    }
}
close $models

if {!$gates || !$set_reset || !$physical} {
    error "cell_models: no clock gate, set-reset register or physical cell found in the kit's LEF"
}
puts "cell_models: $output with $gates clock gates, $set_reset set-reset registers and $physical physical cells"
