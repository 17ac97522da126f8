# ============================================================================
# bumps.tcl
# Feed points under the bump sites for the drop analysis
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
lassign [anole_die_box] die_lx die_ly die_ux die_uy
lassign [anole_core_box] core_lx core_ly core_ux core_uy
lassign [anole_notch_box] notch_lx notch_ly notch_ux notch_uy

# M9 straps of each supply net, {x1 y1 x2 y2} in microns
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps($name) [list [anole_um [$sbox xMin]] [anole_um [$sbox yMin]] \
        [anole_um [$sbox xMax]] [anole_um [$sbox yMax]]]
    }
  }
}

# Checkerboard of pads centred on the die, clear of the notch and the edges
set columns [expr { int(($die_ux - $die_lx) / $pitch) }]
set rows [expr { int(($die_uy - $die_ly) / $pitch) }]
set x0 [expr { $die_lx + ($die_ux - $die_lx - ($columns - 1) * $pitch) / 2.0 }]
set y0 [expr { $die_ly + ($die_uy - $die_ly - ($rows - 1) * $pitch) / 2.0 }]
set half [expr { $pad / 2.0 }]
set points(VDD) {}
set points(VSS) {}
set sites(VDD) 0
set sites(VSS) 0
set feeds(VDD) 0
set feeds(VSS) 0
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x [expr { $x0 + $column * $pitch }]
    set y [expr { $y0 + $row * $pitch }]
    if { $x - $half < $core_lx || $x + $half > $core_ux || $y - $half < $core_ly || $y + $half > $core_uy } {
      continue
    }
    if { $x + $half > $notch_lx && $y - $half < $notch_uy } {
      continue
    }
    set net [expr { ($column + $row) % 2 ? "VSS" : "VDD" }]
    set found 0
    lappend points($net) [format "# bump at %.1f, %.1f" $x $y]
    foreach strap $straps($net) {
      lassign $strap x1 y1 x2 y2
      if { $x2 < $x - $half || $x1 > $x + $half } {
        continue
      }
      set centre [expr { ($x1 + $x2) / 2.0 }]
      foreach offset [list [expr { -$pad / 3.0 }] 0 [expr { $pad / 3.0 }]] {
        set py [expr { $y + $offset }]
        if { $py >= $y1 && $py <= $y2 } {
          lappend points($net) [list $centre $py]
          incr found
        }
      }
    }
    if { $found } {
      incr sites($net)
      incr feeds($net) $found
    } else {
      set points($net) [lrange $points($net) 0 end-1]
    }
  }
}

# Lines for the [power] table of the sign-off configuration
set out [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $out "# Feed points on M9 under bump pads of $pad um, every $pitch um, VDD and VSS alternating"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  foreach point $points($net) {
    if { [string match "#*" $point] } {
      puts $out "  $point"
    } else {
      puts $out [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
  }
  puts $out "\]"
  puts "$net: $sites($net) bump sites, $feeds($net) feed points"
}
close $out
