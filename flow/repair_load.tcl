# ============================================================================
# repair_load.tcl
# Routed database and its timing at three corners
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

if { [info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

# Libraries
set ::repair_corners { slow fast typical }
define_corners {*}$::repair_corners
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

# The platform gives the typical corner no list of its own. Its files are
# the slow ones at TT, and the macro keeps its only view.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner typical [string map { _SS_ _TT_ } $file]
}

# Database and parasitics
read_db $::env(REPAIR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::repair_corners {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(REPAIR_LOAD_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Queries shared by the repair and its report
# ----------------------------------------------------------------------------

# A buffer or an inverter counts as the cell at a port
proc repair_is_buffer { master } {
  set cell [get_lib_cells -quiet */[$master getName]]
  if { [llength $cell] == 0 } {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# Signal ports whose net meets logic with no buffer between, as
# {name direction} pairs
proc repair_unbuffered_ports { } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { $direction eq "INPUT" && [$iterm isInputSignal] && ![repair_is_buffer $master] } {
        lappend found [list [$bterm getName] $direction]
        break
      }
      if { $direction eq "OUTPUT" && [$iterm isOutputSignal] && ![repair_is_buffer $master] } {
        lappend found [list [$bterm getName] $direction]
        break
      }
    }
  }
  return $found
}

# Worst rising or falling slew at a pin in one scene, in ps
proc repair_pin_slew { pin scene } {
  with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
  set worst 0.0
  foreach { all low high } [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
    set worst [expr { max($worst, $high) }]
  }
  return $worst
}

# Register and macro clock pins and the inputs of the tree's buffers, with
# their worst slew in one scene, in ps, of those whose worst slew over all
# scenes exceeds a floor. The query for
# one scene is slow, so the cheap one over all scenes picks the pins.
proc repair_clock_pin_slews { scene floor } {
  set slews {}
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -quiet clkbuf_*] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction==input"]
  }
  foreach pin $pins {
    if { [get_property $pin slew_max] <= $floor } {
      continue
    }
    dict set slews [get_full_name $pin] [repair_pin_slew $pin $scene]
  }
  return $slews
}

# Worst and total negative slack of one scene, in ns
proc repair_scene_slack { scene } {
  set object [sta::find_scene $scene]
  set result {}
  foreach side { max min } {
    lappend result [expr { [sta::worst_slack_scene $object $side] * 1e9 }]
    lappend result [expr { [sta::total_negative_slack_scene_cmd $object $side] * 1e9 }]
  }
  return $result
}
