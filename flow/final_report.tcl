# ============================================================================
# final_report.tcl
# Timing of the extracted layout, one corner at a time
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/cts_report.tcl

# The stock report reads the parasitics once for all corners, which leaves
# fast-corner hold a few ps off. Each corner reads them again here.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Functional mode as sign-off times it, scan enable held at 0
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

anole_stage_report final

with_output_to_variable setup {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout}
}
with_output_to_variable hold { report_checks -path_delay min -group_path_count 5 -format end }
foreach { name text } [list final_setup.rpt $setup final_hold.rpt $hold] {
  set file [open $::env(REPORTS_DIR)/$name w]
  puts $file $text
  close $file
}
source $::env(LAYOUT_SCRIPTS_DIR)/ready_report.tcl
