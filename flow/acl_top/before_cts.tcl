source $::env(COMMON_FLOW)/padding.tcl

# The platform prices clock wire at 51 ohm/um. The tree runs on M4 and up, and the M5 value
# (19 ohm/um) is nearer what it gets.
set_wire_rc -clock -layer M5

# The port nets are held through placement (before_global_place.tcl), the clock nets too.
# The tree builder and the macro drivers must change them.
foreach port {clk axi_clk} {
  [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 0
}

# MACRO CLOCK PINS
# The tree builder would put the engines and the SRAMs on a macro tree of their own, clocked
# well apart from the registers that talk to them. Their clock pins are taken off the net
# here and get drivers of their own on the register tree once it is built (after_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$ports ne "clk"} {
      error "before_cts: [$inst getName]/[$mterm getName] is on [$net getName], not on the clk port"
    }
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "before_cts: [llength $::macro_clock_pins] macro clock pins held off the tree"

# LEGALIZATION REACH
# The tree builder put a branch buffer of clk's register tree at the die's south edge over the
# south-east engine (T5g), and the flow's legalization right after it, which looks 500 sites
# and 100 rows around a cell, found no free site and stopped (DPL-0036). Every legalization of
# this session may look 110 um across and 140 um up and down, which reaches the column or the
# middle channel from anywhere over an engine. The leaf balance after the tree
# (after_cts.tcl) sees the buffer where it lands.
if {[info commands ::acl_top_legalize] eq ""} {
  rename ::detailed_placement ::acl_top_legalize
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [concat [list -max_displacement {110 140}] $args]
    }
    ::acl_top_legalize {*}$args
  }
}
