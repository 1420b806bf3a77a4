# Engine input pins whose load in the engine's views is over ACL_TOP_ENGINE_PIN_LOAD fF (its scan
# inputs and test_mode, which run to its registers over long wires of its own), as iterms.
proc heavy_engine_inputs {} {
  set pin_load {}
  foreach lib_pin [get_lib_pins */field_engine/*] {
    set name [get_property $lib_pin name]
    set load [get_property $lib_pin capacitance]
    if {![dict exists $pin_load $name] || $load > [dict get $pin_load $name]} {
      dict set pin_load $name $load
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "field_engine"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin eq "clk"} continue
      if {[dict get $pin_load $pin] > $::env(ACL_TOP_ENGINE_PIN_LOAD)} {
        lappend found $iterm
      }
    }
  }
  return $found
}
