# PLACEMENT REGIONS
# Regions and their groups go once global placement has used them. Repair and clock buffers
# join no group, and the detailed placer crashed on kept regions with cell padding (signal 11
# in checkPadding) and failed without padding (DPL-0017), so legalization runs without them
# and moves the grouped cells only locally.
proc remove_regions {} {
    set block [ord::get_db_block]
    set removed 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
            incr removed
        }
    }
    puts "regions: $removed regions removed"
}
