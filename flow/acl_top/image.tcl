# Placement density, macros and pins. Single cells are too small to draw at this scale.
read_db $::env(IMAGE_ODB)
set options {}
foreach setting {
  {Layers/* false}
  {Nets/* false}
  {Instances/* true}
  {{Heat Maps/Placement Density} true}
  {Instances/Physical/* false}
  {Misc/Instances/Names false}
  {{Misc/Scale bar} true}
} {
  lappend options -display_option $setting
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
