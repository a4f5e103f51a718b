{
  "top": "nara_occ",
  "files": [
    "build/nara_occ_eco/src/rtl/occ_build_ram.sv",
    "build/nara_occ_eco/src/rtl/occ_clock_gate.sv",
    "build/nara_occ_eco/src/rtl/occ_build_bank.sv",
    "build/nara_occ_eco/src/rtl/occ_cull_ram.sv",
    "build/nara_occ_eco/src/rtl/occ_cull_bank.sv",
    "build/nara_occ_eco/src/rtl/occ_cull_port.sv",
    "build/nara_occ_eco/src/rtl/occ_evict_stage.sv",
    "build/nara_occ_eco/src/rtl/occ_evict_fifo.sv",
    "build/nara_occ_eco/src/rtl/occ_round_robin.sv",
    "build/nara_occ_eco/src/rtl/occ_evict_xbar.sv",
    "build/nara_occ_eco/src/rtl/occ_frame_ctrl.sv",
    "build/nara_occ_eco/src/rtl/occ_hole_fill.sv",
    "build/nara_occ_eco/src/rtl/occ_lane_feed.sv",
    "build/nara_occ_eco/src/rtl/occ_sync2.sv",
    "build/nara_occ_eco/src/rtl/occ_pose_cdc.sv",
    "build/nara_occ_eco/src/rtl/occ_reset_ctrl.sv",
    "build/nara_occ_eco/src/rtl/occ_reset_pipe.sv",
    "build/nara_occ_eco/src/rtl/occ_skid_buffer.sv",
    "build/nara_occ_eco/src/rtl/occ_ring_node.sv",
    "build/nara_occ_eco/src/rtl/occ_src_ingress.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_pose.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_input_fifo.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_affine.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_multiply.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_check.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_divide_step.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_divide.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_combine.sv",
    "build/nara_occ_eco/src/rtl/occ_tile_evict.sv",
    "build/nara_occ_eco/src/rtl/occ_tile.sv",
    "build/nara_occ_eco/src/rtl/nara_occ.sv"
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
      "build/nara_occ_eco/src/tb/nara_occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/nara_occ_eco/src/tests/cases"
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
      "+test=steered_ahead +seed=9",
      "+test=margin +seed=10",
      "+test=margin_transfer +seed=11",
      "+test=workload +margin=512"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/nara_occ_eco/src/model/nara_occ_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "occ_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nara_occ_eco/config.tcl",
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
