{
  "top": "nara_occ",
  "files": [
    "rtl/occ_build_ram.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_build_bank.sv",
    "rtl/occ_cull_ram.sv",
    "rtl/occ_cull_bank.sv",
    "rtl/occ_cull_port.sv",
    "rtl/occ_evict_stage.sv",
    "rtl/occ_evict_fifo.sv",
    "rtl/occ_round_robin.sv",
    "rtl/occ_evict_xbar.sv",
    "rtl/occ_frame_ctrl.sv",
    "rtl/occ_hole_fill.sv",
    "rtl/occ_lane_feed.sv",
    "rtl/occ_sync2.sv",
    "rtl/occ_pose_cdc.sv",
    "rtl/occ_reset_ctrl.sv",
    "rtl/occ_reset_pipe.sv",
    "rtl/occ_skid_buffer.sv",
    "rtl/occ_ring_node.sv",
    "rtl/occ_src_ingress.sv",
    "rtl/occ_tile_pose.sv",
    "rtl/occ_tile_input_fifo.sv",
    "rtl/occ_tile_affine.sv",
    "rtl/occ_tile_multiply.sv",
    "rtl/occ_tile_check.sv",
    "rtl/occ_tile_divide_step.sv",
    "rtl/occ_tile_divide.sv",
    "rtl/occ_tile_combine.sv",
    "rtl/occ_tile_evict.sv",
    "rtl/occ_tile.sv",
    "rtl/nara_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "nara_occ_tb",
    "files": [
      "tb/nara_occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ahead +seed=2",
      "+test=framing +seed=3",
      "+test=pose_wait +seed=4",
      "+test=ring_reset +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=steered +seed=7",
      "+test=evict_reset +seed=8",
      "+test=steered_ahead +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/nara_occ_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "occ_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nara_occ/config.tcl",
    "sdc": [
      "constraints/nara_occ.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_warp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
