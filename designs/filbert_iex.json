{
  "top": "filbert_iex",
  "files": [
    "rtl/iex_clock_gate.sv",
    "rtl/iex_sync.sv",
    "rtl/iex_reset_sync.sv",
    "rtl/iex_handshake.sv",
    "rtl/iex_ring_frame.sv",
    "rtl/iex_channel_ring_node.sv",
    "rtl/iex_sram_sp256x64.sv",
    "rtl/iex_pixel_in.sv",
    "rtl/iex_line_buffer.sv",
    "rtl/iex_position_queue.sv",
    "rtl/iex_kernel_table.sv",
    "rtl/iex_gather_lane.sv",
    "rtl/iex_fiducial_centroid.sv",
    "rtl/iex_channel.sv",
    "rtl/iex_skid.sv",
    "rtl/iex_sram_dp256x32.sv",
    "rtl/iex_sram_sp256x32.sv",
    "rtl/iex_multiplier.sv",
    "rtl/iex_divider.sv",
    "rtl/iex_cmap_fifo.sv",
    "rtl/iex_transform.sv",
    "rtl/iex_kalman.sv",
    "rtl/iex_fiducial_scheduler.sv",
    "rtl/iex_merger.sv",
    "rtl/iex_ring_node.sv",
    "rtl/filbert_iex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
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
    "top": "filbert_iex_tb",
    "files": [
      "tb/filbert_iex_tb_pkg.sv",
      "tb/filbert_iex_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fiducial",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=registration",
      "+test=phases",
      "+test=ring",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing +period_ns=60",
      "+test=start_state"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iex.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "iex_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/filbert_iex/config.mk",
    "sdc": [
      "constraints/filbert_iex.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clusters_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
