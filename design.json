{
  "top": "anole_ren",
  "files": [
    "rtl/anole_ren_pkg.sv",
    "rtl/ren_sync.sv",
    "rtl/ren_reset_sync.sv",
    "rtl/ren_clock_gate.sv",
    "rtl/ren_port_gate.sv",
    "rtl/ren_sram_64x256.sv",
    "rtl/ren_count_slice.sv",
    "rtl/ren_count_array.sv",
    "rtl/ren_free_queue.sv",
    "rtl/ren_checkpoint.sv",
    "rtl/ren_state.sv",
    "rtl/ren_decode_queue.sv",
    "rtl/ren_idiom.sv",
    "rtl/ren_map.sv",
    "rtl/ren_rename.sv",
    "rtl/ren_replica.sv",
    "rtl/ren_copy_sched.sv",
    "rtl/ren_dispatch.sv",
    "rtl/ren_disp_link.sv",
    "rtl/ren_copy_link.sv",
    "rtl/ren_back.sv",
    "rtl/ren_apb_counters.sv",
    "rtl/ren_apb.sv",
    "rtl/anole_ren.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0714, "target_ns": 1.0714},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "anole_ren_tb",
    "files": [
      "model/anole_ren_model.sv",
      "tb/anole_ren_stim.sv",
      "tb/anole_ren_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=squash",
      "+test=stall_squash",
      "+test=copies",
      "+test=alias",
      "+test=replica",
      "+test=limits",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=held_copies"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anole_ren_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["flow/anole_ren_func.sdc", "flow/anole_ren_shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
