{
  "top": "mbr",
  "files": [
    "build/mbr_eco2/src/rtl/mbr_pkg.sv",
    "build/mbr_eco2/src/rtl/mbr_clock_gate.sv",
    "build/mbr_eco2/src/rtl/mbr_reset_sync.sv",
    "build/mbr_eco2/src/rtl/mbr_rf1r1w64x64.sv",
    "build/mbr_eco2/src/rtl/mbr_rf1r1w128x64.sv",
    "build/mbr_eco2/src/rtl/mbr_sram_sp256x64.sv",
    "build/mbr_eco2/src/rtl/mbr_coef_queue.sv",
    "build/mbr_eco2/src/rtl/mbr_iq.sv",
    "build/mbr_eco2/src/rtl/mbr_itx_row.sv",
    "build/mbr_eco2/src/rtl/mbr_transpose.sv",
    "build/mbr_eco2/src/rtl/mbr_itx_col.sv",
    "build/mbr_eco2/src/rtl/mbr_recon.sv",
    "build/mbr_eco2/src/rtl/mbr_refcache.sv",
    "build/mbr_eco2/src/rtl/mbr_fetch.sv",
    "build/mbr_eco2/src/rtl/mbr_mc_filter.sv",
    "build/mbr_eco2/src/rtl/mbr_mc_lane.sv",
    "build/mbr_eco2/src/rtl/mbr_mc.sv",
    "build/mbr_eco2/src/rtl/mbr_pred_buf.sv",
    "build/mbr_eco2/src/rtl/mbr_seq.sv",
    "build/mbr_eco2/src/rtl/mbr_csr.sv",
    "build/mbr_eco2/src/rtl/mbr.sv"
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
      "build/mbr_eco2/src/tb/mbr_model_pkg.sv",
      "build/mbr_eco2/src/tb/mbr_bench_pkg.sv",
      "build/mbr_eco2/src/tb/mbr_axil_master.sv",
      "build/mbr_eco2/src/tb/mbr_fetch_slave.sv",
      "build/mbr_eco2/src/tb/mbr_pixel_sink.sv",
      "build/mbr_eco2/src/tb/mbr_stream_source.sv",
      "build/mbr_eco2/src/tb/mbr_tb.sv"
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
  "model": "build/mbr_eco2/src/tb/mbr_model_pkg.sv",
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
