# ============================================================================
# pins.tcl
# Pin sides, and the commit and squash pins on the notch
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
lassign [anole_die_box] die_lx die_ly die_ux die_uy
lassign [anole_notch_box] notch_lx notch_ly notch_ux notch_uy
lassign [anole_core_box] core_lx core_ly core_ux core_uy
set macro_height [anole_um [[[ord::get_db] findMaster $::env(SRAM_MASTER)] getHeight]]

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
set cluster0 [port_names {disp0_uop* copy0_op*}]
set cluster1 [port_names {disp1_uop* copy1_op*}]
set handshake0 [lmap name [port_names {disp0_* copy0_*}] {
  if { $name in $cluster0 } continue
  set name
}]
set handshake1 [lmap name [port_names {disp1_* copy1_*}] {
  if { $name in $cluster1 } continue
  set name
}]
set south [port_names {apb_* scan_* clk pclk rst_n presetn}]

# Decode enters over the map column and the replica macros, so that the map's
# wide read and snapshot buses stay east of the map and out of the channel
# that the cluster 1 traffic crosses
set decode_west [expr { $die_lx + $::env(DECODE_PIN_SPAN_WEST) * ($die_ux - $die_lx) }]
set decode_east [expr { $die_lx + $::env(DECODE_PIN_SPAN_EAST) * ($die_ux - $die_lx) }]
set_io_pin_constraint -pin_names $decode -region top:$decode_west-$decode_east

# Each cluster's micro-op and copy buses are spread in equal slices over the
# free part of its edge, in name order, so that they fan out over the north
# band instead of bunching at the height of their registers and filling the
# corridor between the bands. The valid and ready pins are left to the
# placer anywhere on that part of the edge, because the ready inputs start
# the tightest paths of the block.
proc spread_pins { names edge low high slices } {
  set count [llength $names]
  set step [expr { ($high - $low) / double($slices) }]
  for { set slice 0 } { $slice < $slices } { incr slice } {
    set first [expr { $slice * $count / $slices }]
    set last [expr { ($slice + 1) * $count / $slices - 1 }]
    set from [expr { $low + $slice * $step }]
    set to [expr { $low + ($slice + 1) * $step }]
    set_io_pin_constraint -pin_names [lrange $names $first $last] \
      -region [format "%s:%.3f-%.3f" $edge $from $to]
  }
}
set slices $::env(CLUSTER_PIN_SLICES)
set west_low [expr { $core_ly + 2 * $macro_height + $::env(MACRO_STACK_GAP) + $::env(PIN_MACRO_CLEARANCE) }]
spread_pins $cluster0 left $west_low $die_uy $slices
spread_pins $cluster1 right $notch_uy $die_uy $slices
set_io_pin_constraint -pin_names $handshake0 -region left:$west_low-$die_uy
set_io_pin_constraint -pin_names $handshake1 -region right:$notch_uy-$die_uy
set_io_pin_constraint -pin_names $south -region bottom:$die_lx-$notch_lx

# The die's edges along the notch take no pins from the placer, nor do the
# west and east edges beside a macro that stands flush with the core, since
# the macro blocks M1 to M4 there.
set excludes [list bottom:$notch_lx-$die_ux right:$die_ly-$notch_uy]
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

# Supply straps of one layer as {x1 y1 x2 y2} in database units
proc layer_straps { layer_name } {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name } {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

proc clear_of_straps { boxes x1 y1 x2 y2 gap } {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 + $gap && $x2 > $bx1 - $gap && $y1 < $by2 + $gap && $y2 > $by1 - $gap } {
      return 0
    }
  }
  return 1
}

# Evenly spaced pins on one track layer along a notch edge. The pin shape
# stands on the block's side of the edge. Tracks within the wide-metal
# spacing of a supply strap of the same layer are skipped, because the
# router can neither reach nor mend a pin there.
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
  set straps [layer_straps $layer_name]
  set gap [anole_dbu $::env(PIN_STRAP_SPACING)]

  # Pin boxes of every free track along the edge
  set free {}
  set first [expr { ceil(($from - $origin) / $step) }]
  set tracks [expr { int(($to - $from) / $step) }]
  for { set track 1 } { $track < $tracks } { incr track } {
    set centre [expr { $origin + ($first + $track) * $step }]
    if { $edge eq "west" } {
      set box [list [expr { $fixed - $depth }] [expr { $centre - $width / 2 }] \
        $fixed [expr { $centre + $width / 2 }]]
    } else {
      set box [list [expr { $centre - $width / 2 }] $fixed \
        [expr { $centre + $width / 2 }] [expr { $fixed + $depth }]]
    }
    set box [anole_box_dbu $box]
    if { [clear_of_straps $straps {*}$box $gap] } {
      lappend free $box
    }
  }
  set count [llength $names]
  if { [llength $free] < $count } {
    utl::error FLW 912 "Only [llength $free] free tracks on the notch's $edge edge for $count pins"
  }

  set index 0
  foreach name $names {
    incr index
    set box [lindex $free [expr { int(round($index * [llength $free] / double($count + 1))) }]]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
  }
  puts [format "%d pins on the notch's %s edge on %s, %d of %d tracks clear of straps" \
    $count $edge $layer_name [llength $free] [expr { $tracks - 1 }]]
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
