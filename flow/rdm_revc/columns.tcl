# Revision C's second trial arrangement: a store and its stream's two banks in
# one row for each stream, the stores in the west column, every SRAM with its
# pins up into a channel of its own (305 um), the top one the north band

set macro_rows {
  stream_s 1005.48 MX {u_store0 u_bank_s0 u_bank_s1}
  stream_p  510.30 MX {u_store1 u_bank_p0 u_bank_p1}
  stream_q   15.12 MX {u_store2 u_bank_q0 u_bank_q1}
}
set pin_windows {
  clock_core top    1090 1120 {core_clk core_rst_n}
  llr        top     310 1070 {llr_*}
  uci        top    1140 1900 {uci_*}
  dec        right   540  980 {dec_*}
  ahb        left    520 1400 {h* irq}
  test       left     40  480 {fab_clk fab_rst_n test_mode scan_en scan_in* scan_out*}
}
