# ============================================================================
# scan_replace.tcl
# Swap flip-flops for their scan twins
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set exclude $::env(SCAN_EXCLUDE)

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Flip-flop behind a D pin, through buffers and inverters
proc anole_upstream_flop { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    set driver [anole_net_driver $net]
    if { $driver eq "" || [string match "*dbBTerm*" $driver] } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Plain flip-flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    lappend flops $inst
    set domain($inst) [anole_flop_domain $inst]
  }
}

# Synchronizers stay out by name, and so does any flop fed straight from
# another clock domain, with the flop behind it
foreach inst $flops {
  set source [anole_upstream_flop [$inst findITerm D]]
  if { $source ne "" && [info exists domain($source)] && $domain($source) ne $domain($inst) } {
    set first($inst) 1
  }
}
set kept_by_name 0
set kept_as_crossing 0
foreach inst $flops {
  set name [$inst getName]
  if { [anole_matches $name $exclude] } {
    set skip($inst) 1
    incr kept_by_name
    continue
  }
  set source [anole_upstream_flop [$inst findITerm D]]
  if { [info exists first($inst)] || ($source ne "" && [info exists first($source)]) } {
    set skip($inst) 1
    incr kept_as_crossing
    if { $kept_as_crossing <= 10 } {
      puts "Crossing kept out of scan: $name"
    }
  }
}

# Swap
set swapped 0
set inverted 0
set unscannable {}
foreach inst $flops {
  if { [info exists skip($inst)] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_(.*)$} $master -> edge has_qn drive vt] } {
    lappend unscannable "[$inst getName] ($master)"
    continue
  }
  # The twin is LVT, as synthesis maps every flop. The floorplan's repair
  # may have swapped a flop to a slower Vt, and the twin, which repair then
  # leaves alone, would keep it for good.
  set twin [$db findMaster SDF${edge}x[expr { min($drive, 4) }]_ASAP7_75t_$::env(SCAN_FLOP_VT)]
  if { $twin eq "NULL" } {
    lappend unscannable "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set out_pin [expr { $has_qn eq "N" ? "QN" : "Q" }]
  set out_net [[$inst findITerm $out_pin] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach { pin net } [list D $d_net CLK $clk_net SE $scan_en_net] {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }

  # A flop with Q only gets an inverter behind the twin's QN
  if { $out_pin eq "Q" && $out_net ne "NULL" } {
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_inv]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $out_net
    incr inverted
  } elseif { $out_net ne "NULL" } {
    [$scan findITerm QN] connect $out_net
  }
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $inverted with an inverter"
puts "Scan swap: $kept_by_name kept out by name, $kept_as_crossing as crossings"
puts "Scan swap: [llength $unscannable] without a scan twin"
foreach entry [lrange $unscannable 0 19] {
  puts "  $entry"
}
