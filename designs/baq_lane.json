{
  "top": "baq_lane",
  "files": [
    "rtl/baq_sync.sv",
    "rtl/baq_clock_gate.sv",
    "rtl/baq_handshake.sv",
    "rtl/baq_ring_node.sv",
    "rtl/baq_ring_input.sv",
    "rtl/baq_sram_256x48.sv",
    "rtl/baq_lift_step.sv",
    "rtl/baq_lift_line.sv",
    "rtl/baq_range_lift.sv",
    "rtl/baq_tile_buffer.sv",
    "rtl/baq_azimuth_lift.sv",
    "rtl/baq_subband_stats.sv",
    "rtl/baq_bitplane_coder.sv",
    "rtl/baq_tile_control.sv",
    "rtl/baq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "baq_top_tb",
    "files": [
      "rtl/baq_sram_256x32.sv",
      "rtl/baq_input_stage.sv",
      "rtl/baq_budget_dist.sv",
      "rtl/baq_out_buffer.sv",
      "rtl/baq_crc16.sv",
      "rtl/baq_merger.sv",
      "rtl/baq_downlink_stage.sv",
      "rtl/baq_top.sv",
      "tb/baq_tb_front_end.sv",
      "tb/baq_tb_ring_master.sv",
      "tb/baq_tb_downlink_sink.sv",
      "tb/baq_tb_packet_check.sv",
      "tb/baq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=staggered",
      "+test=fullscale",
      "+test=bandlimited",
      "+test=step",
      "+test=rate_split",
      "+test=aligned",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=early"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/baq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baq_lane/setup.tcl",
    "sdc": [
      "constraints/baq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Hardware Architecture for Multimedia Encryption and Authentication using the Discrete Wavelet Transform (Table I, 9/7 lifting factorization)",
      "Design and FPGA Implementation of High Speed DWT-IDWT Architecture with Pipelined SPIHT Architecture for Image Compression (order of the sorting and refinement passes)"
    ]
  }
}
