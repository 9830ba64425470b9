{
  "top": "rdm",
  "files": [
    "build/revd/src/rtl/rdm_sync.sv",
    "build/revd/src/rtl/rdm_reset_sync.sv",
    "build/revd/src/rtl/rdm_clock_gate.sv",
    "build/revd/src/rtl/rdm_sram_512x64.sv",
    "build/revd/src/rtl/rdm_ahb_regs.sv",
    "build/revd/src/rtl/rdm_cfg_sync.sv",
    "build/revd/src/rtl/rdm_ctrl.sv",
    "build/revd/src/rtl/rdm_llr_in.sv",
    "build/revd/src/rtl/rdm_gold_jump.sv",
    "build/revd/src/rtl/rdm_descrambler.sv",
    "build/revd/src/rtl/rdm_store.sv",
    "build/revd/src/rtl/rdm_row_reader.sv",
    "build/revd/src/rtl/rdm_uci_out.sv",
    "build/revd/src/rtl/rdm_block_setup.sv",
    "build/revd/src/rtl/rdm_segment_walker.sv",
    "build/revd/src/rtl/rdm_bit_collect.sv",
    "build/revd/src/rtl/rdm_stream_writer.sv",
    "build/revd/src/rtl/rdm_word_assembler.sv",
    "build/revd/src/rtl/rdm_lane_xbar.sv",
    "build/revd/src/rtl/rdm_dec_port.sv",
    "build/revd/src/rtl/rdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdm_tb",
    "files": [
      "build/revd/src/tb/rdm_model_pkg.sv",
      "build/revd/src/tb/rdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=users",
      "+test=users +seed=2",
      "+test=ratematch",
      "+test=eight_users",
      "+test=commit",
      "+test=decoder_hold",
      "+test=errors",
      "+test=resets",
      "+test=ahb",
      "+test=corners",
      "+test=uci_burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revd/src/tb/rdm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdm/setup.tcl",
    "sdc": [
      "constraints/rdm.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
