# ============================================================================
# cts_repair.tcl
# SRAM clocks, constraints against the tree, then repair
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/cts_attach.tcl
source $::env(LAYOUT_SCRIPTS_DIR)/cts_report.tcl

# Port budgets follow the tree once it is built. The flow has no SDC path
# left at this stage, so the repair view (functional, with the scan ports
# timed as while shifting) comes from the layout make include.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free here so that the shift paths between flip-flops
# get their hold repair too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
anole_stage_report cts_before_repair

# Slew and capacitance first, with the tree's own wires and the SRAM
# branches in place, then setup and hold
repair_design_helper
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
anole_stage_report cts
