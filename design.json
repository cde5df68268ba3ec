{
  "top": "mbr",
  "files": [
    "rtl/mbr_pkg.sv",
    "rtl/mbr_clock_gate.sv",
    "rtl/mbr_reset_sync.sv",
    "rtl/mbr_rf1r1w64x64.sv",
    "rtl/mbr_rf1r1w128x64.sv",
    "rtl/mbr_sram_sp256x64.sv",
    "rtl/mbr_coef_queue.sv",
    "rtl/mbr_iq.sv",
    "rtl/mbr_itx_row.sv",
    "rtl/mbr_transpose.sv",
    "rtl/mbr_itx_col.sv",
    "rtl/mbr_recon.sv",
    "rtl/mbr_refcache.sv",
    "rtl/mbr_fetch.sv",
    "rtl/mbr_mc_filter.sv",
    "rtl/mbr_mc_lane.sv",
    "rtl/mbr_mc.sv",
    "rtl/mbr_pred_buf.sv",
    "rtl/mbr_seq.sv",
    "rtl/mbr_csr.sv",
    "rtl/mbr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbr_tb",
    "files": [
      "tb/mbr_model_pkg.sv",
      "tb/mbr_bench_pkg.sv",
      "tb/mbr_axil_master.sv",
      "tb/mbr_fetch_slave.sv",
      "tb/mbr_pixel_sink.sv",
      "tb/mbr_stream_source.sv",
      "tb/mbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=workload_far",
      "+test=random +seed=1",
      "+test=transform",
      "+test=phases",
      "+test=bidir",
      "+test=intra",
      "+test=edges",
      "+test=sequence",
      "+test=errors",
      "+test=core_reset",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mbr_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mbr_func.sdc",
      "constraints/mbr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "mb_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SMPTE 421M, VC-1 Compressed Video Bitstream Format and Decoding Process",
      "MultimediaWiki, VC-1 Tables"
    ]
  }
}
