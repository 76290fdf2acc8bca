{
  "top": "bkr_top",
  "files": [
    "rtl/bkr_pkg.sv",
    "rtl/bkr_clock_gate.sv",
    "rtl/bkr_accum_rf.sv",
    "rtl/bkr_lane_scheduler.sv",
    "rtl/bkr_slice_buffer.sv",
    "rtl/bkr_tap_unit.sv",
    "rtl/bkr_tile.sv",
    "rtl/bkr_sync_2ff.sv",
    "rtl/bkr_reset_sync.sv",
    "rtl/bkr_top_reset_pipe.sv",
    "rtl/bkr_input_fifo.sv",
    "rtl/bkr_coc_front_end.sv",
    "rtl/bkr_broadcast.sv",
    "rtl/bkr_drain_control.sv",
    "rtl/bkr_recip_step.sv",
    "rtl/bkr_recip_srt4.sv",
    "rtl/bkr_composite.sv",
    "rtl/bkr_normalize.sv",
    "rtl/bkr_output_fifo.sv",
    "rtl/bkr_ring_node.sv",
    "rtl/bkr_config_fetch.sv",
    "rtl/bkr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bkr_tb",
    "files": [
      "tb/bkr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=images",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=commit",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=saturation",
      "+test=forwarding"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bkr_model.py",
  "macros": [
    "bkr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bkr_top_1150.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
