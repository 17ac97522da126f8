# ============================================================================
# floorplan.tcl
# Notch keep-out after the floorplan, then the scan swap
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
lassign [anole_notch_box] notch_lx notch_ly notch_ux notch_uy
lassign [anole_box_dbu [anole_notch_box]] notch_x1 notch_y1 notch_x2 notch_y2
puts [format "Notch %.3f %.3f %.3f %.3f um" $notch_lx $notch_ly $notch_ux $notch_uy]

# Cells, wires and grid stay out
odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $notch_x2 $notch_y2
  }
}

# Rows stop at the notch. The row standing on its north edge goes too, so
# that no rail lies half inside it.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] > $notch_y2 || [$box xMax] <= $notch_x1 } {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set pitch [$row getSpacing]
  set sites [expr { ($notch_x1 - $origin_x) / $pitch }]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $pitch
  }
  incr cut
}
puts "Rows cut at the notch: $cut"

source $::env(LAYOUT_SCRIPTS_DIR)/scan_replace.tcl
