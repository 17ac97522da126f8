# ============================================================================
# route_layers.tcl
# Notch clearance, pins off straps and M6 capacity
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]

# The commit, squash and some scan pins end on the notch's west and north
# edges, where the notch obstruction starts. The router counts a pin that
# touches an obstruction as a short and an end-of-line fault, so the
# obstruction steps back from those two edges by a clearance narrower than
# any wire with its spacing.
set clearance [anole_dbu $::env(NOTCH_ROUTE_CLEARANCE)]
lassign [anole_box_dbu [anole_notch_box]] notch_x1 notch_y1 notch_x2 notch_y2
set moved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] != $notch_x1 || [$box yMax] != $notch_y2 } {
    continue
  }
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [expr { $x1 + $clearance }] $y1 $x2 [expr { $y2 - $clearance }]
  incr moved
}
puts "Notch obstructions stepped back from the pin edges: $moved"

# Pins on the notch edges are spaced evenly along a track layer, and a few
# land on a supply strap of that layer, which the router cannot mend and
# extraction refuses. Each such pin moves along its edge to the nearest track
# that keeps the wide-metal spacing from every strap.
set spacing [anole_dbu $::env(PIN_STRAP_SPACING)]
set straps [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      dict lappend straps [[$sbox getTechLayer] getName] \
        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc anole_clashes { boxes x1 y1 x2 y2 gap } {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 + $gap && $x2 > $bx1 - $gap && $y1 < $by2 + $gap && $y2 > $by1 - $gap } {
      return 1
    }
  }
  return 0
}

set shifted 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if { ![dict exists $straps $name] } {
        continue
      }
      set boxes [dict get $straps $name]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if { ![anole_clashes $boxes $x1 $y1 $x2 $y2 $spacing] } {
        continue
      }
      set pitch [$layer getPitch]
      set along_x [expr { [$layer getDirection] eq "VERTICAL" }]
      for { set step 1 } { $step < 200 } { incr step } {
        set offset [expr { ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch }]
        set dx [expr { $along_x ? $offset : 0 }]
        set dy [expr { $along_x ? 0 : $offset }]
        if { ![anole_clashes $boxes [expr { $x1 + $dx }] [expr { $y1 + $dy }] \
          [expr { $x2 + $dx }] [expr { $y2 + $dy }] $spacing] } {
          break
        }
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr { $x1 + $dx }] [expr { $y1 + $dy }] \
        [expr { $x2 + $dx }] [expr { $y2 + $dy }]
      puts [format "Pin %s moved %.3f um off a supply strap on %s" [$bterm getName] \
        [anole_um $offset] $name]
      incr shifted
    }
  }
}
puts "Pins moved off supply straps: $shifted"

# M6 is the only horizontal layer over the macros, where its wires run
# straight across without pins. It keeps less in reserve than the platform's
# 25% so that the macro columns can be crossed. The grid's via stacks are
# kept small for the same reason.
set_global_routing_layer_adjustment M6 $::env(ROUTE_M6_ADJUSTMENT)
