# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location, one set per clock domain
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set exclude $::env(SCAN_EXCLUDE)

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [anole_matches [$inst getName] $exclude] } {
    utl::error FLW 921 "Scan flop [$inst getName] matches SCAN_EXCLUDE"
  }
  set domain [anole_flop_domain $inst]
  if { [string match none* $domain] || [string match cell:* $domain] } {
    utl::error FLW 922 "No clock port found for [$inst getName] ($domain)"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}
set total 0
dict for { domain flops } $domains {
  incr total [llength $flops]
}

# Chains for each domain in proportion to its flops, at least one each, by
# largest remainder
set shares {}
set remainders {}
set given 0
dict for { domain flops } $domains {
  set exact [expr { double($chain_count) * [llength $flops] / $total }]
  set whole [expr { max(1, int($exact)) }]
  dict set shares $domain $whole
  dict set remainders $domain [expr { $exact - $whole }]
  incr given $whole
}
set order [lsort -real -decreasing -stride 2 -index 1 $remainders]
while { $given < $chain_count } {
  foreach { domain remainder } $order {
    if { $given < $chain_count } {
      dict incr shares $domain
      incr given
    }
  }
}
if { $given > $chain_count } {
  utl::error FLW 923 "$given chains needed for [dict size $domains] domains, only $chain_count ports"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine through horizontal strips of equal flop count, then cut into
# chains of equal length
proc serpentine { flops chains } {
  set strips [expr { max(1, int(ceil(sqrt($chains)))) }]
  set by_y [lsort -integer -index 2 $flops]
  set per_strip [expr { int(ceil(double([llength $by_y]) / $strips)) }]
  set path {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set part [lrange $by_y [expr { $strip * $per_strip }] [expr { ($strip + 1) * $per_strip - 1 }]]
    if { $strip % 2 } {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    lappend path {*}$part
  }
  return $path
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 924 "Port $name is missing"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs leave their tie cells for the chain ends
set ties {}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-14s %6s %-40s %s" Chain Domain Flops First Last]
set chain 0
foreach domain [lsort [dict keys $domains]] {
  set chains [dict get $shares $domain]
  set path [serpentine [dict get $domains $domain] $chains]
  set length [expr { int(ceil(double([llength $path]) / $chains)) }]
  for { set piece 0 } { $piece < $chains } { incr piece } {
    set members [lrange $path [expr { $piece * $length }] [expr { ($piece + 1) * $length - 1 }]]
    set previous [port_net "scan_in\[$chain\]"]
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set out_port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    if { $old ne "NULL" } {
      $out_port disconnect
      lappend ties $old
    }
    $out_port connect $previous
    puts $report [format "%-6d %-14s %6d %-40s %s" $chain $domain [llength $members] \
      [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
    incr chain
  }
}
close $report

# Tie cells left without loads
set removed 0
foreach net [lsort -unique $ties] {
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

puts "Scan stitch: $total flops in $chain chains, $removed tie cells removed"
dict for { domain count } $shares {
  puts "  $domain: $count chains of [llength [dict get $domains $domain]] flops"
}
