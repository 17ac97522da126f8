# ============================================================================
# eco_report.tcl
# Slack and limit misses of one mode at each corner
# ============================================================================

source $::env(ECO_SCRIPTS_DIR)/eco_load.tcl

# Failing items of a violator report: limit lines end in VIOLATED, path
# lines in a negative slack
proc eco_count_violations { arguments } {
  with_output_to_variable text { report_check_types -violators -digits 3 {*}$arguments }
  return [expr { [regexp -all -line {\(VIOLATED\)\s*$} $text] \
    + [regexp -all -line {^\s*\S+\s+-[0-9.]+\s*$} $text] }]
}

set lines {}
foreach corner $::eco_corners {
  lassign [eco_corner_slack $corner max] setup setup_total
  lassign [eco_corner_slack $corner min] hold hold_total
  set setup_ends [eco_count_violations [list -max_delay -scenes $corner]]
  set hold_ends [eco_count_violations [list -min_delay -scenes $corner]]
  set slew_pins [eco_count_violations [list -max_slew -scenes $corner]]
  set cap_pins [eco_count_violations [list -max_capacitance -scenes $corner]]
  lappend lines [format "%-7s %-6s %-8s %8.3f %9.3f %6d %8.3f %9.3f %6d %6d %6d" \
    $::env(ECO_REPORT_LABEL) $::env(ECO_REPORT_MODE) $corner \
    $setup $setup_total $setup_ends $hold $hold_total $hold_ends $slew_pins $cap_pins]
}

# Worst slew pins of the slow corner, as a record of what the repair met
with_output_to_variable worst {
  report_check_types -max_slew -violators -scenes slow -digits 1
}
set file [open $::env(ECO_REPORT_DIR)/slew_$::env(ECO_REPORT_LABEL)_$::env(ECO_REPORT_MODE).rpt w]
puts $file $worst
close $file

set file [open $::env(ECO_REPORT_DIR)/timing.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
