# LIBRARIES
set platform /opt/orfs/flow/platforms/asap7
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit}_nldm_*.lib*]] {
            if {[regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $file]} {
                read_liberty -corner $corner $file
            }
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# SLACK
puts "=== slack"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# LEVEL-2 STAGE
# Node select, seven compares and the encode into the level-3 SRAM address.
puts "=== level 2: to the level-3 SRAM address"
report_checks -path_delay max -corner slow -to [get_pins -quiet u_leaf_sram.u_macro/addr_in*] \
    -fields {slew cap fanout} -digits 1

# WORST PATHS
puts "=== worst setup paths, one for each endpoint"
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "=== worst hold paths"
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# CELLS
puts "=== cells"
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        dict incr counts macros
        continue
    }
    if {$type ne "CORE"} {
        dict incr counts physical
        continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
    if {[$master findMTerm SI] ne "NULL"} {
        dict incr counts scan_flops
    }
    if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
    }
}
dict for {key value} $counts {
    puts [format "%-12s %d" $key $value]
}
puts [format "SLVT share   %.1f%% of logic cells" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
