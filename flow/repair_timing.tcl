# ============================================================================
# repair_timing.tcl
# Slack, slew counts, clock pin slew and port buffers of one mode
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/repair_load.tcl

# Clock pins within 15 ps of the worst over all scenes
set floor 0.0
foreach pin [all_registers -clock_pins] {
  set floor [expr { max($floor, [get_property $pin slew_max]) }]
}
set floor [expr { $floor - 15.0 }]

set lines {}
foreach scene $::repair_corners {
  lassign [repair_scene_slack $scene] setup setup_total hold hold_total
  set worst 0.0
  set worst_pin ""
  dict for { name slew } [repair_clock_pin_slews $scene $floor] {
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
  }
  lappend lines [format "  %-7s %-6s %-8s %8.3f %9.3f %8.3f %9.3f %7.1f  %s" \
    $::env(REPAIR_TIMING_LABEL) $::env(REPAIR_TIMING_MODE) $scene \
    $setup $setup_total $hold $hold_total $worst $worst_pin]
}

lappend lines [format "  %-7s %-6s slew or capacitance misses over all corners: %d" \
  $::env(REPAIR_TIMING_LABEL) $::env(REPAIR_TIMING_MODE) \
  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]

# Ports are the same in every mode, so the first mode counts them
if { $::env(REPAIR_TIMING_MODE) eq "func" } {
  set ports [repair_unbuffered_ports]
  lappend lines [format "  %-7s %-6s ports without a buffer: %d %s" $::env(REPAIR_TIMING_LABEL) \
    $::env(REPAIR_TIMING_MODE) \
    [llength $ports] [lmap entry [lrange $ports 0 9] { lindex $entry 0 }]]
}

# Signal pins over 75 ps and over the SDC's 100 ps at each corner. The
# count at 75 ps sizes the later ECO, whose repair aims there.
proc repair_slew_violators { scene } {
  with_output_to_variable text { report_check_types -max_slew -violators -scenes $scene }
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc repair_cap_violators { scene } {
  with_output_to_variable text { report_check_types -max_capacitance -violators -scenes $scene }
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

set counts {}
foreach scene $::repair_corners {
  dict set counts $scene 100 [repair_slew_violators $scene]
  dict set counts $scene cap [repair_cap_violators $scene]
}
set_max_transition 75 [current_design]
foreach scene $::repair_corners {
  dict set counts $scene 75 [repair_slew_violators $scene]
}
set_max_transition 100 [current_design]

set slew_lines {}
foreach scene $::repair_corners {
  lappend slew_lines [format "  %-7s %-6s %-8s %8d %8d %8d" $::env(REPAIR_TIMING_LABEL) \
    $::env(REPAIR_TIMING_MODE) $scene [dict get $counts $scene 75] [dict get $counts $scene 100] \
    [dict get $counts $scene cap]]
}
set file [open $::env(REPAIR_SLEW_REPORT) a]
puts $file [join $slew_lines \n]
close $file
puts [join $slew_lines \n]

set file [open $::env(REPAIR_TIMING_REPORT) a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
