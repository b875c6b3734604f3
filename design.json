{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/re_input.sv",
    "rtl/gold_gen.sv",
    "rtl/pilot_ls.sv",
    "rtl/dmrs_buffer.sv",
    "rtl/csa_sum.sv",
    "rtl/pilot_window.sv",
    "rtl/wiener_interp.sv",
    "rtl/rotator.sv",
    "rtl/trs_correlator.sv",
    "rtl/track_loop.sv",
    "rtl/metal_revision.sv",
    "rtl/apb_regs.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "chest_tb",
    "files": ["tb/chest_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dmrs_average",
      "+test=trs_slots",
      "+test=static_delay",
      "+test=protocol_errors",
      "+test=small_symbol",
      "+test=dsp_reset",
      "+test=apb_reset",
      "+test=apply_pending",
      "+test=loop_updates",
      "+test=kernel_access",
      "+test=kernel_rewrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chest_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["TS 38.211", "Partitioned multiplier, add-reduce stages", "Partitioned multiplier, product terms"]}
}
