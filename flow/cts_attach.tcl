# ============================================================================
# cts_attach.tcl
# Hang the SRAM clock pins on the register tree, early
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set scene $::env(CTS_TIMING_SCENE)
set early $::env(SRAM_CLOCK_EARLY)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set gap [anole_dbu $::env(SRAM_BUFFER_GAP)]

# Arrival of a rising clock edge at a pin, midway between early and late
proc anole_clock_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> low high] } {
    return [expr { ($low + $high) / 2.0 }]
  }
  return ""
}

proc anole_pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Mean register arrival and the tap nets of each clock
# ----------------------------------------------------------------------------

# Tree nets that carry the clock of the root net uninverted and ungated,
# each with the output pin that drives it
proc anole_tree_nets { net inverted } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      continue
    }
    set output [$inst findITerm Y]
    set next [$output getNet]
    if { $next eq "NULL" } {
      continue
    }
    set flip [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]
    if { !$flip } {
      lappend found [list $next $output]
    }
    lappend found {*}[anole_tree_nets $next $flip]
  }
  return $found
}

set roots {}
foreach entry $::anole_srams {
  set root [lindex $entry 1]
  if { [lsearch -exact $roots $root] < 0 } {
    lappend roots $root
  }
}

foreach root $roots {
  set port [[lindex [[$block findNet $root] getBTerms] 0] getName]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if { [get_name $source] eq $port } {
        set clock $candidate
      }
    }
  }
  if { $clock eq "" } {
    utl::error FLW 941 "No clock is defined on port $port, which drives the SRAM clocks"
  }
  set clock_name [get_name $clock]
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    set arrival [anole_clock_arrival $pin $scene]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  set mean($root) [expr { $sum / $count }]
  set target($root) [expr { $mean($root) - $early }]
  set taps($root) {}
  foreach entry [anole_tree_nets [$block findNet $root] 0] {
    lassign $entry net output
    set arrival [anole_clock_arrival [get_pins [$output getName]] $scene]
    if { $arrival ne "" } {
      lappend taps($root) [list $net [anole_pin_center $output] $arrival]
    }
  }
  puts [format "Clock %s: mean register arrival %.1f ps over %d pins, SRAM target %.1f ps, %d tap nets" \
    $clock_name $mean($root) $count $target($root) [llength $taps($root)]]
}

# ----------------------------------------------------------------------------
# A two-buffer branch from the trunk to each SRAM clock pin
# ----------------------------------------------------------------------------

# The branch leaves a trunk net through a strong buffer beside the net's
# driver, so that the trunk takes one small load, and ends in a buffer beside
# the SRAM pin. The trunk nets are ranked by a guess of the arrival at the
# SRAM, and the best few are timed in place. The wire between the two buffers
# is kept short enough for a sharp edge, because extraction gives it a slower
# edge than the estimate.
set tap_master [[ord::get_db] findMaster $::env(SRAM_TAP_BUFFER)]
set guess_branch 38.0
set guess_wire 0.35
set reach $::env(SRAM_BRANCH_REACH)
set tries 10
set lines {}
foreach entry $::anole_srams {
  lassign $entry name root
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lassign [anole_pin_center $clock_pin] pin_x pin_y
  set box [$inst getBBox]
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [$box xMax] + $gap }]
  } else {
    set x [expr { [$box xMin] - $gap - [$buffer_master getWidth] }]
  }

  set index [llength $lines]
  set leaf [odb::dbInst_create $block $buffer_master "sram_clock_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_leaf_${index}_net"]
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_tap_${index}_net"]
  $leaf_net setSigType CLOCK
  $tap_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  [$tap findITerm Y] connect $tap_net
  [$leaf findITerm A] connect $tap_net
  $leaf setLocation $x $pin_y
  $leaf setPlacementStatus PLACED
  $tap setPlacementStatus PLACED

  set ranked {}
  foreach candidate $taps($root) {
    lassign $candidate net center arrival
    lassign $center tap_x tap_y
    set distance [anole_um [expr { abs($tap_x - $x) + abs($tap_y - $pin_y) }]]
    if { $distance > $reach } {
      continue
    }
    set guess [expr { $arrival + $guess_branch + $guess_wire * $distance }]
    lappend ranked [list [expr { abs($guess - $target($root)) }] $net $center $distance]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr { $tries - 1 }]]

  set sram_pin [get_pins [$clock_pin getName]]
  set best ""
  foreach choice $ranked {
    lassign $choice miss net center distance
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    $tap setLocation {*}$center
    estimate_parasitics -placement
    set arrival [anole_clock_arrival $sram_pin $scene]
    set slew [get_property [get_pins [[$leaf findITerm A] getName]] slew_max]
    if { $arrival eq "" || $slew > $::env(SRAM_BRANCH_SLEW) } {
      continue
    }
    set off [expr { abs($arrival - $target($root)) }]
    if { $best eq "" || $off < [lindex $best 0] } {
      set best [list $off $net $center $arrival $distance]
    }
  }
  if { $best eq "" } {
    utl::error FLW 940 "No trunk net within $reach um of $name gives a sharp enough edge"
  }
  lassign $best off net center arrival distance
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  $tap setLocation {*}$center
  foreach cell [list $tap $leaf] {
    set_dont_touch [get_cells [$cell getName]]
  }
  foreach wire [list $tap_net $leaf_net] {
    set_dont_touch [get_nets [$wire getName]]
  }
  lappend lines [format "  %-44s %-24s %6.1f um %8.1f ps %7.1f ps" $name [$net getName] \
    $distance $arrival [expr { $arrival - $mean($root) }]]
}
global_connect
estimate_parasitics -placement

puts "SRAM clock taps at the $scene scene, arrival and offset from the register mean"
puts [format "  %-44s %-24s %9s %11s %10s" SRAM Trunk Distance Arrival Offset]
foreach line $lines {
  puts $line
}
