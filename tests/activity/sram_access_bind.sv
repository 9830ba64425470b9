// The SRAM access monitor bound into the block, with the consumers of each SRAM's words
bind rdm sram_access_monitor u_sram_access_monitor (
  .clk           (core_clk),
  .rst_n         (core_rst_n),
  .read_enable   ({u_bank_q1.read_enable, u_bank_q0.read_enable, u_bank_p1.read_enable,
                   u_bank_p0.read_enable, u_bank_s1.read_enable, u_bank_s0.read_enable,
                   u_store2.read_enable, u_store1.read_enable, u_store0.read_enable}),
  .write_enable  ({u_bank_q1.write_enable, u_bank_q0.write_enable, u_bank_p1.write_enable,
                   u_bank_p0.write_enable, u_bank_s1.write_enable, u_bank_s0.write_enable,
                   u_store2.write_enable, u_store1.write_enable, u_store0.write_enable}),
  .store_take    (u_store.take_rd),
  .store_capture (u_row_reader.data_capture || u_row_reader.uci_capture),
  // Decoder port output registers, or a writer's read-modify-write sum
  .bank_capture  ({u_dec_port.read_delay[1] && u_dec_port.bank_delay[1] || u_lane_xbar.g_stream[2].u_writer.sum_due[1],
                   u_dec_port.read_delay[1] && !u_dec_port.bank_delay[1] || u_lane_xbar.g_stream[2].u_writer.sum_due[0],
                   u_dec_port.read_delay[1] && u_dec_port.bank_delay[1] || u_lane_xbar.g_stream[1].u_writer.sum_due[1],
                   u_dec_port.read_delay[1] && !u_dec_port.bank_delay[1] || u_lane_xbar.g_stream[1].u_writer.sum_due[0],
                   u_dec_port.read_delay[1] && u_dec_port.bank_delay[1] || u_lane_xbar.g_stream[0].u_writer.sum_due[1],
                   u_dec_port.read_delay[1] && !u_dec_port.bank_delay[1] || u_lane_xbar.g_stream[0].u_writer.sum_due[0]}),
  .stream_clear  ({u_lane_xbar.g_stream[2].u_writer.clear, u_lane_xbar.g_stream[1].u_writer.clear,
                   u_lane_xbar.g_stream[0].u_writer.clear})
);
