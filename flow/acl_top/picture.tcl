# Cells are drawn only where they span a few pixels, so the picture is taken at 0.1 um a
# pixel and scaled down afterwards.
read_db $::env(IMAGE_ODB)

set options {}
foreach setting {
    {Nets/* false}
    {Layers/* false}
    {Instances/StdCells/* true}
    {Instances/Physical/* false}
    {Misc/Instances/Names false}
} {
    lappend options -display_option $setting
}
save_image -resolution 0.1 {*}$options $::env(IMAGE_PNG)
