# ============================================================================
# write_def.tcl
# Write a stage's database as DEF for exchange
# ============================================================================

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF_OUT)

# Netlist for the equivalence proof, without the physical-only cells
if { [info exists ::env(LAYOUT_VERILOG_OUT)] } {
  write_verilog $::env(LAYOUT_VERILOG_OUT)
}
