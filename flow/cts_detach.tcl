# ============================================================================
# cts_detach.tcl
# Clock wire values and SRAM clock pins off the tree
# ============================================================================

# The tree is routed on M5 to M7, so it is estimated with M5's values and not
# the platform's clock wire, which is about three times as resistive.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the clock net before the tree is built, so that
# the tree builder balances the registers alone. The hook after the tree
# hangs each one on the register tree, early by one SRAM hold time.
set ::anole_srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    continue
  }
  lappend ::anole_srams [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::anole_srams]"
