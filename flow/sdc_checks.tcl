# ============================================================================
# sdc_checks.tcl
# Constraint checks of one mode on a routed layout
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/repair_load.tcl

set mode   $::env(REPAIR_TIMING_MODE)
set files  [list $::env(REPAIR_LOAD_SDC)]
foreach file $::env(SDC_CHECK_EXTRA_SDC) {
  read_sdc $file
  lappend files $file
}
set lines  {}
set failed 0

proc note { ok text } {
  global lines failed mode
  lappend lines [format "  %-6s %-4s %s" $mode [expr { $ok ? "pass" : "FAIL" }] $text]
  if { !$ok } {
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# Clock values
# ----------------------------------------------------------------------------

# The written constraints give the values that the timer holds, in ps
set written [file join [file dirname $::env(SDC_CHECK_REPORT)] sdc_check_$mode.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream

# The chains shift at 100 MHz on both clocks
set periods { func { core_clk 1071.4 apb_clk 10000 } shift { core_clk 10000 apb_clk 10000 } }
foreach { clock period } [dict get $periods $mode] {
  set found [regexp -line "create_clock -name $clock -period (\[0-9.\]+)" $text all value]
  note [expr { $found && abs($value - $period) < 0.05 }] \
    "$clock period [expr { $found ? $value : {missing} }] ps, specification $period ps"
}

foreach { side floor } [list setup 32 hold $::env(SDC_CHECK_HOLD_PS)] {
  set values [regexp -all -inline -line "set_clock_uncertainty -$side (\[0-9.\]+)" $text]
  set smallest {}
  foreach { all value } $values {
    if { $smallest eq {} || $value < $smallest } {
      set smallest $value
    }
  }
  note [expr { $smallest ne {} && $smallest >= $floor - 0.0005 }] \
    "smallest $side uncertainty [expr { $smallest eq {} ? {missing} : $smallest }] ps, at least $floor ps"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set report [string trim $report]
set stream [open [file join [file dirname $::env(SDC_CHECK_REPORT)] sdc_check_$mode.setup] w]
puts $stream $report
close $stream

# An unread input and a pin held constant by case analysis have no check of
# their own. check_setup also lists an endpoint whose only startpoints are
# unclocked inputs, such as a chain head's scan input or a register that a
# bypassed reset reaches in test, although a max delay bounds it: the search
# then finds a path with a required time, which must be met. Anything else
# fails.
set counts { unread 0 constant 0 bounded 0 other 0 }
set others {}
foreach name [lrange [split $report \n] 1 end] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if { [llength $port] } {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction==input"]
    dict incr counts [expr { [llength $loads] ? "other" : "unread" }]
    if { [llength $loads] } { lappend others $name }
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] && [sta::pin_sim_logic_value $pin] in { 0 1 } } {
    dict incr counts constant
    continue
  }
  if { [llength $pin] } {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -scenes slow]
    if { [llength $paths] && [get_property [lindex $paths 0] slack] >= 0 } {
      dict incr counts bounded
      continue
    }
  }
  dict incr counts other
  lappend others $name
}
note [expr { [dict get $counts other] == 0 && ![regexp {loop|no clock|generated} $report] }] \
  "check_setup: [dict get $counts other] unconstrained endpoints besides [dict get $counts unread] unread inputs, [dict get $counts constant] constant pins and [dict get $counts bounded] pins bounded by a max delay [join [lrange $others 0 4] {, }]"

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# Each exception needs a comment right above its group of commands, at least
# one path that it names, and an endpoint set narrower than every clock to
# every clock.
proc sdc_check_words { args } {
  return $args
}

set exception_pattern {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups)\M}
set all_clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

foreach file $files {
  set stream [open $file]
  set source [split [read $stream] \n]
  close $stream

  for { set index 0 } { $index < [llength $source] } { incr index } {
    set command [string trim [lindex $source $index]]
    if { ![regexp $exception_pattern $command] } {
      continue
    }
    set line [expr { $index + 1 }]
    set where "[file tail $file]:$line"

    # reason
    set above [expr { $index - 1 }]
    while { $above >= 0 && [regexp {^[a-z_]} [string trim [lindex $source $above]]] } {
      incr above -1
    }
    set reason [expr { $above >= 0 && [string match "#*" [string trim [lindex $source $above]]] }]
    note $reason "$where has a reason comment above its group"

    # Paths named, on the side that the exception leaves timed, so that a
    # false hold path is found by its setup check
    set words [eval [regsub {^\S+} $command sdc_check_words]]
    set side max
    set query {}
    set from_clocks {}
    set to_clocks {}
    for { set word 0 } { $word < [llength $words] } { incr word } {
      set option [lindex $words $word]
      switch -- $option {
        -setup { set side min }
        -from - -to - -through {
          set objects [lindex $words [incr word]]
          lappend query $option $objects
          set names [lsort [lmap object $objects { get_name $object }]]
          if { $option eq "-from" && $names eq $all_clocks } { set from_clocks $names }
          if { $option eq "-to" && $names eq $all_clocks } { set to_clocks $names }
        }
      }
    }
    if { $query eq {} || ($from_clocks ne {} && $to_clocks ne {}) } {
      note 0 "$where is a blanket exception"
      continue
    }
    set paths [find_timing_paths -path_delay $side {*}$query -unconstrained -group_path_count 1 -scenes slow]
    note [expr { [llength $paths] > 0 }] "$where matches [expr { [llength $paths] > 0 ? {a} : {no} }] $side path"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $::env(SDC_CHECK_REPORT) a]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if { $failed } {
  error "a constraint check failed in mode $mode"
}
