# ============================================================================
# place_report.tcl
# Utilization, slack and channel density after placement
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set lines {}
proc line { text } {
  upvar 1 lines lines
  lappend lines $text
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

lassign [anole_core_box] core_lx core_ly core_ux core_uy
lassign [anole_notch_box] notch_lx notch_ly notch_ux notch_uy
set notch_core [expr { max(0, $core_ux - $notch_lx) * max(0, $notch_uy - $core_ly) }]
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) - $notch_core }]

set cell_area 0.0
set macro_area 0.0
set counts [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [anole_um [$master getWidth]] * [anole_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  regexp {^([A-Z]+)} [$master getName] -> family
  dict incr counts $family
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
line "Utilization"
line [format "  %-30s %10.1f um2" "standard cells" $cell_area]
line [format "  %-30s %10.1f um2" "macros" $macro_area]
line [format "  %-30s %10.1f um2" "notched core" $core_area]
line [format "  %-30s %10.1f %%" "utilization" [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
line [format "  %-30s %10d" "scan flops" [expr { [dict exists $counts SDFH] ? [dict get $counts SDFH] : 0 }]]
set plain 0
dict for { family count } $counts {
  if { [string match DFF* $family] } {
    incr plain $count
  }
}
line [format "  %-30s %10d" "plain flops" $plain]
line [format "  %-30s %10d" "clock gates" [expr { [dict exists $counts ICG] ? [dict get $counts ICG] : 0 }]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup is worst at the slow corner and hold at the fast one. The timer's
# own commands answer in seconds.
line ""
line "Slack with ideal clocks, placement parasitics (ns)"
line [format "  %-30s %10.3f" "setup WNS" [expr { min(0, [sta::worst_slack_cmd max]) * 1e9 }]]
line [format "  %-30s %10.3f" "setup TNS" [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
line [format "  %-30s %10.3f" "setup worst slack" [expr { [sta::worst_slack_cmd max] * 1e9 }]]
line [format "  %-30s %10.3f" "hold worst slack" [expr { [sta::worst_slack_cmd min] * 1e9 }]]

# ----------------------------------------------------------------------------
# Macro channels
# ----------------------------------------------------------------------------

# The channel of a column is the strip in front of its pin edge
set channel [anole_dbu $::env(MACRO_CHANNEL)]
set columns [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { $orient eq "MY" } {
    set key [list [$box xMax] east]
  } else {
    set key [list [$box xMin] west]
  }
  if { [dict exists $columns $key] } {
    lassign [dict get $columns $key] low high
    dict set columns $key [list [expr { min($low, [$box yMin]) }] [expr { max($high, [$box yMax]) }]]
  } else {
    dict set columns $key [list [$box yMin] [$box yMax]]
  }
}

proc overlap { a1 a2 b1 b2 } {
  return [expr { max(0, min($a2, $b2) - max($a1, $b1)) }]
}

line ""
line [format "Channel density, %s um in front of each column's pins" $::env(MACRO_CHANNEL)]
line [format "  %-26s %9s %9s %9s" "Channel (x, y in um)" "rows um2" "cells um2" "density"]
set worst 0.0
foreach key [lsort -integer -index 0 [dict keys $columns]] {
  lassign $key edge side
  lassign [dict get $columns $key] y1 y2
  if { $side eq "east" } {
    set x1 $edge
    set x2 [expr { $edge + $channel }]
  } else {
    set x1 [expr { $edge - $channel }]
    set x2 $edge
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr { $rows + double([overlap $x1 $x2 [$box xMin] [$box xMax]]) \
      * [overlap $y1 $y2 [$box yMin] [$box yMax]] }]
  }
  set used 0.0
  foreach cell $cells {
    lassign $cell cx1 cy1 cx2 cy2
    set used [expr { $used + double([overlap $x1 $x2 $cx1 $cx2]) * [overlap $y1 $y2 $cy1 $cy2] }]
  }
  set unit [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set density [expr { $rows > 0 ? $used / $rows : 0 }]
  set worst [expr { max($worst, $density) }]
  line [format "  %-26s %9.1f %9.1f %8.1f%%" \
    [format "%s of %.1f, %.1f-%.1f" $side [anole_um $edge] [anole_um $y1] [anole_um $y2]] \
    [expr { $rows / $unit }] [expr { $used / $unit }] [expr { 100 * $density }]]
}
line [format "  %-26s %29.1f%%" "worst" [expr { 100 * $worst }]]

set report [open $::env(REPORTS_DIR)/place_report.txt w]
foreach text $lines {
  puts $text
  puts $report $text
}
close $report

# Worst setup paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}

source $::env(LAYOUT_SCRIPTS_DIR)/bumps.tcl
