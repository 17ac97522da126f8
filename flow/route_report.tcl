# ============================================================================
# route_report.tcl
# Slew repair and figures after global routing
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/cts_report.tcl

# The stage's timing repair comes after its slew repair and can leave long
# or newly detoured nets over the limit, so slew and capacitance are
# repaired once more on the global route's parasitics, and hold after it.
# The moved cells are legalized and their nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
anole_stage_report global_route
