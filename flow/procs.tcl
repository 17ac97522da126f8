# ============================================================================
# procs.tcl
# Geometry and clock procedures shared by the layout hooks
# ============================================================================

# Snap grids in microns. 0.432 um holds whole sites and M5 tracks, 2.16 um
# whole rows and M4 tracks, so that macros and notch edges land on both.
set ::anole_x_grid 0.432
set ::anole_y_grid 2.16

proc anole_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc anole_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc anole_snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# Die and core rectangles in microns, {lx ly ux uy}
proc anole_die_box { } {
  set box [[ord::get_db_block] getDieArea]
  return [list [anole_um [$box xMin]] [anole_um [$box yMin]] \
    [anole_um [$box xMax]] [anole_um [$box yMax]]]
}

proc anole_core_box { } {
  set box [[ord::get_db_block] getCoreArea]
  return [list [anole_um [$box xMin]] [anole_um [$box yMin]] \
    [anole_um [$box xMax]] [anole_um [$box yMax]]]
}

# Southeast notch, {lx ly ux uy} in microns. Its west and north edges are
# taken from the bounding rectangle and snapped to the core's grid, and it
# reaches the die's south and east edges.
proc anole_notch_box { } {
  lassign [anole_die_box] die_lx die_ly die_ux die_uy
  lassign [anole_core_box] core_lx core_ly core_ux core_uy
  set width [expr { $die_ux - $die_lx }]
  set height [expr { $die_uy - $die_ly }]
  set west [expr { $die_ux - $::env(NOTCH_WIDTH_FRACTION) * $width }]
  set north [expr { $die_ly + $::env(NOTCH_HEIGHT_FRACTION) * $height }]
  set west [expr { $core_lx + [anole_snap [expr { $west - $core_lx }] $::anole_x_grid] }]
  set north [expr { $core_ly + [anole_snap [expr { $north - $core_ly }] $::anole_y_grid] }]
  return [list $west $die_ly $die_ux $north]
}

proc anole_box_dbu { box } {
  set result {}
  foreach value $box {
    lappend result [anole_dbu $value]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Clocks and flip-flops
# ----------------------------------------------------------------------------

# Output pin driving a net, or the input port that drives it
proc anole_net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Single input of a buffer, inverter or clock gate on a clock path
proc anole_clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    return [$inst findITerm A]
  }
  return ""
}

# Clock port that reaches a net through buffers, inverters and gates,
# suffixed with _inv for an odd number of inversions
proc anole_clock_root { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" || $net eq "" } {
      return "none"
    }
    set driver [anole_net_driver $net]
    if { $driver eq "" } {
      return "none"
    }
    if { [string match "*dbBTerm*" $driver] } {
      set root [$driver getName]
      if { $inversions % 2 } {
        append root _inv
      }
      return $root
    }
    set inst [$driver getInst]
    set input [anole_clock_input $inst]
    if { $input eq "" } {
      return "cell:[$inst getName]"
    }
    if { [regexp {^(INV|CKINV)} [[$inst getMaster] getName]] } {
      incr inversions
    }
    set net [$input getNet]
  }
  return "none"
}

# Clock domain of a flip-flop, as its root port and active edge
proc anole_flop_domain { inst } {
  set root [anole_clock_root [[$inst findITerm CLK] getNet]]
  set master [[$inst getMaster] getName]
  set negative [regexp {^(DFFL|SDFL)} $master]
  if { [string match *_inv $root] } {
    set root [string range $root 0 end-4]
    set negative [expr { !$negative }]
  }
  return [expr { $negative ? "$root/fall" : "$root/rise" }]
}

# True when a name matches one of the glob patterns
proc anole_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Nets taken round the macros
# ============================================================================

# Half perimeter of a net's cell centres and pins, in um
proc anole_net_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [anole_um [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]]
}

# Of the named signal nets, those whose routed wire is over twice their
# half perimeter, each with a length bound of 1.3 times that plus 10 um
proc anole_detoured_nets { names } {
  set block [ord::get_db_block]
  set detoured {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set box [anole_net_box $net]
    if { [anole_um [$wire getLength]] > 2.0 * $box } {
      lappend detoured [list $name [expr { int(1.3 * $box) + 10 }]]
    }
  }
  return $detoured
}
