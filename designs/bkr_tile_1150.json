{
  "top": "bkr_tile",
  "files": [
    "rtl/bkr_pkg.sv",
    "rtl/bkr_clock_gate.sv",
    "rtl/bkr_accum_rf.sv",
    "rtl/bkr_lane_scheduler.sv",
    "rtl/bkr_slice_buffer.sv",
    "rtl/bkr_tap_unit.sv",
    "rtl/bkr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bkr_tb",
    "files": [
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
      "rtl/bkr_top.sv",
      "tb/bkr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/bkr_tile_1150.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
