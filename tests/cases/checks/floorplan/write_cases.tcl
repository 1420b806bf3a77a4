set here [file dirname [file normalize [info script]]]
set out $::env(CASES_OUT)
set lef [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7/lef]
file mkdir $out

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc put {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_lef $lef/$sram.lef
}
read_lef $here/field_engine.lef

# ENGINES
# The same netlist, sized to the target and well beyond it. OpenROAD links one design in a
# session, so each level (CASES_LEVEL) takes a session of its own.
if {$::env(CASES_LEVEL) eq "engine"} {
    read_verilog $here/field_engine.v
    link_design field_engine
    write_db $out/engine_synth.odb
    foreach {name utilization} {engine 52 engine_crowded 70} {
        initialize_floorplan -utilization $utilization -aspect_ratio 0.56 -core_space 0 -site asap7sc7p5t
        put u_bank0 0.0 0.0 R180
        put u_bank1 20.0 0.0 MX
        put u_leaf 40.0 0.0 R180
        write_db $out/$name.odb
    }
    exit
}

# TOPS
# Engines in the corners, the protocol-vector SRAMs at the column's west side and the action
# SRAMs at its east side, as the top's macro script places them.
read_verilog $here/acl_top.v
link_design acl_top
proc top {name channel width_factor column_offset} {
    global out
    set engine_width 230.04
    set engine_height 128.52
    set height [expr {2 * $engine_height + $channel}]
    set width [expr {$width_factor * $height}]
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
    put u_src_addr 0.0 [expr {$height - $engine_height}] R0
    put u_dst_addr [expr {$width - $engine_width}] [expr {$height - $engine_height}] MY
    put u_src_port 0.0 0.0 MX
    put u_dst_port [expr {$width - $engine_width}] 0.0 R180
    set column_x0 [expr {$engine_width + 12.0 + $column_offset}]
    set column_x1 [expr {$width - $engine_width - 12.0}]
    set middle [expr {$height / 2}]
    put u_vector_0 $column_x0 [expr {$middle + 60.0}] MY
    put u_vector_1 $column_x0 [expr {$middle - 60.0 - 46.8}] R180
    put u_action_0 [expr {$column_x1 - 16.72}] [expr {$middle + 6.0}] R0
    put u_action_1 [expr {$column_x1 - 16.72}] [expr {$middle - 6.0 - 42.0}] MX
    write_db $out/$name.odb
}
top top 11.88 2.0 0.0
top top_wide_channel 20.0 2.0 0.0
top top_column_gap 11.88 2.0 8.0
top top_outline 11.88 3.0 0.0
