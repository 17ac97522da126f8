# ============================================================================
# pins.tcl
# Pin sides, and the commit and squash pins on the notch
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
lassign [anole_die_box] die_lx die_ly die_ux die_uy
lassign [anole_notch_box] notch_lx notch_ly notch_ux notch_uy

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [anole_matches [$bterm getName] $patterns] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Edges of the bounding rectangle
# ----------------------------------------------------------------------------

set decode [port_names {dec_*}]
set cluster0 [port_names {disp0_* copy0_*}]
set cluster1 [port_names {disp1_* copy1_*}]
set south [port_names {apb_* scan_* clk pclk rst_n presetn}]

# Decode enters over the map column and the replica macros, so that the map's
# wide read and snapshot buses stay east of the map and out of the channel
# that the cluster 1 traffic crosses
set decode_west [expr { $die_lx + $::env(DECODE_PIN_SPAN_WEST) * ($die_ux - $die_lx) }]
set decode_east [expr { $die_lx + $::env(DECODE_PIN_SPAN_EAST) * ($die_ux - $die_lx) }]
set_io_pin_constraint -pin_names $decode -region top:$decode_west-$decode_east
set_io_pin_constraint -pin_names $cluster0 -region left:*
set_io_pin_constraint -pin_names $cluster1 -region right:$notch_uy-$die_uy
set_io_pin_constraint -pin_names $south -region bottom:$die_lx-$notch_lx

# The die's edges along the notch take no pins from the placer, nor do the
# west and east edges beside a macro that stands flush with the core, since
# the macro blocks M1 to M4 there.
set excludes [list bottom:$notch_lx-$die_ux right:$die_ly-$notch_uy]
lassign [anole_core_box] core_lx core_ly core_ux core_uy
set clearance $::env(PIN_MACRO_CLEARANCE)
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set low [expr { max($die_ly, [anole_um [$box yMin]] - $clearance) }]
  set high [expr { min($die_uy, [anole_um [$box yMax]] + $clearance) }]
  if { [anole_um [$box xMin]] - $core_lx < $clearance } {
    lappend excludes left:$low-$high
  }
  if { $core_ux - [anole_um [$box xMax]] < $clearance } {
    lappend excludes right:$low-$high
  }
}
set exclude_args {}
foreach region $excludes {
  lappend exclude_args -exclude $region
}
set ::env(PLACE_PINS_ARGS) [concat $exclude_args \
  [expr { [info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : "" }]]

# ----------------------------------------------------------------------------
# Notch edges
# ----------------------------------------------------------------------------

# Evenly spaced pins on one track layer along a notch edge. The pin shape
# stands on the block's side of the edge.
proc notch_pins { names layer_name edge fixed from to } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [anole_um [$layer getWidth]]
  set depth $::env(NOTCH_PIN_DEPTH)
  set grid [$block findTrackGrid $layer]
  if { $edge eq "west" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [anole_um $origin]
  set step [anole_um $step]
  set tracks [expr { int(($to - $from) / $step) }]
  set stride [expr { $tracks / ([llength $names] + 1) }]
  set first [expr { ceil(($from - $origin) / $step) }]
  set index 0
  foreach name $names {
    incr index
    set centre [expr { $origin + ($first + $index * $stride) * $step }]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    if { $edge eq "west" } {
      set box [list [expr { $fixed - $depth }] [expr { $centre - $width / 2 }] \
        $fixed [expr { $centre + $width / 2 }]]
    } else {
      set box [list [expr { $centre - $width / 2 }] $fixed \
        [expr { $centre + $width / 2 }] [expr { $fixed + $depth }]]
    }
    lassign [anole_box_dbu $box] x1 y1 x2 y2
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  puts "[llength $names] pins on the notch's $edge edge on $layer_name, every\
    [format %.3f [expr { $stride * $step }]] um"
}

# Commit lanes south to north, each valid bit beside its register
set commit {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  lappend commit "cmt_valid\[$lane\]"
  for { set bit 0 } { $bit < 9 } { incr bit } {
    lappend commit "cmt_preg\[[expr { 9 * $lane + $bit }]\]"
  }
}
foreach name [port_names {cmt_ckfree*}] {
  lappend commit $name
}
if { [llength $commit] != [llength [port_names {cmt_*}]] } {
  utl::error FLW 911 "Commit ports differ from the eight lanes and the frees"
}
notch_pins $commit $::env(NOTCH_WEST_PIN_LAYER) west $notch_lx $core_ly $notch_uy
notch_pins [port_names {sq_*}] $::env(NOTCH_NORTH_PIN_LAYER) north $notch_uy $notch_lx $core_ux
