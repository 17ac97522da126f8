# ============================================================================
# macros.tcl
# Count band, replica block and map macros
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set channel $::env(MACRO_CHANNEL)
set replica_channel $::env(REPLICA_CHANNEL)
lassign [anole_core_box] core_lx core_ly core_ux core_uy
lassign [anole_notch_box] notch_lx notch_ly notch_ux notch_uy

# Snapshot macros by master, grouped by name and sorted by index
set groups [dict create count {} replica {} map {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] ne "fakeram7_64x256" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {\[([0-9]+)} $name -> index] } {
    utl::error FLW 900 "No index in the macro name $name"
  }
  foreach group {count replica map} {
    if { [string match *${group}* $name] } {
      dict lappend groups $group [list $index $name]
      break
    }
  }
}
foreach group {count replica map} {
  set sorted {}
  foreach entry [lsort -integer -index 0 [dict get $groups $group]] {
    lappend sorted [lindex $entry 1]
  }
  dict set groups $group $sorted
}
set counts [dict get $groups count]
set replicas [dict get $groups replica]
set maps [dict get $groups map]
if { [llength $counts] != 8 || [llength $replicas] != 4 || [llength $maps] != 2 } {
  utl::error FLW 901 "Expected 8 count, 4 replica and 2 map macros, found\
    [llength $counts], [llength $replicas] and [llength $maps]"
}

set master [[ord::get_db] findMaster fakeram7_64x256]
set width [anole_um [$master getWidth]]
set height [anole_um [$master getHeight]]

# Place one column of two macros, the lower one first. MY turns the pins
# east, R0 leaves them west.
set placed {}
proc place_column { names x y orient { gap "" } } {
  upvar 1 placed placed
  upvar 1 height height
  if { $gap eq "" } {
    set gap $::env(MACRO_STACK_GAP)
  }
  set x [expr { $::anole_x_grid * round($x / $::anole_x_grid) }]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lappend placed [list $name $x $y $orient]
    set y [expr { $y + $height + $gap }]
  }
}

# Count band of three columns from the west edge, pins east into their channels
set band_top [expr { $core_ly + 2 * $height + $::env(MACRO_STACK_GAP) }]
for { set column 0 } { $column < 3 } { incr column } {
  set x [expr { $core_lx + $column * ($width + $channel) }]
  place_column [lrange $counts [expr { 2 * $column }] [expr { 2 * $column + 1 }]] $x $core_ly MY
}
set band_east [expr { $core_lx + 3 * $width + 3 * $channel }]
if { $band_east > $notch_lx } {
  utl::error FLW 902 "Count band reaches x = $band_east um, past the notch at $notch_lx um"
}

# North band, flush with the north edge and centred on the replica array
set north_y [expr { $core_uy - 2 * $height - $::env(MACRO_STACK_GAP) }]
set centre [expr { ($core_lx + $core_ux) / 2.0 }]
set replica_west [expr { $centre - $replica_channel / 2.0 - $width }]
set replica_east [expr { $centre + $replica_channel / 2.0 }]
place_column [lrange $replicas 0 1] $replica_west $north_y MY
place_column [lrange $replicas 2 3] $replica_east $north_y R0
set count_north_y [expr { $core_uy - 2 * $height - $::env(COUNT_NORTH_GAP) }]
place_column [lrange $counts 6 7] [expr { $replica_west - $channel - $width }] $count_north_y \
  $::env(COUNT_NORTH_ORIENT) $::env(COUNT_NORTH_GAP)
place_column $maps [expr { $replica_east + $width + $channel }] $north_y $::env(MAP_ORIENT)
if { $north_y < $band_top + 2 * $::env(MACRO_ROWS_HALO_Y) } {
  utl::error FLW 903 "North band at y = $north_y um overlaps the count band"
}

# Partial blockages hold the cell density in front of each column's pins
set fronts [dict create]
foreach entry $placed {
  lassign $entry name x y orient
  set box [[$block findInst $name] getBBox]
  if { $orient eq "MY" } {
    set key [list [$box xMax] [expr { [$box xMax] + [anole_dbu $channel] }]]
  } else {
    set key [list [expr { [$box xMin] - [anole_dbu $channel] }] [$box xMin]]
  }
  if { [dict exists $fronts $key] } {
    lassign [dict get $fronts $key] low high
    dict set fronts $key [list [expr { min($low, [$box yMin]) }] [expr { max($high, [$box yMax]) }]]
  } else {
    dict set fronts $key [list [$box yMin] [$box yMax]]
  }
}
dict for { key span } $fronts {
  lassign $key x1 x2
  lassign $span y1 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $::env(CHANNEL_PLACE_DENSITY)
}

# Partial blockage round the notch's northwest corner, where the traffic
# between the centre and cluster 1's edge turns round the notch
set reach $::env(NOTCH_CORNER_REACH)
if { $reach > 0 } {
  lassign [anole_box_dbu [list [expr { $notch_lx - $reach }] [expr { $notch_uy - $reach }] \
    [expr { $notch_lx + $reach }] [expr { $notch_uy + $reach }]]] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $::env(NOTCH_CORNER_DENSITY)
}

# Fixed, and a table of where each went
puts [format "%-44s %9s %9s %s" Macro x y Orientation]
foreach entry $placed {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-44s %9.3f %9.3f %s" $name [anole_um [$box xMin]] [anole_um [$box yMin]] [$inst getOrient]]
}
