# The elaborator copies every parameter of the black-boxed engine onto its instances, and the
# netlist reader of the later stages rejects them, so they are removed here.
foreach cell [tee -q -s result.string select -list t:field_engine] {
  set dump [tee -q -s result.string dump $cell]
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name $cell
  }
}
