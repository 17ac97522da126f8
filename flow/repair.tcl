# ============================================================================
# repair.tcl
# Post-route repair and reroute of the routed database
# ============================================================================

set ::env(REPAIR_LOAD_SDC) $::env(FUNC_SDC)
source $::env(LAYOUT_SCRIPTS_DIR)/repair_load.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 $::env(ROUTE_M6_ADJUSTMENT)
define_process_corner -ext_model_index 0 X

set ::repair_summary {}
proc repair_note { line } {
  puts $line
  lappend ::repair_summary $line
}

proc repair_slack_notes { stage } {
  foreach scene $::repair_corners {
    lassign [repair_scene_slack $scene] setup setup_total hold hold_total
    repair_note [format "  %-8s %-8s %9.3f %10.3f %9.3f %10.3f" $stage $scene \
      $setup $setup_total $hold $hold_total]
  }
}

repair_note "Slack in ns, functional constraints with the shift paths' hold"
repair_note [format "  %-8s %-8s %9s %10s %9s %10s" stage corner "setup" "setup TNS" \
  "hold" "hold TNS"]

# ============================================================================
# Shift paths
# ============================================================================

# The functional constraints hold scan enable at 0 and leave the scan ports
# out of hold. Both are undone here so that repair also sees the hold of
# the chains and of the scan ports, timed as the shift constraints time
# them, against the registers' mean clock arrival.
unset_case_analysis [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
unset_path_exceptions -hold -from $scan_inputs
unset_path_exceptions -hold -to $scan_outputs
set add {}
foreach clock { core_clk apb_clk } {
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -min 0 {*}$add $scan_inputs
  set_output_delay {*}$arrival -min 0 {*}$add $scan_outputs
  set add -add_delay
}

repair_slack_notes before

# ============================================================================
# Snapshots, legalization and reroute
# ============================================================================

remove_fillers

# Master, place, orientation and signal nets of every instance
proc repair_snapshot { block } {
  set state {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } {
        continue
      }
      set net [$iterm getNet]
      lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Instances that are new or differ from a snapshot, each with what changed:
# new, master, place (place or orientation) or nets
proc repair_changed { block before } {
  set changed {}
  dict for { name state } [repair_snapshot $block] {
    if { ![dict exists $before $name] } {
      dict set changed $name new
      continue
    }
    lassign [dict get $before $name] master location orient nets
    if { $master ne [lindex $state 0] } {
      dict set changed $name master
    } elseif { $location ne [lindex $state 1] || $orient ne [lindex $state 2] } {
      dict set changed $name place
    } elseif { $nets ne [lindex $state 3] } {
      dict set changed $name nets
    }
  }
  return $changed
}

# Legalization of new, resized and moved cells alone
proc repair_legalize { block before } {
  set movable [dict filter [repair_changed $block $before] script { name kind } {
    expr { $kind ne "nets" }
  }]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $movable [$inst getName]] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Names of the nets to route again: every net on a new, resized or moved
# cell, the nets that a rewired pin left or joined, and those of removed
# cells
proc repair_touched_nets { block before } {
  set nets [dict create]
  dict for { name kind } [repair_changed $block $before] {
    set now {}
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } {
        continue
      }
      set net [$iterm getNet]
      lappend now [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    set old {}
    if { [dict exists $before $name] } {
      set old [lindex [dict get $before $name] 3]
    }
    if { $kind eq "nets" } {
      foreach old_net $old new_net $now {
        if { $old_net ne $new_net } {
          dict set nets $old_net 1
          dict set nets $new_net 1
        }
      }
    } else {
      foreach net_name [concat $old $now] {
        dict set nets $net_name 1
      }
    }
  }
  dict for { name state } $before {
    if { [$block findInst $name] eq "NULL" } {
      foreach net_name [lindex $state 3] {
        dict set nets $net_name 1
      }
    }
  }
  dict unset nets ""
  return [dict keys $nets]
}

# Reroute of the touched nets, with the routing stage's antenna repair.
# Returns the count of nets and the router's count of violations left.
proc repair_reroute { block before round } {
  set count 0
  foreach name [repair_touched_nets $block $before] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    incr count
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/repair_congestion_$round.rpt

  set violations [repair_detailed_route $block $::env(REPORTS_DIR)/repair_route_drc_$round]
  return [list $count $violations]
}

# Detailed route with the routing stage's antenna repair. The router's last
# violations can sit on nets that were not touched and that it keeps as
# they are, so their wires are taken up as well and the router runs again.
# Returns the count of violations left.
proc repair_detailed_route { block stem } {
  set report $stem.rpt
  set arguments [list -output_drc $report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$arguments
  set repairs 0
  while { [check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$arguments
    incr repairs
  }
  set violations [repair_drc_count $report]

  set retries 0
  while { $violations > 0 && $retries < $::env(REPAIR_DRC_RETRIES) } {
    incr retries
    global_route -start_incremental
    set nets [repair_drc_nets $block $report]
    foreach net $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set report ${stem}_retry$retries.rpt
    detailed_route -output_drc $report \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set violations [repair_drc_count $report]
    repair_note [format "  %s retry %d: wires of %d nets taken up, %d violations left" \
      [file tail $stem] $retries [llength $nets] $violations]
  }
  return $violations
}

# Violations in a router report
proc repair_drc_count { report } {
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $violations
}

# Signal nets named as sources of a violation in a router report
proc repair_drc_nets { block report } {
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# Extraction of the routed wires for every corner
proc repair_extract { } {
  set spef $::env(RESULTS_DIR)/repair_round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
}

# Nets that drive a pin over its slew limit at any corner
proc repair_slew_miss_nets { } {
  set nets [dict create]
  foreach corner $::repair_corners {
    set file_name $::env(REPORTS_DIR)/repair_slew_$corner.rpt
    report_check_types -max_slew -violators -corner $corner > $file_name
    set file [open $file_name]
    set report [read $file]
    close $file
    foreach line [split $report \n] {
      if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if { [llength $net] == 1 } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

# Slew and capacitance misses, and worst hold slack in ns
proc repair_misses { } {
  return [list [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }] \
    [expr { [sta::worst_slack_cmd min] * 1e9 }]]
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set start [repair_snapshot $block]
set before $start
global_route -start_incremental

# ============================================================================
# Port buffers
# ============================================================================

# Each input port that meets logic with no buffer between gets one in front
# of all its loads, and each such output port one after its driver.
set port_buffers 0
foreach entry [repair_unbuffered_ports] {
  lassign $entry name direction
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set location [list [anole_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [anole_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  if { $direction eq "INPUT" } {
    insert_buffer -buffer_cell $::env(REPAIR_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -location $location -buffer_name repair_port_buffer -net_name repair_port_net
  } else {
    insert_buffer -buffer_cell $::env(REPAIR_PORT_BUFFER) -load_pins [get_ports $name] \
      -location $location -buffer_name repair_port_buffer -net_name repair_port_net
  }
  repair_note "Port buffer on $name ($direction)"
  incr port_buffers
}

# ============================================================================
# Clock pin slew
# ============================================================================

# Tree buffers whose loads' clock pins exceed the typical-corner aim take
# the next size of the tree's own list, in up to three passes. Their wires stay as
# extracted, so the aim keeps some room below the limit.
set clock_resized 0
set ladder $::env(REPAIR_CLOCK_BUFFERS)
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set drivers {}
  dict for { name slew } [repair_clock_pin_slews typical $::env(REPAIR_CLOCK_SLEW)] {
    if { $slew <= $::env(REPAIR_CLOCK_SLEW) } {
      continue
    }
    set pin [get_pins $name]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set driver [anole_net_driver $net]
    if { $driver eq "" || [string match "*dbBTerm*" $driver] } {
      continue
    }
    set inst [$driver getInst]
    dict set drivers [$inst getName] [format "%.1f ps at %s" $slew $name]
  }
  if { [dict size $drivers] == 0 } {
    break
  }
  set resized_now 0
  dict for { name reason } $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $ladder $master]
    if { $step < 0 || $step == [llength $ladder] - 1 } {
      repair_note "Clock driver $name ($master) left as it is: $reason"
      continue
    }
    set larger [lindex $ladder [expr { $step + 1 }]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    repair_note "Clock driver $name from $master to $larger: $reason"
    incr clock_resized
    incr resized_now
  }
  if { $resized_now == 0 } {
    break
  }
}

# ============================================================================
# Setup and hold
# ============================================================================

# Slew and capacitance first, on the extracted wires. Buffer removal is
# left out, so that the port buffers stay.
if { $::env(REPAIR_FIRST_SLEW) } {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
}
if { $::env(REPAIR_SETUP) } {
  repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -skip_buffer_removal -verbose
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
}

repair_slack_notes repaired

# ============================================================================
# Reroute and further rounds
# ============================================================================

# The first round's wires are extracted, and a later round repairs what
# they miss, on its own cells and nets only, until the limits and hold are
# met or the rounds run out. Setup misses alone start no round.
repair_legalize $block $before
lassign [repair_reroute $block $before 1] rerouted drc_count
repair_extract
repair_slack_notes routed

# ============================================================================
# Slow nets round the macros
# ============================================================================

# A net from one side of a macro column to the other that the router takes
# round the column on M2 and M4, for want of M6 over it, reaches the load
# 50 to 75 ps late at SS whatever drives it (route-15). Each net with a slew
# miss whose wire is over twice its bounding box is routed again on M5 to
# M7, within a length bound, ahead of the other nets.
if { $::env(REPAIR_SLOW_NET_LAYERS) ne "" } {
  set slow [anole_detoured_nets [repair_slew_miss_nets]]
  repair_note [format "  %d nets with a slew miss taken round a macro column" [llength $slow]]
  if { [llength $slow] > 0 } {
    source $::env(REPAIR_NET_LAYERS_HOOK)
    global_route -start_incremental
    anole_net_layers [lmap entry $slow { lindex $entry 0 }] $::env(REPAIR_SLOW_NET_LAYERS) \
      [lmap entry $slow { lindex $entry 1 }]
    foreach entry $slow {
      odb::dbWire_destroy [[$block findNet [lindex $entry 0]] getWire]
    }
    global_route -end_incremental
    set drc_count [repair_detailed_route $block $::env(REPORTS_DIR)/repair_route_drc_layers]
    incr rerouted [llength $slow]
    repair_extract
    repair_slack_notes layers
  }
}

set rounds 1
while { $rounds < $::env(REPAIR_ROUNDS) } {
  lassign [repair_misses] limits hold
  repair_note [format "  round %d leaves %d slew or capacitance misses and %.3f ns of hold" \
    $rounds $limits $hold]
  if { $hold >= 0 && ($limits == 0 || !$::env(REPAIR_LATE_SLEW)) } {
    break
  }
  incr rounds
  set before [repair_snapshot $block]
  global_route -start_incremental
  if { $::env(REPAIR_LATE_SLEW) } {
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
    repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -skip_buffer_removal -verbose
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
  }
  repair_legalize $block $before
  lassign [repair_reroute $block $before $rounds] count drc_count
  incr rerouted $count
  repair_extract
  repair_slack_notes "routed $rounds"
}

# ============================================================================
# Fill and save
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Counts against the start, without fill
set fill [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill $name 1
}
set added 0
set resized 0
dict for { name state } [repair_snapshot $block] {
  if { [dict exists $fill [lindex $state 0]] } {
    continue
  }
  if { ![dict exists $start $name] } {
    incr added
  } elseif { [lindex [dict get $start $name] 0] ne [lindex $state 0] } {
    incr resized
  }
}
set removed 0
dict for { name state } $start {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
set changed [repair_changed $block $start]
lassign [repair_misses] limits hold

repair_note ""
repair_note "Changes"
repair_note [format "  %-34s %8d" "rounds" $rounds]
repair_note [format "  %-34s %8d" "port buffers" $port_buffers]
repair_note [format "  %-34s %8d" "clock drivers resized" $clock_resized]
repair_note [format "  %-34s %8d" "cells added" $added]
repair_note [format "  %-34s %8d" "cells resized" $resized]
repair_note [format "  %-34s %8d" "cells removed" $removed]
repair_note [format "  %-34s %8d" "cells moved" [dict size [dict filter $changed value place]]]
repair_note [format "  %-34s %8d" "cells rewired" [dict size [dict filter $changed value nets]]]
repair_note [format "  %-34s %8d" "nets rerouted" $rerouted]
repair_note [format "  %-34s %8d" "routing DRC violations" $drc_count]
repair_note [format "  %-34s %8d" "slew or capacitance misses" $limits]

set file [open $::env(REPORTS_DIR)/repair_changes.rpt w]
puts $file [join $::repair_summary \n]
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
