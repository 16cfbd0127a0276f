{
  "top": "cell_searcher",
  "files": [
    "rtl/pss_coeffs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bin_bank.sv",
    "rtl/two_port/capture_ram.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sample_intake.sv",
    "rtl/sample_window.sv",
    "rtl/correlator_lane.sv",
    "rtl/pss_correlator.sv",
    "rtl/offset_combiner.sv",
    "rtl/bin_accumulator.sv",
    "rtl/candidate_list.sv",
    "rtl/two_port/sss_capture.sv",
    "rtl/sss_multiplier.sv",
    "rtl/sss_twiddle_rom.sv",
    "rtl/two_port/sss_butterfly.sv",
    "rtl/sss_msearch.sv",
    "rtl/nid1_decode.sv",
    "rtl/two_port/sss_detector.sv",
    "rtl/report_stream.sv",
    "rtl/search_control.sv",
    "rtl/apb_regs.sv",
    "rtl/cell_searcher.sv"
  ],
  "inc": [
    "rtl/two_port"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "cell_searcher_tb",
    "files": [
      "tb/cell_searcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=10",
      "+test=fullwin +period_ns=10",
      "+test=fullwin +gaps=25 +seed=3 +period_ns=10",
      "+test=accum16 +period_ns=10",
      "+test=wrap +period_ns=10",
      "+test=overlap +period_ns=10",
      "+test=offsets +case=ties +period_ns=10",
      "+test=backpressure +case=early +gaps=30 +stall=60 +seed=7 +period_ns=10",
      "+test=backpressure +case=offsets +gaps=30 +stall=60 +seed=1 +period_ns=10",
      "+test=abort +period_ns=10",
      "+test=resets +period_ns=10",
      "+test=registers +period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cell_searcher_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cell_searcher.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
