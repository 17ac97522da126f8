# ============================================================================
# search_cost.tcl
# Time of single path searches from input ports, for runs/signoff-13.rst
# ============================================================================
#
# A diagnostic, outside the build and CI. It reads a database and its
# parasitics as the sign-off command exported them, one set of constraints,
# and times path searches from a few inputs, first without the path
# exceptions and then with them. It measures the timer that the sign-off
# command's audit runs in, so it runs in the same OpenROAD binary, with one
# thread as the audit does:
#
#   SEARCH_COST_LIBS=<file listing one Liberty file a line>
#   SEARCH_COST_ODB=<exported .odb> SEARCH_COST_SPEF=<SS .spef>
#   SEARCH_COST_SDC=<constraints without exceptions>
#   SEARCH_COST_EXCEPTIONS=<the exceptions, or an empty file>
#   openroad -no_splash -no_init -threads 1 -exit flow/search_cost.tcl

suppress_message STA 1212

set handle [open $::env(SEARCH_COST_LIBS)]
foreach lib [split [string trim [read $handle]] \n] { read_liberty $lib }
close $handle
read_db $::env(SEARCH_COST_ODB)
read_spef $::env(SEARCH_COST_SPEF)

# As at sign-off: the tree is built, clocks are propagated, and recovery
# and removal are checked
set ::clock_tree_built 1
source $::env(SEARCH_COST_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_recovery_removal_checks_enabled 1

proc timed {label script} {
  set start [clock milliseconds]
  set found [uplevel #0 $script]
  puts [format "%-48s %8d ms %7d paths" $label [expr {[clock milliseconds] - $start}] [llength $found]]
  flush stdout
}

proc from_input {port side} {
  sta::find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 10000000
}

set inputs {dec_uop[3] cmt_preg[5] disp0_ready apb_pwdata[3] sq_keep[1] dec_valid[2]}

timed "update" { report_wns }
foreach port $inputs {
  timed "without exceptions, setup, $port" [list from_input $port max]
  timed "without exceptions, hold, $port"  [list from_input $port min]
}

source $::env(SEARCH_COST_EXCEPTIONS)
timed "update with exceptions" { report_wns }
foreach port $inputs {
  timed "with exceptions, setup, $port" [list from_input $port max]
  timed "with exceptions, hold, $port"  [list from_input $port min]
}

# The same search restricted to the endpoints that the input reaches, and
# one setup search over every endpoint without a filter
set ends [lmap end [from_input {dec_uop[3]} max] { $end pin }]
timed "restricted to its endpoints, dec_uop\[4\]" \
  { sta::find_timing_paths -from [get_ports {dec_uop[4]}] -to $ends -path_delay max -group_path_count 10000000 }
timed "every endpoint, setup, no filter" { sta::find_timing_paths -path_delay max }
