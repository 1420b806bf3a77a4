source $::env(COMMON_FLOW)/padding.tcl

# The platform prices clock wire at 51 ohm/um. The tree runs on M4 and M5, and the M5 value
# (19 ohm/um) gave the builder a tree about 90 ps shorter.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# the registers that talk to them. Their clock pins are taken off the net here and get
# drivers of their own on the register tree once the tree is built (after_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            if {[$iterm getNet] ne "NULL"} {
                lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
}
puts "before_cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
