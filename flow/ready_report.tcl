# ============================================================================
# ready_report.tcl
# Endpoints of each link ready input at SS
# ============================================================================

# Every register that a ready input reaches, with its setup slack at the
# slow corner in the library's unit (ps), and the count and worst of each
# input
set report [open $::env(REPORTS_DIR)/final_ready.rpt w]
puts $report [format "%-12s %9s %10s  %s" input endpoints "worst ps" "worst endpoint"]

set rows {}
foreach input { disp0_ready disp1_ready copy0_ready copy1_ready } {
  set paths [find_timing_paths -path_delay max -from [get_ports $input] -corner slow \
    -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts $report [format "%-12s %9d %10s  %s" $input 0 -- "no timed path"]
    continue
  }
  set worst [lindex $paths 0]
  puts $report [format "%-12s %9d %10.1f  %s" $input [llength $paths] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  foreach path $paths {
    lappend rows [format "%-12s %10.1f  %s" $input \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

puts $report ""
puts $report [format "%-12s %10s  %s" input "slack ps" endpoint]
foreach row $rows {
  puts $report $row
}
close $report
