+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/rdm_sync.sv
rtl/rdm_reset_sync.sv
rtl/rdm_clock_gate.sv
rtl/rdm_sram_512x64.sv
rtl/rdm_ahb_regs.sv
rtl/rdm_cfg_sync.sv
rtl/rdm_ctrl.sv
rtl/rdm_llr_in.sv
rtl/rdm_gold_jump.sv
rtl/rdm_descrambler.sv
rtl/rdm_store.sv
rtl/rdm_row_reader.sv
rtl/rdm_uci_out.sv
rtl/rdm_block_setup.sv
rtl/rdm_segment_walker.sv
rtl/rdm_bit_collect.sv
rtl/rdm_stream_writer.sv
rtl/rdm_word_assembler.sv
rtl/rdm_lane_xbar.sv
rtl/rdm_dec_port.sv
rtl/rdm.sv
tb/rdm_xcheck_tb.sv
