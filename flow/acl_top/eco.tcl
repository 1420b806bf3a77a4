source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ACL_TOP_FLOW)/reports.tcl

set ::clock_tree_built 1
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]

# This session is not one of the flow's steps, which set the dont-use list each.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Sign-off times one corner a session and takes the register nearest that corner's mean as
# the ports' reference. With both corners loaded the reference is another register, which
# read input hold 16 ps better than sign-off on the engine (run E4c). Input hold is repaired
# here against 20 ps less delay.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {hdr_valid hdr_data[*] rst_n pkt_in[*]}]
set_input_delay {*}[at_mean_arrival axi_clk] -min -20 [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]

# PARASITICS
# Written and read back as SPEF, as sign-off reads them. On the first routed top the clock
# came out later than at global route, and the through-bus inputs missed hold by 50 ps.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
read_extraction 5_eco_before
report_corner_slack 5_eco_before

set block [ord::get_db_block]
# Guides of each net with the pins that it joins, as {pins guides}.
proc net_guides {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] ll] [[$guide getBox] ur] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set result [$net getName] [list [lsort $pins] $guides]
  }
  return $result
}
set guides_before [net_guides $block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# New nets carry no parasitics in this session, so repeaters from repair_design would be
# sized for no wire. Drivers of pins over the slew limit are sized up instead (as in the
# engine's ECO). The spares come after the flow's global connection, and are joined here too.
source $::env(ACL_TOP_ROOT)/flow/field_engine/eco_edits.tcl
global_route -start_incremental
global_connect
eco_repair_slew 320 BUFx12f_ASAP7_75t_R
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells are legalized. On the engine, cells that legalization moved put
# their nets on the incremental global route, which took long nets off M4 onto M2 and M3
# (run E4c), and setup failed by 360 ps.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Every signal net loses its wires and keeps its guides, and the router takes the whole top
# afresh. With only the 1,169 nets on 613 changed cells destroyed, the router's first pass
# reached 816,297 violations at 30% of the die (run T2, stopped).
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved"

set congestion $::env(REPORTS_DIR)/congestion_eco.rpt
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  puts "eco: global route left overflow, see $congestion"
}

# GUIDES KEPT
# A net that joins the same pins as before keeps its first guides, as long as they still
# cover its pins. The incremental route takes resized drivers' nets afresh, and on the engine put
# ten long nets from the rule words to the vector outputs on M2 and M3 at twice their length.
proc guides_cover {net guides} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach guide $guides {
      lassign $guide - - low high
      if {$x >= [lindex $low 0] && $x <= [lindex $high 0] && $y >= [lindex $low 1] && $y <= [lindex $high 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}
set kept 0
set rerouted 0
dict for {name now} [net_guides $block] {
  if {![dict exists $guides_before $name]} continue
  lassign [dict get $guides_before $name] pins guides
  if {[lsort [lindex $now 1]] eq [lsort $guides]} continue
  set net [$block findNet $name]
  if {[lindex $now 0] ne $pins || ![guides_cover $net $guides]} {
    incr rerouted
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer low high congested term jumper
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$low {*}$high] $congested]
    $new_guide setIsConnectedToTerm $term
    $new_guide setIsJumper $jumper
  }
  incr kept
}
puts "eco: $kept nets keep their first guides, $rerouted changed nets take new ones"

# DETAILED ROUTE
set markers $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $markers -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
if {[file exists $markers] && [file size $markers]} {
  error "eco: the router left DRC markers, see $markers"
}

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
read_extraction 5_eco_after
report_corner_slack 5_eco_after
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_hold.rpt
