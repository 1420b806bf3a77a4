source $::env(ACL_TOP_FLOW)/geometry.tcl

# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP MESH AND COLUMN
# Rails on M1 and M2, M5 straps in the column and channels, and the M8 and M9 mesh over the whole die.
set mesh_spacing [expr {$::acl_top_mesh_pitch / 2.0 - $::acl_top_mesh_width}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $::acl_top_mesh_width -spacing $mesh_spacing \
  -pitch $::acl_top_mesh_pitch -offset $::acl_top_mesh_offset
add_pdn_stripe -grid top -layer M9 -width $::acl_top_mesh_width -spacing $mesh_spacing \
  -pitch $::acl_top_mesh_pitch -offset $::acl_top_mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays between M6 and M7 and between M8 and M9 break the spacing rules. The
# M5-to-M8 stacks are cut to acl_top_stack_rows rows (geometry.tcl).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $::acl_top_cut_pitch \
  -max_rows $::acl_top_stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# The engine's supply pins are its M5 straps, reached from the M8 mesh through via stacks.
define_pdn_grid -name engines -macro -cells field_engine -voltage_domains CORE
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch $::acl_top_cut_pitch \
  -max_rows $::acl_top_stack_rows

# SRAMS
# The fakeram supply pins are M4 rails under the column's M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram_256x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
