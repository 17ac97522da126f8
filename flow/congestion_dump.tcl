# ============================================================================
# congestion_dump.tcl
# Gcell usage, cells, nets and guides of a routed grid
# ============================================================================

# LAYOUT_GLOBAL_ROUTE is "stage" for a database that the routing stage has
# routed, "route" to route a placement here as that stage would, so that it
# can be judged without the clock tree, and "none" for cells and nets alone.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(CONGESTION_DIR)
file mkdir $out

set mode $::env(LAYOUT_GLOBAL_ROUTE)
if { $mode eq "route" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FASTROUTE_TCL)
  source $::env(LAYOUT_SCRIPTS_DIR)/route_layers.tcl
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $out/congestion.rpt -verbose
  write_guides $out/route.guide
} elseif { $mode eq "stage" } {
  file copy -force $::env(CONGESTION_REPORT) $out/congestion.rpt
  file copy -force $::env(ROUTE_GUIDE) $out/route.guide
}

set grid [$block getGCellGrid]
if { $mode ne "none" && $grid eq "NULL" } {
  error "The database holds no gcell grid: it was not globally routed"
}

# ============================================================================
# Gcells
# ============================================================================

# Capacity and usage summed over the signal layers, one line a gcell, with
# horizontal and vertical layers apart
proc dump_gcells { grid path } {
  set layers {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    if { [$layer getName] eq $::env(MIN_ROUTING_LAYER) } {
      set inside 1
    }
    if { $inside } {
      lappend layers $layer
    }
    if { [$layer getName] eq $::env(MAX_ROUTING_LAYER) } {
      break
    }
  }

  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set file [open $path w]
  puts $file "units [[ord::get_db_block] getDbUnitsPerMicron]"
  puts $file "x [join $xs { }]"
  puts $file "y [join $ys { }]"
  for { set y 0 } { $y < [llength $ys] } { incr y } {
    for { set x 0 } { $x < [llength $xs] } { incr x } {
      set line [list $x $y]
      foreach direction { HORIZONTAL VERTICAL } {
        set capacity 0
        set usage 0
        foreach layer $layers {
          if { [$layer getDirection] eq $direction } {
            set capacity [expr { $capacity + [$grid getCapacity $layer $x $y] }]
            set usage [expr { $usage + [$grid getUsage $layer $x $y] }]
          }
        }
        lappend line [expr { round($capacity) }] [expr { round($usage) }]
      }
      puts $file [join $line { }]
    }
  }
  close $file
}

if { $mode ne "none" } {
  dump_gcells $grid $out/gcells.txt
}

# ============================================================================
# Cells and macros
# ============================================================================

set die [$block getDieArea]
set file [open $out/cells.txt w]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  set kind [expr { [$master isBlock] ? "macro" : "cell" }]
  puts $file [format "%s %s %s %d %d %d %d" $kind [$inst getName] [$master getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $file

# ============================================================================
# Signal nets
# ============================================================================

# Driver first, then the loads, by instance name. Clock, supply and scan
# enable nets are left out, as they join cells of every unit.
set file [open $out/nets.txt w]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64 } {
    continue
  }
  set driver "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [$iterm isOutputSignal] } {
      set driver $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driver "port:[$bterm getName]"
    }
  }
  puts $file "[$net getName] $driver [join $loads { }]"
}
close $file
puts "Congestion data written to $out"
