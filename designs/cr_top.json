{
  "top": "cr_top",
  "files": [
    "rtl/cr_pkg.sv",
    "rtl/cr_tables_pkg.sv",
    "rtl/cr_adder.sv",
    "rtl/cr_angle_cordic.sv",
    "rtl/cr_block_cordic.sv",
    "rtl/cr_block_derotator.sv",
    "rtl/cr_block_estimator.sv",
    "rtl/cr_clock_gate.sv",
    "rtl/cr_config_crossing.sv",
    "rtl/cr_delay_buffer.sv",
    "rtl/cr_freq_loop.sv",
    "rtl/cr_frequency_detector.sv",
    "rtl/cr_lane.sv",
    "rtl/cr_multiplier.sv",
    "rtl/cr_nco.sv",
    "rtl/cr_reset_sync.sv",
    "rtl/cr_ring_node.sv",
    "rtl/cr_rotation_table.sv",
    "rtl/cr_slice.sv",
    "rtl/cr_slip_counter.sv",
    "rtl/cr_sram_128x64.sv",
    "rtl/cr_status_crossing.sv",
    "rtl/cr_sync.sv",
    "rtl/cr_top.sv",
    "rtl/cr_unwrap.sv",
    "rtl/cr_vector_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cr_top_tb",
    "files": [
      "tb/cr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=offsets",
      "+test=freq_step",
      "+test=block_step",
      "+test=bubbles",
      "+test=reset_mid",
      "+test=slip",
      "+test=full_scale",
      "+test=ring",
      "+test=resets",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cr_model.py",
  "macros": [
    "cr_slice",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
