# ============================================================================
# abstract.tcl
# LEF abstract and netlists of a routed database
# ============================================================================

if { [info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

read_db $::env(VIEW_ODB)

# Every routing layer is blocked over the die, so the top sees only the
# pins and routes over nothing inside
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/anole_ren.lef

write_verilog $::env(VIEW_DIR)/anole_ren.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/anole_ren_pg.v
