# ============================================================================
# port_buffers.tcl
# Keep a buffer at every switching port
# ============================================================================

# Timing repair removes an input's buffer where its path has slack, and then
# the port meets a cell pin directly. Each signal input gets a buffer here if
# it has none, and its net is then left alone by later repair. Outputs are
# only checked, because their buffers must stay free for repair.

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

set block [ord::get_db_block]
set buffer_cell $::env(PORT_BUFFER)
set clock_ports {clk pclk}

proc repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set inserted 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [lsearch -exact $clock_ports $name] >= 0 || $net eq "NULL" } {
    continue
  }
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }

  # inputs
  if { [$bterm getIoType] eq "INPUT" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set buffered [expr { [llength $loads] == 1 && [repeater [[lindex $loads 0] getInst]] }]
    if { !$buffered } {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name port_buffer -net_name port_net
      incr inserted
      set net [$bterm getNet]
    }
  }

  # outputs
  if { [$bterm getIoType] eq "OUTPUT" } {
    set driver [anole_net_driver $net]
    if { $driver eq "" || ![repeater [$driver getInst]] } {
      utl::warn FLW 941 "Output $name is not driven by a buffer"
    }
    continue
  }

  $net setDoNotTouch 1
  incr kept
}

puts "Port buffers: $inserted inserted, $kept input nets kept"
