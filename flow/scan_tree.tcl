# ============================================================================
# scan_tree.tcl
# Buffer tree for the scan enable
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set fanout $::env(SCAN_EN_FANOUT)
set buffer_master [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]

# Split a list of {object x y} in two along its longer side until each part
# holds at most the fanout
proc split_by_location { items fanout } {
  if { [llength $items] <= $fanout } {
    return [list $items]
  }
  set xs [lsort -integer -index 1 $items]
  set ys [lsort -integer -index 2 $items]
  set width [expr { [lindex $xs end 1] - [lindex $xs 0 1] }]
  set height [expr { [lindex $ys end 2] - [lindex $ys 0 2] }]
  set sorted [expr { $width >= $height ? $xs : $ys }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
    [split_by_location [lrange $sorted $half end] $fanout]]
}

# A repeater under the port is pure when all it drives, through more
# repeaters, is scan enable pins. Pure repeaters give way to the tree, and
# their pins become its sinks.
proc repeater_input { inst } {
  if { [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
    return [$inst findITerm A]
  }
  return ""
}

proc collect_sinks { net inversions } {
  upvar 1 items items
  upvar 1 old_repeaters old_repeaters
  set pure 1
  set found {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE" } {
      if { $inversions % 2 } {
        utl::error FLW 931 "Scan enable reaches [$inst getName] inverted"
      }
      lassign [$inst getLocation] x y
      lappend found [list $iterm $x $y]
    } elseif { [repeater_input $inst] ne "" } {
      set step [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      set result [collect_sinks [[$inst findITerm Y] getNet] [expr { $inversions + $step }]]
      if { [lindex $result 0] } {
        lappend repeaters $inst {*}[lindex $result 2]
        lappend found {*}[lindex $result 1]
      } else {
        set pure 0
      }
    } else {
      set pure 0
    }
  }
  if { $pure } {
    return [list 1 $found $repeaters]
  }
  # Pins below a mixed net keep their repeaters; pure branches still go
  lappend items {*}$found
  lappend old_repeaters {*}$repeaters
  return [list 0 {} {}]
}

set root_net [[$block findBTerm scan_en] getNet]
set items {}
set old_repeaters {}
set result [collect_sinks $root_net 0]
if { [lindex $result 0] } {
  lappend items {*}[lindex $result 1]
  lappend old_repeaters {*}[lindex $result 2]
}

# Remove the pure repeaters and leave their pins on no net
foreach inst $old_repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
set sinks [llength $items]

# One level of buffers at a time, from the sinks up
set level 0
set buffers 0
while { [llength $items] > $fanout } {
  incr level
  set next {}
  set group 0
  foreach cluster [split_by_location $items $fanout] {
    # Nets and instances share one name space in Verilog
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$group"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$group"]
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign $item object x y
      incr sum_x $x
      incr sum_y $y
      if { [string match "*dbITerm*" $object] } {
        $object disconnect
        $object connect $net
      } else {
        [$object findITerm A] disconnect
        [$object findITerm A] connect $net
      }
    }
    [$buffer findITerm Y] connect $net
    set x [expr { $sum_x / [llength $cluster] }]
    set y [expr { $sum_y / [llength $cluster] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $buffer $x $y]
    incr group
    incr buffers
  }
  set items $next
}

# The port drives the top level
foreach item $items {
  set object [lindex $item 0]
  if { [string match "*dbInst*" $object] } {
    [$object findITerm A] connect $root_net
  } else {
    $object connect $root_net
  }
}

# Supply pins of the new buffers
global_connect

puts "Scan enable: [llength $old_repeaters] repeaters removed, $sinks sinks under\
  $buffers buffers in $level levels, fanout $fanout at most"
