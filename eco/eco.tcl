# ============================================================================
# eco.tcl
# Second stepping repair on the routed base database
# ============================================================================

source $::env(ECO_SCRIPTS_DIR)/eco_load.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 $::env(ROUTE_M6_ADJUSTMENT)
define_process_corner -ext_model_index 0 X

set ::eco_summary {}
proc eco_note { line } {
  puts $line
  lappend ::eco_summary $line
}

proc eco_slack_notes { stage } {
  foreach corner $::eco_corners {
    lassign [eco_corner_slack $corner max] setup setup_total
    lassign [eco_corner_slack $corner min] hold hold_total
    eco_note [format "  %-9s %-8s %8.3f %9.3f %8.3f %9.3f %6d" $stage $corner \
      $setup $setup_total $hold $hold_total [llength [eco_slew_misses $corner]]]
  }
}

# ============================================================================
# Shift paths
# ============================================================================

# The functional constraints hold scan enable at 0 and take the scan ports
# out of hold. Both are undone so that hold repair also sees the chains and
# the scan ports, timed as the shift constraints time them.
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

eco_note "Slack in ns and pins over the slew limit, functional constraints with the shift paths' hold"
eco_note [format "  %-9s %-8s %8s %9s %8s %9s %6s" stage corner setup "setup TNS" \
  hold "hold TNS" slew]
eco_slack_notes before

# ============================================================================
# Frozen objects
# ============================================================================

# Every cell on a clock net (tree buffers, clock gates, flip-flops and
# macros), the clock nets and the macros stay as they are.
set ::frozen_cells [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    dict set ::frozen_cells [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set ::frozen_cells [$inst getName] 1
  }
}
set_dont_touch [get_cells [dict keys $::frozen_cells]]
set_dont_touch [get_nets $clock_nets]

# Timing repair also shifts tree buffers a row, dont_touch or not, so the
# frozen cells are fixed (FIRM) until the database is written
set frozen_status [dict create]
dict for { name value } $::frozen_cells {
  set inst [$block findInst $name]
  dict set frozen_status $name [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
eco_note [format "Frozen: %d cells on %d clock nets, macros included" \
  [dict size $::frozen_cells] [llength $clock_nets]]

# ============================================================================
# Snapshots, legalization and reroute
# ============================================================================

# Master, place, orientation and signal nets of every instance
proc eco_snapshot { block } {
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

# Instances that are new or differ from a snapshot: new, master, place or
# nets, the first that applies
proc eco_changed { block before } {
  set changed {}
  dict for { name state } [eco_snapshot $block] {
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

# The repair moves some cells it resizes, and a few that it does not, by
# up to six rows. Each existing cell off its base place goes back there
# first. These and the new and resized cells are then legalized among
# locked neighbours, and move at most the allowed distance.
proc eco_legalize { block before start } {
  set movable [dict filter [eco_changed $block $before] script { name kind } {
    expr { $kind in { new master } }
  }]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [dict get $start $name] master location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      $inst setOrient $orient
      $inst setLocation {*}$location
      dict set movable $name place
    }
  }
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
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)

  # The displacement limit is not binding on the legalizer. A resized cell
  # that it took more than three rows from its base place gets its base
  # master back and returns there, and the rest is legalized once more
  # around it.
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reverted {}
  dict for { name kind } $movable {
    if { ![dict exists $start $name] } {
      continue
    }
    set inst [$block findInst $name]
    lassign [dict get $start $name] master location orient
    set rise [expr { abs([lindex [$inst getLocation] 1] - [lindex $location 1]) }]
    if { $rise > 3 * $height } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus LOCKED
      lappend reverted $inst
    }
  }
  if { [llength $reverted] > 0 } {
    eco_note [format "%d resized cells legalized over three rows away, back to their base" \
      [llength $reverted]]
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  }
  foreach inst [concat $locked $reverted] {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets of new, resized or moved cells, and the old and new nets of each
# rewired pin
proc eco_touched_nets { block before } {
  set nets [dict create]
  dict for { name kind } [eco_changed $block $before] {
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
  dict unset nets ""
  return [dict keys $nets]
}

# Only the touched nets lose their wires. Returns the count of nets and the
# router's count of violations left.
proc eco_reroute { block before round } {
  set count 0
  foreach name [eco_touched_nets $block $before] {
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
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt

  set report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  set arguments [list -output_drc $report -droute_time_limit $::env(ECO_ROUTE_SECONDS) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$arguments
  set repairs 0
  while { [check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$arguments
    incr repairs
  }

  set violations 0
  if { [file exists $report] } {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  return [list $count $violations]
}

# Slow nets that the router took round a macro column go again on the
# layers given, within a length bound, ahead of the other nets. The hot
# spot's nets stay as they are. Returns the count of nets and the router's
# count of violations left.
proc eco_route_slow_nets { block layers } {
  set names [dict create]
  foreach pin_name [eco_slew_misses slow] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if { [llength $net] == 1 } {
      dict set names [get_full_name $net] 1
    }
  }
  foreach name $::eco_hotspot_nets {
    dict unset names $name
  }
  set slow [anole_detoured_nets [dict keys $names]]
  if { [llength $slow] == 0 } {
    return [list 0 0]
  }

  source $::env(ECO_NET_LAYERS_HOOK)
  global_route -start_incremental
  anole_net_layers [lmap entry $slow { lindex $entry 0 }] $layers [lmap entry $slow { lindex $entry 1 }]
  foreach entry $slow {
    odb::dbWire_destroy [[$block findNet [lindex $entry 0]] getWire]
  }
  global_route -end_incremental

  set report $::env(REPORTS_DIR)/eco_route_drc_layers.rpt
  detailed_route -output_drc $report -droute_time_limit $::env(ECO_ROUTE_SECONDS) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations 0
  if { [file exists $report] } {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  return [list [llength $slow] $violations]
}

# Drive strength in an ASAP7 cell name (xp33, x1, x5p33, x12f)
proc eco_drive { name } {
  if { ![regexp {^(.*?)x(p?)(\d+)(?:p(\d+))?f?_ASAP7_75t_(\w+)$} $name -> base point whole fraction vt] } {
    return {}
  }
  set drive [expr { $point eq "p" ? double("0.$whole") : double($whole) }]
  if { $fraction ne "" } {
    set drive [expr { $drive + double("0.$fraction") }]
  }
  return [list $base $drive $vt]
}

sta::make_equiv_cells [get_libs *]

# Next larger drive of the same family and Vt, or nothing
proc eco_larger_cell { lib_cell } {
  lassign [eco_drive [get_name $lib_cell]] base drive vt
  if { $base eq "" } {
    return {}
  }
  set best {}
  set best_drive 1e9
  foreach candidate [sta::find_equiv_cells $lib_cell] {
    set name [get_name $candidate]
    if { [anole_matches $name $::env(DONT_USE_CELLS)] } {
      continue
    }
    lassign [eco_drive $name] other_base other_drive other_vt
    if { $other_base eq $base && $other_vt eq $vt && $other_drive > $drive && $other_drive < $best_drive } {
      set best $candidate
      set best_drive $other_drive
    }
  }
  return $best
}

# Drivers of nets with a slew miss at the slow corner take the next larger
# drive of their family, in passes while misses remain. Sizing keeps the
# nets' topology, so it comes before any buffering.
proc eco_upsize_drivers { passes } {
  set resized 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set drivers [dict create]
    foreach pin_name [eco_slew_misses slow] {
      set pin [get_pins -quiet $pin_name]
      if { [llength $pin] == 0 } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] == 0 } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      if { [dict exists $::frozen_cells $name] || [dict exists $::eco_hotspot_cells $name] } {
        continue
      }
      set larger [eco_larger_cell [get_lib_cells -of_objects $inst]]
      if { $larger eq "" } {
        continue
      }
      replace_cell $inst $larger
      incr changed
    }
    incr resized $changed
    if { $changed == 0 } {
      break
    }
  }
  return $resized
}

proc eco_extract { } {
  set spef $::env(RESULTS_DIR)/eco_round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

# Repair of one round: driver sizing and buffering for slew, then hold,
# then setup where the first two cost it
# A slow pin on the net of an input port has no driver in the block to size,
# because the port's driver lies outside it. Such a net gets a buffer of its
# own at the port, which cuts the port's wire short.
proc eco_buffer_input_ports { block } {
  set count 0
  foreach pin_name [eco_slew_misses slow] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if { [llength $net] != 1 } {
      continue
    }
    set name [get_full_name $net]
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] eco_port_buffer_*]]

    # The base keeps port nets dont_touch. The port's own net stays so once
    # its buffer is in.
    unset_dont_touch $net
    insert_buffer -net $name -buffer_cell $::env(ECO_PORT_BUFFER) -location [list $x $y] \
      -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
    set_dont_touch $net
    incr count
  }
  return $count
}

proc eco_repair { } {
  set ported [eco_buffer_input_ports [ord::get_db_block]]
  eco_note "  input ports buffered: $ported"

  set upsized [eco_upsize_drivers $::env(ECO_SIZING_PASSES)]
  eco_note "  drivers upsized: $upsized"
  eco_slack_notes sized

  if { $::env(ECO_BUFFERING) } {
    repair_design -slew_margin $::env(ECO_TRANSITION_MARGIN) -cap_margin $::env(ECO_CAPACITANCE_MARGIN)
    eco_slack_notes design
  }

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves \
    -skip_buffer_removal -skip_remap -verbose
  eco_slack_notes hold

  # The repair stops early at its default price of area, 1 to 3 ps short
  # on the ready paths
  if { [sta::worst_slack_cmd max] < $::env(ECO_SETUP_TARGET) * 1e-12 } {
    set_opt_config -area_per_period 10
    repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -skip_cell_moves \
      -skip_buffer_removal -skip_gate_cloning -skip_remap -verbose
    eco_slack_notes setup
  }
}

# ============================================================================
# Routing hot spot
# ============================================================================

# Where a base is routed to the limit, nets rerouted there left the
# detailed router with 160 to 350 violations after 35 iterations, whether
# buffers were added there or not (eco2-01, at the notch's northwest
# corner). Every net with a pin in a box of ECO_HOTSPOT and every cell on
# such a net is left as it is, and the global router's capacity there is
# cut, so that rerouted nets pass round it.
set ::eco_hotspot_nets {}
set ::eco_hotspot_cells [dict create]
set hot_boxes {}
foreach { lx ly ux uy } $::env(ECO_HOTSPOT) {
  lappend hot_boxes [list $lx $ly $ux $uy]
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x [anole_um $x]
    set y [anole_um $y]
    foreach box $hot_boxes {
      lassign $box lx ly ux uy
      if { $x > $lx && $x < $ux && $y > $ly && $y < $uy } {
        set inside 1
        break
      }
    }
    if { $inside } {
      break
    }
  }
  if { $inside } {
    lappend ::eco_hotspot_nets [$net getName]
    foreach iterm [$net getITerms] {
      dict set ::eco_hotspot_cells [[$iterm getInst] getName] 1
    }
  }
}
if { [llength $::eco_hotspot_nets] > 0 } {
  set_dont_touch [get_nets $::eco_hotspot_nets]
  set_dont_touch [get_cells [dict keys $::eco_hotspot_cells]]
}
foreach box $hot_boxes {
  foreach layer $::env(ECO_HOTSPOT_LAYERS) {
    set_global_routing_region_adjustment $box -layer $layer \
      -adjustment $::env(ECO_HOTSPOT_ADJUSTMENT)
  }
}
eco_note [format "Hot spots (%s um): %d nets and %d cells left as they are" \
  $::env(ECO_HOTSPOT) [llength $::eco_hotspot_nets] [dict size $::eco_hotspot_cells]]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

remove_fillers
set start [eco_snapshot $block]

# ============================================================================
# Rounds
# ============================================================================

# The first round works on the base's extraction, a later one on the
# extraction of the rerouted nets, while a slew limit or hold still misses.
set rerouted 0
set drc_count 0
for { set round 1 } { $round <= $::env(ECO_REPAIR_ROUNDS) } { incr round } {
  set before [eco_snapshot $block]
  global_route -start_incremental
  eco_repair
  eco_legalize $block $before $start
  lassign [eco_reroute $block $before $round] count drc_count
  incr rerouted $count
  eco_extract
  eco_slack_notes "routed $round"

  if { $::env(ECO_SLOW_NET_LAYERS) ne "" } {
    lassign [eco_route_slow_nets $block $::env(ECO_SLOW_NET_LAYERS)] count layer_drc_count
    eco_note "  $count nets with a slew miss taken round a macro column, routed again"
    if { $count > 0 } {
      set drc_count $layer_drc_count
      incr rerouted $count
      eco_extract
      eco_slack_notes "layers $round"
    }
  }

  set slew_misses [llength [eco_slew_misses slow]]
  set hold [sta::worst_slack_cmd min]
  eco_note [format "  round %d leaves %d slew misses at the slow corner and %.3f ns of hold" \
    $round $slew_misses [expr { $hold * 1e9 }]]
  if { $slew_misses == 0 && $hold >= 0 } {
    break
  }
}

# ============================================================================
# Setup on the extracted wires
# ============================================================================

# Rerouted nets pass round the hot spot and come out longer than the repair
# estimated. Setup is mended by swaps between Vt flavours alone, and the
# nets of the swapped cells are routed again, because a few flavours differ
# in their pin shapes (two nets were left open without this).
if { [sta::worst_slack_cmd max] < $::env(ECO_SETUP_TARGET) * 1e-12 } {
  set before [eco_snapshot $block]
  global_route -start_incremental
  set_opt_config -area_per_period 10
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_TARGET) \
    -skip_cell_moves -verbose
  lassign [eco_reroute $block $before swap] count drc_count
  incr rerouted $count
  eco_extract
  eco_slack_notes swapped
}

# ============================================================================
# Fill and save
# ============================================================================

set changed [eco_changed $block $start]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_note ""
eco_note "Changes before fill, as the flow counts them"
foreach { kind label } { new added master resized place moved nets rewired } {
  eco_note [format "  %-28s %8d" "cells $label" [dict size [dict filter $changed value $kind]]]
}
eco_note [format "  %-28s %8d" "nets rerouted" $rerouted]
eco_note [format "  %-28s %8d" "routing DRC violations" $drc_count]

set file [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $file [join $::eco_summary \n]
close $file

dict for { name status } $frozen_status {
  [$block findInst $name] setPlacementStatus $status
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
