# ============================================================================
# channels.tcl
# Lift the macro channels' partial blockages before legalization
# ============================================================================

# The legalizer takes any blockage as hard, and the endcaps beside the
# macros stand inside these, so they go once global placement has used them.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if { $density > 0 && $density < 100 } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "Channel blockages lifted: $lifted"
