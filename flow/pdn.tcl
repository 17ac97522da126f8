# ============================================================================
# pdn.tcl
# Rails, macro straps and the M8/M9 mesh
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/procs.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps take the via stacks from the rails, so that no stack meets an M8
# strap of the other net and M6 keeps its tracks between the M8 straps. Their
# pitch bounds the length of rail that a stack feeds.
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STACK_WIDTH) \
  -spacing $::env(PDN_STACK_SPACING) -pitch $::env(PDN_STACK_PITCH) \
  -offset $::env(PDN_STACK_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) \
  -spacing $::env(PDN_MESH_SPACING) -pitch $::env(PDN_M8_PITCH) \
  -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) \
  -spacing $::env(PDN_MESH_SPACING) -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_MESH_OFFSET)

# Cut pitches keep the V6, V7 and V8 arrays to the deck's via spacing. The
# stacks from M5 to M8 are held to two rows of cuts. Spread over the whole
# M8 strap they block 24 M6 tracks each, and over the macros, where M6 is
# the only horizontal layer, they took 30% of its tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps land on the macros' M4 supply bars and rise to the M8 straps
define_pdn_grid -macro -cells fakeram7_64x256 -name sram -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_MACRO_WIDTH) \
  -spacing $::env(PDN_MACRO_SPACING) -pitch $::env(PDN_MACRO_PITCH) \
  -offset $::env(PDN_MACRO_OFFSET)

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(PDN_STACK_ROWS)
