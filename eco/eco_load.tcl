# ============================================================================
# eco_load.tcl
# Routed database and its timing at three corners
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

if { [info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

# ============================================================================
# Libraries
# ============================================================================

set ::eco_corners { slow typical fast }
define_corners {*}$::eco_corners
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

# The platform has no typical list. The slow files renamed to TT serve, and
# the macro keeps its only view.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner typical [string map { _SS_ _TT_ } $file]
}

# ============================================================================
# Database, parasitics and constraints
# ============================================================================

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::eco_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
foreach file $::env(ECO_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# ============================================================================
# Queries
# ============================================================================

# Pins over their slew limit in one corner, by a violator report
proc eco_slew_misses { corner } {
  with_output_to_variable text {
    report_check_types -max_slew -violators -scenes $corner -digits 2
  }
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+/\S+|\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s*\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst and total negative slack and failing endpoints of one corner and
# side (max or min), in ns
proc eco_corner_slack { corner side } {
  set scene [sta::find_scene $corner]
  set worst [expr { [sta::worst_slack_scene $scene $side] * 1e9 }]
  set total [expr { [sta::total_negative_slack_scene_cmd $scene $side] * 1e9 }]
  return [list $worst $total]
}
