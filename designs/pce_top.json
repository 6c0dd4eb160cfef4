{
  "top": "pce_top",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_weights_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_history.sv",
    "rtl/pce_part_input.sv",
    "rtl/pce_demod.sv",
    "rtl/pce_accum.sv",
    "rtl/pce_history.sv",
    "rtl/pce_demix.sv",
    "rtl/pce_coef_bank.sv",
    "rtl/pce_cancel.sv",
    "rtl/pce_part_regs.sv",
    "rtl/pce_part.sv",
    "rtl/pce_sync_bit.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_sram_matrix.sv",
    "rtl/pce_sram_table.sv",
    "rtl/pce_apb_bridge.sv",
    "rtl/pce_regs.sv",
    "rtl/pce_gather.sv",
    "rtl/pce_interp.sv",
    "rtl/pce_coef_dist.sv",
    "rtl/pce_table.sv",
    "rtl/pce_stream.sv",
    "rtl/pce_out_retime.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_ref_pkg.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pilots_far",
      "+test=gaps",
      "+test=gaps +seed=2",
      "+test=core_reset",
      "+test=skew",
      "+test=skew_far",
      "+test=skew_wrap",
      "+test=apb",
      "+test=steps",
      "+test=disable",
      "+test=reset_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "pce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_top/config.mk",
    "sdc": [
      "constraints/pce_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_bits_per_cycle",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
