# ============================================================================
# write_def.tcl
# Write a stage's database as DEF for exchange
# ============================================================================

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF_OUT)
