{
  "top": "rdm",
  "files": [
    "rtl/rdm_sync.sv",
    "rtl/rdm_reset_sync.sv",
    "rtl/rdm_clock_gate.sv",
    "rtl/rdm_sram_512x64.sv",
    "rtl/rdm_ahb_regs.sv",
    "rtl/rdm_cfg_sync.sv",
    "rtl/rdm_ctrl.sv",
    "rtl/rdm_llr_in.sv",
    "rtl/rdm_gold_jump.sv",
    "rtl/rdm_descrambler.sv",
    "rtl/rdm_store.sv",
    "rtl/rdm_row_reader.sv",
    "rtl/rdm_uci_out.sv",
    "rtl/rdm_block_setup.sv",
    "rtl/rdm_segment_walker.sv",
    "rtl/rdm_bit_collect.sv",
    "rtl/rdm_stream_writer.sv",
    "rtl/rdm_word_assembler.sv",
    "rtl/rdm_lane_xbar.sv",
    "rtl/rdm_dec_port.sv",
    "rtl/rdm.sv"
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
      "tb/rdm_model_pkg.sv",
      "tb/rdm_tb.sv"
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
      "+test=uci_max"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdm_model_pkg.sv",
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
