source $::env(ACL_TOP_FLOW)/eco_setup.tcl

# This session is not one of the flow's steps, which set the dont-use list each.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Sign-off times one corner a session and takes the register nearest that corner's mean as
# the ports' reference. With both corners loaded the reference is another register, which
# read input hold 16 ps better than sign-off on the engine (run E4c). Input hold is repaired
# here against 20 ps less delay. The scan inputs are among them, since T11's sign-off missed
# hold by 15.8 ps at SS on scan_in[7] in shift mode.
proc eco_constraints {} {
  uplevel #0 {
    source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
    set_propagated_clock [all_clocks]
    set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {hdr_valid hdr_data[*] rst_n pkt_in[*] scan_in[*]}]
    set_input_delay {*}[at_mean_arrival axi_clk] -min -20 [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
  }
}
eco_constraints

source $::env(ACL_TOP_ROOT)/flow/common/eco_route.tcl

# PARASITICS
# From the extraction session before this one (eco_extract.tcl).
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_corner_slack 5_eco_before

# PLACEMENT AND GUIDES BEFORE REPAIR
set block [ord::get_db_block]
set before [eco_cells $block]
set guides_before [eco_net_guides $block]

# REPAIR
# New nets carry no parasitics in this session, so repeaters from repair_design would be
# sized for no wire. Drivers of pins over the slew limit are sized up instead (as in the
# engine's ECO). No input port gets a buffer here: in run T4, whose through-bus crossed the
# engines, that stopped repair (RSZ-3003 on pkt_in[108]). The spares come after the flow's
# global connection, and are joined here too.
source $::env(ACL_TOP_ROOT)/flow/field_engine/eco_edits.tcl
global_route -start_incremental
global_connect

# CHANNEL ENDS ON THE EXTRACTION
# Global route aims the ends ahead of their targets by an allowance for the extraction, which
# did not carry over from run T10 (ends +56 and +47 ps on the mean once extracted) to T11
# (+26 and -5 ps, so both ends came about 55 ps ahead of the mean at sign-off). Here each end
# that is still early gets buffers in front of its driver on the extraction itself, toward
# targets that keep the west end's lead and centre the two ends on the mean, since each end's
# registers spread over about 38 ps. The new nets carry no parasitics here; the buffers stand
# at the drivers' inputs, so those nets are short, and the final stage reads the result. The
# buffers are legalised and routed with the repair's cells.
source $::env(ACL_TOP_FLOW)/clock_tree.tcl
source $::env(ACL_TOP_FLOW)/clock_rebalance.tcl
proc eco_clock_change {script} {
  uplevel 1 $script
}
set ::routed_delay_stem extracted_delay
# The resizer legalises each inserted buffer through the detailed placer, which is not set up
# in this session until it checks the placement: without it insert_buffer stopped on a
# floating-point exception (Opendp::pointOffMacro) in a probe on T12's global-route database.
check_placement
set register_gates_before [register_gates]
set end_allowance [expr {-$::env(ACL_TOP_INPUT_END_LEAD) / 2.0}]
report_clock_tree_figures 5_eco_clocks_before
set end_delays [delay_early [list routed_end_lags $end_allowance] end_clock_driver \
  $::env(ACL_TOP_CLOCK_TOLERANCE) eco_clock_change]
puts "eco: $end_delays buffers delay the channel ends on the extraction"

# RESULT REGISTERS ON THE EXTRACTION
# The tree stage aims the result registers' units ACL_TOP_RESULT_CLOCK_LEAD ahead of the
# register mean (after_cts.tcl). In run T14 they came up to 54.9 ps ahead of it once
# extracted, and 46 of them broke the 50 ps port-skew window. Each leaf buffer that clocks
# mostly result registers and is early on a target acl_top_result_extracted_lead ahead of the
# mean gets buffers in front of it, as the channel ends do.
set ::acl_top_result_extracted_lead 20
proc result_leaf_lags {} {
  set target [expr {[mean_clock_arrival clk slow] - $::acl_top_result_extracted_lead}]
  set lags {}
  foreach leaf [clock_units leaves] {
    set names {}
    foreach net [nets_below [clock_output $leaf] 0] {
      foreach iterm [register_pins $net] {
        lappend names [[$iterm getInst] getName]
      }
    }
    set results [lsearch -all -glob $names $::env(ACL_TOP_RESULT_REGISTERS)]
    if {[llength $results] * 2 > [llength $names]} {
      dict set lags [$leaf getName] [expr {[unit_arrival $leaf] - $target}]
    }
  }
  if {![dict size $lags]} {
    error "eco: no leaf buffer clocks mostly result registers"
  }
  return $lags
}
proc result_leaf_driver {name} {
  return [[ord::get_db_block] findInst $name]
}
set result_delays [delay_early result_leaf_lags result_leaf_driver $::env(ACL_TOP_CLOCK_TOLERANCE) eco_clock_change]
puts "eco: $result_delays buffers delay the result registers' leaf buffers on the extraction"
check_register_gates $register_gates_before eco
check_trim_loads eco
eco_constraints
report_clock_tree_figures 5_eco_clocks_balanced
report_corner_slack 5_eco_balanced

# DELAY CELLS ON PATHS UNDER THE SETUP MARGIN
# The setup repair below only sizes up. Once the clocks are balanced and before any repair,
# each delay cell on the worst path of an endpoint under the setup margin steps down one size
# at a time (HB4xp67 to HB1xp67, same threshold voltage) while the endpoint's hold slack stays
# at the hold margin, until setup meets its margin. In run T14 it found 17 endpoints under the
# margin and stepped none down. The two HB4xp67 cells between the pkt_in[93] port buffer and
# stage_one[93], which missed setup by 14.0 ps at SS at sign-off with 90.3 ps of hold slack at
# FF, come from this session's own hold repair, whose new nets carry no parasitics here.
proc eco_trim_delay_cells {} {
  set stepped 0
  set names [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_SLACK_MARGIN)] {get_full_name [get_property $path endpoint]}]
  set left 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr left
      continue
    }
    set cells {}
    foreach point [get_property [find_timing_paths -to $pin -path_delay max] points] {
      set inst [[get_property $point pin] instance]
      if {[regexp {^HB(\d)xp67_(\S+)$} [get_property $inst ref_name] -> size flavour] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      while {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
        regexp {^HB(\d)xp67_(\S+)$} [get_property $inst ref_name] -> size flavour
        if {$size <= 1} break
        replace_cell $inst HB[expr {$size - 1}]xp67_$flavour
        if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
          replace_cell $inst HB${size}xp67_$flavour
          break
        }
        incr stepped
      }
    }
    if {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
      incr left
    }
  }
  puts "eco: [llength $names] endpoints under the setup margin, $stepped delay-cell steps down, $left endpoints left under it"
}
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
eco_trim_delay_cells
set_dont_use $delay_cells
report_corner_slack 5_eco_trimmed

# The through-bus drive buffers are dont_touch so that no buffer removal in the flow takes
# them (before_global_place.tcl), which also stopped this repair on their sizing (run T10,
# ODB-0368 on bus_drive_55, whose held wire reached bus_cross_west at 543.5 ps of slew).
# They may be sized here, and are held again after it.
set bus_drives [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] bus_drive_*]
foreach name $bus_drives {
  [$block findInst $name] setDoNotTouch 0
}
puts "eco: [llength $bus_drives] through-bus drive buffers free to be sized"
eco_repair_slew 320 ""

# Rebuffering builds a net's tree from the global route, which stopped repair_timing with
# RSZ-0074 on nets of resized drivers, on the extraction and on placement parasitics alike
# (run T4). Setup is repaired by sizing and pin swaps only.
repair_timing_helper -setup -sequence sizeup,swap,vt_swap

# Hold takes the kit's delay cells, as after the tree, and they are barred again at once.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold

# The repair leaves endpoints whose every trial buffer it takes back (RSZ-0064: in run T10 it
# found 784 endpoints and kept one buffer). Each endpoint still under the hold margin gets up to
# limit delay cells in front of its data pin, one at a time, while its setup slack at the slow
# corner stays guard ps above the setup margin: one cell costs about twice as much at the slow
# corner as it gains at the fast one.
proc eco_hold_delay_cells {cell limit guard} {
  set guard [expr {$::env(SETUP_SLACK_MARGIN) + $guard}]
  set added 0
  set refused 0
  # The endpoints are named first: a buffer inserted invalidates the timer's paths.
  set names [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MARGIN)] {get_full_name [get_property $path endpoint]}]
  set ports 0
  foreach name $names {
    # Output ports are left to the port buffers.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr ports
      continue
    }
    for {set k 0} {$k < $limit} {incr k} {
      set hold [get_property $pin slack_min]
      if {$hold >= $::env(HOLD_SLACK_MARGIN)} break
      if {[get_property $pin slack_max] < $guard} {
        incr refused
        break
      }
      set net [get_nets -of_objects $pin]
      set id [incr ::eco_hold_cells]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
        -buffer_name eco_hold_$id -net_name eco_hold_net_$id
      incr added
      # A cell that takes setup under its margin goes again. remove_buffers with no instance
      # would take every buffer, so the cell is found first.
      if {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
        if {[[ord::get_db_block] findInst eco_hold_$id] eq "NULL"} {
          error "eco: delay cell eco_hold_$id not found"
        }
        remove_buffers eco_hold_$id
        incr added -1
        incr refused
        break
      }
    }
  }
  puts "eco: [llength $names] endpoints under the hold margin after the repair, $added delay cells added, $refused endpoints held back by setup, $ports output ports left"
}
set ::eco_hold_cells 0
eco_hold_delay_cells HB1xp67_ASAP7_75t_R 4 40

report_corner_slack 5_eco_hold_cells
set_dont_use $delay_cells

eco_legalize $block $before
check_placement -verbose
global_connect
foreach name $bus_drives {
  [$block findInst $name] setDoNotTouch 1
}

# NETS TO ROUTE AGAIN
# Only nets whose pins changed, as on the engine. Run T2 destroyed only the touched nets'
# wires too, and the router reached 816,297 violations, on a database whose wires had lost
# their patches to an extraction in the same session.
# Every detailed route of this session stops after ten iterations. A route in this session
# does not clear markers among wires that it kept: in run T13's first ECO, after a stop on a pin
# without access (DRT-1231) took the wires of 715 nets in the west channel end, its route stood
# at 122 markers from the fourth iteration to the thirtieth. Markers that the route leaves are
# taken up by mending routes in sessions of their own (flow/common/kit_mend.tcl, as in the kit
# update's ECO), which the make rule runs; it stops the flow if any are left after three.
set ::acl_top_eco_route_iterations 10
rename detailed_route acl_top_stock_detailed_route
proc detailed_route {args} {
  acl_top_stock_detailed_route -droute_end_iter $::acl_top_eco_route_iterations {*}$args
}
proc drc_markers {report} {
  if {![file exists $report]} {
    error "eco: no detailed-route report $report"
  }
  set count 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $input
  return $count
}
if {[catch {eco_reroute_changed $block $before $guides_before 5} message]} {
  if {![string match "eco: the router left DRC markers*" $message]} {
    error $message
  }
  set routed_markers [drc_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
  set eco_markers [drc_markers $::env(REPORTS_DIR)/5_eco_drc.rpt]
  puts "eco: $eco_markers DRC markers after the ECO's route, $routed_markers in the routed database; the mending routes take them up"
}

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_read_extraction 5_eco_after
report_corner_slack 5_eco_after
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_hold.rpt
