# ============================================================================
# route_report.tcl
# Figures after global routing
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/cts_report.tcl

anole_stage_report global_route
