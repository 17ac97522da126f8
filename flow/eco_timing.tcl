# ============================================================================
# eco_timing.tcl
# Slack, clock pin slew and port buffers of one mode
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/eco_load.tcl

# Clock pins within 15 ps of the worst over all scenes
set floor 0.0
foreach pin [all_registers -clock_pins] {
  set floor [expr { max($floor, [get_property $pin slew_max]) }]
}
set floor [expr { $floor - 15.0 }]

set lines {}
foreach scene $::eco_corners {
  lassign [eco_scene_slack $scene] setup setup_total hold hold_total
  set worst 0.0
  set worst_pin ""
  dict for { name slew } [eco_clock_pin_slews $scene $floor] {
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
  }
  lappend lines [format "  %-7s %-6s %-8s %8.3f %9.3f %8.3f %9.3f %7.1f  %s" \
    $::env(ECO_TIMING_LABEL) $::env(ECO_TIMING_MODE) $scene \
    $setup $setup_total $hold $hold_total $worst $worst_pin]
}

lappend lines [format "  %-7s %-6s slew or capacitance misses over all corners: %d" \
  $::env(ECO_TIMING_LABEL) $::env(ECO_TIMING_MODE) \
  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]

# Ports are the same in every mode, so the first mode counts them
if { $::env(ECO_TIMING_MODE) eq "func" } {
  set ports [eco_unbuffered_ports]
  lappend lines [format "  %-7s %-6s ports without a buffer: %d %s" $::env(ECO_TIMING_LABEL) \
    $::env(ECO_TIMING_MODE) \
    [llength $ports] [lmap entry [lrange $ports 0 9] { lindex $entry 0 }]]
}

set file [open $::env(ECO_TIMING_REPORT) a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
