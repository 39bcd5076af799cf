{
  "top": "wbm_port",
  "files": [
    "rtl/wbm_pkg.sv",
    "rtl/wbm_byte_aligner.sv",
    "rtl/wbm_clock_gate.sv",
    "rtl/wbm_command_intake.sv",
    "rtl/wbm_context_memory.sv",
    "rtl/wbm_count_crossing.sv",
    "rtl/wbm_exchange_control.sv",
    "rtl/wbm_exchange_table.sv",
    "rtl/wbm_frame_store.sv",
    "rtl/wbm_land_tally.sv",
    "rtl/wbm_landing.sv",
    "rtl/wbm_page_map.sv",
    "rtl/wbm_page_request.sv",
    "rtl/wbm_pending_queue.sv",
    "rtl/wbm_port.sv",
    "rtl/wbm_port_registers.sv",
    "rtl/wbm_reset_sync.sv",
    "rtl/wbm_rx_side.sv",
    "rtl/wbm_skid_buffer.sv",
    "rtl/wbm_slot_crossing.sv",
    "rtl/wbm_sram_1p_256x32.sv",
    "rtl/wbm_sram_1p_512x16.sv",
    "rtl/wbm_sram_2p_1024x32.sv",
    "rtl/wbm_sync.sv",
    "rtl/wbm_translate.sv",
    "rtl/wbm_write_path.sv",
    "rtl/wbm_xrdy_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.524,
      "target_ns": 9.524
    },
    {
      "port": "rx_clk",
      "period_ns": 9.412,
      "target_ns": 9.412
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cedar_wbm_tb",
    "files": [
      "rtl/cedar_wbm.sv",
      "rtl/wbm_command_dispatch.sv",
      "rtl/wbm_free_list.sv",
      "rtl/wbm_quota_arbiter.sv",
      "rtl/wbm_read_return.sv",
      "rtl/wbm_read_return_stage.sv",
      "rtl/wbm_release_queue.sv",
      "rtl/wbm_report_merge.sv",
      "rtl/wbm_ring_node.sv",
      "rtl/wbm_sram_1p_512x64.sv",
      "rtl/wbm_top_registers.sv",
      "tb/wbm_tb_pkg.sv",
      "tb/wbm_mac_driver.sv",
      "tb/cedar_wbm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align +seed=2",
      "+test=backpressure +seed=3",
      "+test=pages +seed=4",
      "+test=errors +seed=5",
      "+test=abort_xrdy +seed=12",
      "+test=intake_stall +seed=13",
      "+test=reset_core +seed=6",
      "+test=reset_rx +seed=7",
      "+test=reset_mid +seed=9",
      "+test=registers +seed=8",
      "+test=quota +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wbm_ref_model.svh",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wbm_port/config.mk",
    "sdc": [
      "constraints/wbm_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_land_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
