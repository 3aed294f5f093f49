{
  "top": "gse_dedup",
  "files": [
    "rtl/gd_clock_mux.sv",
    "rtl/gd_clock_gate.sv",
    "rtl/gd_sync2.sv",
    "rtl/gd_reset_sync.sv",
    "rtl/gd_sram_2p.sv",
    "rtl/gd_sram_1p.sv",
    "rtl/gd_ingress.sv",
    "rtl/gd_unit_fifo.sv",
    "rtl/gd_mover.sv",
    "rtl/gd_sb_test.sv",
    "rtl/gd_sb_carrier.sv",
    "rtl/gd_scoreboard.sv",
    "rtl/gd_bank_array.sv",
    "rtl/gd_crc32.sv",
    "rtl/gd_rel_scheduler.sv",
    "rtl/gd_rel_reader.sv",
    "rtl/gd_rel_aligner.sv",
    "rtl/gd_rel_skid.sv",
    "rtl/gd_release.sv",
    "rtl/gse_dedup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "rx_a_clk",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rx_b_clk",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_b_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gse_dedup_tb",
    "files": [
      "tb/gd_ref_model.sv",
      "tb/gse_dedup_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=gaps",
      "+test=skip_recovery",
      "+test=long_pdu",
      "+test=wrap",
      "+test=reset_a+reset_b",
      "+test=reset_core",
      "+test=config",
      "+test=banks",
      "+test=backpressure",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "sdc/gse_dedup_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
