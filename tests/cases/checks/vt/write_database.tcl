set lef [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7/lef]

read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef/fakeram_256x64.lef

read_verilog $::env(CASES_NETLIST)
link_design $::env(CASES_TOP)
write_db $::env(CASES_ODB)
