# ============================================================================
# post_resize.tcl
# Setup and slew repair, port buffers and scan enable tree
# ============================================================================

# Setup is repaired on the placement too, with ideal clocks, so that the tree
# stage starts from a placement whose paths already fit the period. Hold
# waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair resizes and moves drivers, so slew and capacitance are
# repaired once more before the scan enable tree is built
estimate_parasitics -placement
repair_design_helper

source $::env(LAYOUT_SCRIPTS_DIR)/scan_tree.tcl
source $::env(LAYOUT_SCRIPTS_DIR)/port_buffers.tcl
