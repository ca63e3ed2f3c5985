{
  "top": "l1d_way",
  "files": [
    "rtl/l1d_ecc_pkg.sv",
    "rtl/l1d_bist_collar.sv",
    "rtl/l1d_ecc_data_correct.sv",
    "rtl/l1d_ecc_data_encode.sv",
    "rtl/l1d_ecc_data_locate.sv",
    "rtl/l1d_ecc_data_syndrome.sv",
    "rtl/l1d_sram_512x16.sv",
    "rtl/l1d_sram_512x64.sv",
    "rtl/l1d_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "rtl/l1d_bist_ctrl.sv",
      "rtl/l1d_clock_gate.sv",
      "rtl/l1d_clock_mux.sv",
      "rtl/l1d_delay_cell.sv",
      "rtl/l1d_clocking.sv",
      "rtl/l1d_ecc_tag_syndrome.sv",
      "rtl/l1d_lookup.sv",
      "rtl/l1d_replay.sv",
      "rtl/l1d_store_buffer.sv",
      "rtl/l1d_pipeline.sv",
      "rtl/l1d_regs_counter.sv",
      "rtl/l1d_sync.sv",
      "rtl/l1d_reset_sync.sv",
      "rtl/l1d_regs_port.sv",
      "rtl/l1d_regs.sv",
      "rtl/l1d_ecc_tag_correct.sv",
      "rtl/l1d_sequencer.sv",
      "rtl/l1d_ecc_tag_encode.sv",
      "rtl/l1d_sram_256x32.sv",
      "rtl/l1d_tag_array.sv",
      "rtl/l1d_victim_buffer.sv",
      "rtl/l1d_lockup_latch.sv",
      "rtl/l1d_scan_ports.sv",
      "rtl/l1d_top.sv",
      "tb/l1d_ref_model.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_way0",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=order",
      "+test=ecc",
      "+test=coherence",
      "+test=random",
      "+test=regs",
      "+test=reset",
      "+test=bist",
      "+test=shift",
      "+test=random +seed=2",
      "+test=coherence +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l1d_way/config.mk",
    "sdc": [
      "flow/sdc/l1d_way.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
