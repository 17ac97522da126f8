# ============================================================================
# cts_report.tcl
# Slack, hold cells and clock arrivals after each late stage
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

# Ports whose budgets count from the mean core clock arrival
set ::anole_port_patterns {dec_* disp0_* disp1_* copy0_* copy1_* cmt_* sq_*}

# Rising-edge arrival at a pin for one scene, midway between early and late
proc anole_midway_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> low high] } {
    return [expr { ($low + $high) / 2.0 }]
  }
  return ""
}

# Register clock pins that take or drive the budgeted ports
proc anole_port_registers { } {
  set inputs {}
  set outputs {}
  foreach pattern $::anole_port_patterns {
    foreach port [get_ports -quiet $pattern] {
      if { [get_property $port direction] eq "input" } {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set names {}
  set found [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
  foreach pin $found {
    if { [get_property $pin is_port] } {
      continue
    }
    dict set names [get_full_name [get_property $pin instance]] 1
  }
  return [dict keys $names]
}

proc anole_stage_report { stage } {
  set block [ord::get_db_block]
  set lines {}
  lappend lines "Stage $stage"

  # Slack, in ns; the timer answers in seconds
  lappend lines [format "  %-34s %10.3f" "setup WNS (ns)" [expr { min(0, [sta::worst_slack_cmd max]) * 1e9 }]]
  lappend lines [format "  %-34s %10.3f" "setup TNS (ns)" [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
  lappend lines [format "  %-34s %10.3f" "hold worst slack (ns)" [expr { [sta::worst_slack_cmd min] * 1e9 }]]
  lappend lines [format "  %-34s %10.3f" "hold TNS (ns)" [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]

  # Cell area and the hold cells among it
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set size [expr { [anole_um [$master getWidth]] * [anole_um [$master getHeight]] }]
    set area [expr { $area + $size }]
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [string match hold* [$inst getName]] } {
      set hold_area [expr { $hold_area + $size }]
      incr hold_count
    }
  }
  lappend lines [format "  %-34s %10d" "cells" $cells]
  lappend lines [format "  %-34s %10d (%.1f%%)" "SLVT cells" $slvt [expr { 100.0 * $slvt / $cells }]]
  lappend lines [format "  %-34s %10.1f" "cell area (um2)" $area]
  lappend lines [format "  %-34s %10d" "hold cells" $hold_count]
  lappend lines [format "  %-34s %10.1f (%.1f%%)" "hold cell area (um2)" $hold_area \
    [expr { 100.0 * $hold_area / $area }]]

  # Core clock arrivals at the registers and at the port registers
  set ports [lsort [anole_port_registers]]
  foreach scene [lmap one [sta::scenes] { $one name }] {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      if { [get_property $inst is_macro] } {
        continue
      }
      set arrival [anole_midway_arrival $pin $scene]
      if { $arrival eq "" } {
        continue
      }
      lappend arrivals $arrival
      if { [lsearch -exact -sorted $ports [get_full_name $inst]] >= 0 } {
        lappend port_arrivals $arrival
      }
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set port_off 0.0
    foreach arrival $port_arrivals {
      set port_off [expr { max($port_off, abs($arrival - $mean)) }]
    }
    lappend lines [format "  %-34s %7.1f %7.1f %7.1f ps" "core_clk latency at $scene (min mean max)" $low $mean $high]
    lappend lines [format "  %-34s %10.1f ps" "core_clk skew at $scene" [expr { $high - $low }]]
    lappend lines [format "  %-34s %10.1f ps (%d registers)" "port registers from mean at $scene" \
      $port_off [llength $port_arrivals]]
  }

  set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
