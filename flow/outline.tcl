# ============================================================================
# outline.tcl
# Die and core outline from the synthesized cell area
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set aspect $::env(OUTLINE_ASPECT_RATIO)
set target $::env(OUTLINE_UTILIZATION)
set margin $::env(CORE_MARGIN)
set notch_w $::env(NOTCH_WIDTH_FRACTION)
set notch_h $::env(NOTCH_HEIGHT_FRACTION)

# Cell and macro area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set flop_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [anole_um [$master getWidth]] * [anole_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  if { [regexp {^DFF[HL]QN?x([0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt] } {
    set edge [string index [$master getName] 3]
    set drive [expr { min($drive, 4) }]
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if { $twin ne "NULL" } {
      set flop_area [expr { $flop_area + $area }]
      set scan_area [expr { $scan_area + [anole_um [$twin getWidth]] * [anole_um [$twin getHeight]] }]
    }
  }
}

# Area of the notched core for a die of the given height
proc notched_core_area { height aspect margin notch_w notch_h } {
  set width [expr { $aspect * $height }]
  set core [expr { ($width - 2 * $margin) * ($height - 2 * $margin) }]
  set notch [expr { ($notch_w * $width - $margin) * ($notch_h * $height - $margin) }]
  return [expr { $core - $notch }]
}

# Bisection on the die height
set needed [expr { ($cell_area + $macro_area) / $target }]
set low 10.0
set high 5000.0
for { set step 0 } { $step < 60 } { incr step } {
  set middle [expr { ($low + $high) / 2.0 }]
  if { [notched_core_area $middle $aspect $margin $notch_w $notch_h] < $needed } {
    set low $middle
  } else {
    set high $middle
  }
}

# Snap up to the macro and row grid
set die_h [expr { ceil($high / $::anole_y_grid) * $::anole_y_grid }]
set die_w [expr { ceil($aspect * $die_h / $::anole_x_grid) * $::anole_x_grid }]
set core_area [notched_core_area $die_h [expr { $die_w / $die_h }] $margin $notch_w $notch_h]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
set scan_utilization [expr { ($cell_area - $flop_area + $scan_area + $macro_area) / $core_area }]

set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]]

# Derivation
set lines {}
lappend lines "Outline derivation"
lappend lines [format "  %-34s %10.1f um2  (%d cells)" "standard cells" $cell_area $cell_count]
lappend lines [format "  %-34s %10.1f um2  (%d macros)" "macros" $macro_area $macro_count]
lappend lines [format "  %-34s %10.2f" "target utilization" $target]
lappend lines [format "  %-34s %10.1f um2" "notched core needed" $needed]
lappend lines [format "  %-34s %10.2f" "aspect ratio" $aspect]
lappend lines [format "  %-34s %10.2f x %.2f of the die" "notch fraction" $notch_w $notch_h]
lappend lines [format "  %-34s %10.2f um" "core margin" $margin]
lappend lines [format "  %-34s %10.3f um" "die height before snapping" $high]
lappend lines [format "  %-34s %10.3f x %.3f um" "die" $die_w $die_h]
lappend lines [format "  %-34s %10.1f um2" "notched core" $core_area]
lappend lines [format "  %-34s %10.1f %%" "utilization as synthesized" [expr { 100 * $utilization }]]
lappend lines [format "  %-34s %10.1f %%" "utilization with scan flops" [expr { 100 * $scan_utilization }]]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
