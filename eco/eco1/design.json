{
  "top": "saury_qkd",
  "files": [
    "build/eco1/rtl/qkd_pkg.sv",
    "build/eco1/rtl/clock_reset.sv",
    "build/eco1/rtl/det_if.sv",
    "build/eco1/rtl/hash_buffer.sv",
    "build/eco1/rtl/host_if.sv",
    "build/eco1/rtl/host_if_arbiter.sv",
    "build/eco1/rtl/host_if_basis.sv",
    "build/eco1/rtl/host_if_decoder.sv",
    "build/eco1/rtl/host_if_events.sv",
    "build/eco1/rtl/host_if_mask.sv",
    "build/eco1/rtl/index_table_control.sv",
    "build/eco1/rtl/index_table_ram.sv",
    "build/eco1/rtl/index_tables.sv",
    "build/eco1/rtl/key_bank_ram.sv",
    "build/eco1/rtl/key_banks.sv",
    "build/eco1/rtl/key_if.sv",
    "build/eco1/rtl/qkd_async_fifo.sv",
    "build/eco1/rtl/qkd_clock_gate.sv",
    "build/eco1/rtl/qkd_clock_mux.sv",
    "build/eco1/rtl/qkd_core.sv",
    "build/eco1/rtl/qkd_reset_sync.sv",
    "build/eco1/rtl/qkd_sync.sv",
    "build/eco1/rtl/recon.sv",
    "build/eco1/rtl/recon_gather.sv",
    "build/eco1/rtl/recon_sweep.sv",
    "build/eco1/rtl/recon_syndrome.sv",
    "build/eco1/rtl/recon_tag.sv",
    "build/eco1/rtl/saury_qkd.sv",
    "build/eco1/rtl/seed_ram.sv",
    "build/eco1/rtl/sifter.sv",
    "build/eco1/rtl/syndrome_ram.sv",
    "build/eco1/rtl/toeplitz.sv",
    "build/eco1/rtl/toeplitz_array.sv",
    "build/eco1/rtl/toeplitz_column.sv",
    "build/eco1/rtl/toeplitz_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "det_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_det_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saury_qkd_tb",
    "files": [
      "build/eco1/tb/saury_qkd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=high_error,seed_change,key_read_clock_stop",
      "+test=det_reset,det_reset_crossings,det_reset_host_reset",
      "+test=host_reset,host_reset_replay,host_reset_queue_full",
      "+test=all_resets,host_reset_block_end",
      "+test=peer_order,number_wrap",
      "+test=perm_rewrite,host_reset_double_replay",
      "+test=backpressure,test_entry",
      "+test=verify_fail,core_reset",
      "+test=exchange,pipeline_three_stale_events,discard_ring,perm_timing",
      "+test=exchange_tag_after_send,host_reset_crossings",
      "+test=tag_wait,det_reset_started_order,tag_hold,tag_hold_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qkd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hash_cycles_at_128_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
