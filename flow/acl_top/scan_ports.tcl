# SCAN PORTS
# Every bit of scan_in must reach the start of one chain, the SI pin of a top scan flop or an
# engine's scan_in pin, and every bit of scan_out must come from the end of one, a scan flop's
# QN or an engine's scan_out pin, through buffers and inverters only. Every engine scan pin
# must be reached by exactly one port bit. Stops the stage on any miss.
proc passes_signal {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Chain starts after a net, through buffers and inverters.
proc chain_starts {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getName] eq "field_engine" && [string match {scan_in*} $pin]} {
        lappend found "[$inst getName]/$pin"
      } elseif {$pin eq "SI"} {
        lappend found "[$inst getName]/SI"
      } elseif {[passes_signal $inst] && [[signal_pin $inst 1] getNet] ne "NULL"} {
        lappend frontier [[signal_pin $inst 1] getNet]
      }
    }
  }
  return $found
}

# The chain end that drives a net, through buffers and inverters, or "".
proc chain_end {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] getName] eq "field_engine"} {
      return [expr {[string match {scan_out*} $pin] ? "[$inst getName]/$pin" : ""}]
    }
    if {$pin eq "QN" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      return "[$inst getName]/QN"
    }
    if {![passes_signal $inst] || [[signal_pin $inst 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[signal_pin $inst 0] getNet]
  }
  return ""
}

proc check_scan_ports {stage} {
  set block [ord::get_db_block]
  set misses {}
  set starts {}
  set ends {}
  set bits 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(scan_in|scan_out)\[([0-9]+)\]$} $name -> port bit]} continue
    incr bits
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend misses "$name has no net"
      continue
    }
    if {$port eq "scan_in"} {
      set found [chain_starts $net]
      if {[llength $found] != 1} {
        lappend misses "$name reaches [llength $found] chain starts ([lrange $found 0 3])"
      }
      foreach start $found { dict lappend starts $start $name }
    } else {
      set found [chain_end $net]
      if {$found eq ""} {
        lappend misses "$name is driven by no chain end"
      } else {
        dict lappend ends $found $name
      }
    }
  }

  # Each engine scan pin once.
  set engine_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "field_engine"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set key "[$inst getName]/$pin"
      if {[string match {scan_in*} $pin]} {
        incr engine_pins
        set count [expr {[dict exists $starts $key] ? [llength [dict get $starts $key]] : 0}]
        if {$count != 1} { lappend misses "$key is reached from $count scan_in bits" }
      } elseif {[string match {scan_out*} $pin]} {
        incr engine_pins
        set count [expr {[dict exists $ends $key] ? [llength [dict get $ends $key]] : 0}]
        if {$count != 1} { lappend misses "$key reaches $count scan_out bits" }
      }
    }
  }

  if {!$bits || !$engine_pins} {
    lappend misses "$bits scan port bits and $engine_pins engine scan pins found"
  }
  if {[llength $misses]} {
    error "$stage: [llength $misses] scan port misses: [join [lrange $misses 0 9] {; }]"
  }
  puts "$stage: all $bits scan port bits reach a chain, and all $engine_pins engine scan pins a port"
}
