// ============================================================================
// anole_ren.f
// Source files of anole_ren in dependency order
// ============================================================================

rtl/anole_ren_pkg.sv
rtl/ren_sync.sv
rtl/ren_reset_sync.sv
rtl/ren_clock_gate.sv
rtl/ren_port_gate.sv
rtl/ren_sram_64x256.sv
rtl/ren_count_slice.sv
rtl/ren_count_array.sv
rtl/ren_free_queue.sv
rtl/ren_checkpoint.sv
rtl/ren_state.sv
rtl/ren_decode_queue.sv
rtl/ren_idiom.sv
rtl/ren_map.sv
rtl/ren_rename.sv
rtl/ren_replica.sv
rtl/ren_copy_sched.sv
rtl/ren_dispatch.sv
rtl/ren_disp_link.sv
rtl/ren_copy_link.sv
rtl/ren_back.sv
rtl/ren_apb_counters.sv
rtl/ren_apb.sv
rtl/anole_ren.sv
rtl/sim/fakeram7_64x256.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
sim/cells/AO22x1_ASAP7_75t_R.sv
