{
  "top": "ruidoso",
  "files": [
    "rtl/iwf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/counters.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/desc_arbiter.sv",
    "rtl/fcs_update.sv",
    "rtl/e1_rx_engine.sv",
    "rtl/e1_tx_engine.sv",
    "rtl/egress.sv",
    "rtl/eth_classifier.sv",
    "rtl/fragmenter.sv",
    "rtl/free_list.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/link_queues.sv",
    "rtl/pool_mem.sv",
    "rtl/pool_writer.sv",
    "rtl/rmii_mac_rx.sv",
    "rtl/rmii_mac_tx.sv",
    "rtl/rmii_mac.sv",
    "rtl/staging.sv",
    "rtl/tx_clock.sv",
    "rtl/egress_queue.sv",
    "rtl/reassembly.sv",
    "rtl/reseq.sv",
    "rtl/iwf_core.sv",
    "rtl/reset_sync.sv",
    "rtl/test_mux.sv",
    "rtl/ruidoso.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.566,
      "target_ns": 8.566
    },
    {
      "port": "rmii_ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ruidoso_tb",
    "files": [
      "model/reference/iwf_model_pkg.sv",
      "tb/ruidoso_tb_pkg.sv",
      "tb/ruidoso_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 700,
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=skew",
      "+test=control",
      "+test=sequence",
      "+test=model",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=domains",
      "+test=clocks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference/",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
