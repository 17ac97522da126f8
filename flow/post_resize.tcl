# ============================================================================
# post_resize.tcl
# Setup repair, port buffers and scan enable tree
# ============================================================================

# Setup is repaired on the placement too, with ideal clocks, so that the tree
# stage starts from a placement whose paths already fit the period. Hold
# waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

source $::env(LAYOUT_SCRIPTS_DIR)/scan_tree.tcl
source $::env(LAYOUT_SCRIPTS_DIR)/port_buffers.tcl
