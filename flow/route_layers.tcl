# ============================================================================
# route_layers.tcl
# Notch clearance, pin check and M6 capacity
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

# The pin script keeps every pin clear of the supply straps of its layer.
# A pin on a strap cannot be reached, and extraction refuses it, so one
# that is found here stops the flow.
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

set on_straps {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if { ![dict exists $straps $name] } {
        continue
      }
      foreach strap [dict get $straps $name] {
        lassign $strap x1 y1 x2 y2
        if { [$box xMin] < $x2 + $spacing && [$box xMax] > $x1 - $spacing
          && [$box yMin] < $y2 + $spacing && [$box yMax] > $y1 - $spacing } {
          lappend on_straps "[$bterm getName] ($name)"
          break
        }
      }
    }
  }
}
if { [llength $on_straps] > 0 } {
  utl::error FLW 950 "Pins within [anole_um $spacing] um of a supply strap, [llength $on_straps] in all:\
    [lrange $on_straps 0 9]"
}
puts "Pins clear of the supply straps: [llength [$block getBTerms]]"

# M6 is the only horizontal layer over the macros, where its wires run
# straight across without pins. It keeps less in reserve than the platform's
# 25% so that the macro columns can be crossed. The grid's via stacks are
# kept small for the same reason.
set_global_routing_layer_adjustment M6 $::env(ROUTE_M6_ADJUSTMENT)
