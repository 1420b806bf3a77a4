# CHANNEL REGIONS
# Global placement has put each word's logic in its channel, and legalization keeps it near.
# The regions go now, because the repair and clock buffers that come later join no group, and
# detailed placement would have to carry any that land in a channel out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# SCAN CHAINS AND SPARES
source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spares.tcl
estimate_parasitics -placement

# CONSTRAINTS
source $::env(COMMON_FLOW)/constraint_check.tcl
check_constraints global_place
