# HAND-OFF VIEWS
# One session writes either the constraints of one mode (HANDOFF_MODE) or the timing view and
# abstract of one corner (HANDOFF_CORNER) of a final database. With several corners loaded,
# every view would take the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "typical"}]
set kit [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(HANDOFF_VTS) {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit}_nldm_*.lib*]] {
        if {![regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $file]} continue
        read_liberty $file
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [string map [list %corner% $corner] $lib]
}
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
set name $::env(HANDOFF_NAME)
if {[info exists ::env(HANDOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    foreach sdc $::env(HANDOFF_SDC) {
        source $sdc
    }
    write_sdc -no_timestamp $::env(HANDOFF_OUT)/${name}_$::env(HANDOFF_MODE).sdc
    exit
}

# TIMING VIEW
# As the engine's own views (flow/field_engine/abstract.tcl): the functional constraints,
# clocks propagated, inputs driven ideally and the final extraction.
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(HANDOFF_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_OUT)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/$name.lef
}
