// Crossfield-RDM top: reset synchronizers, the units and the nine SRAMs
module rdm #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // LLR stream
  input  logic        llr_tvalid,
  output logic        llr_tready,
  input  logic [19:0] llr_tdata,
  input  logic [6:0]  llr_tuser,
  input  logic        llr_tlast,

  // ACK/RI stream
  output logic        uci_tvalid,
  input  logic        uci_tready,
  output logic [19:0] uci_tdata,
  output logic [4:0]  uci_tuser,
  output logic        uci_tlast,

  // decoder read port
  input  logic        dec_rd_en,
  input  logic [9:0]  dec_rd_addr,
  input  logic        dec_release,
  output logic [59:0] dec_rd_sys,
  output logic [59:0] dec_rd_par1,
  output logic [59:0] dec_rd_par2,
  output logic        dec_ready,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq
);

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------
  // resets

  logic core_reset_n;
  logic fab_reset_n;
  logic core_reset_fab_n;
  logic link_rst_n;
  logic link_reset_core_n;
  logic link_reset_fab_n;

  rdm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rdm_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_reset_n)
  );

  // The fabric side needs the core reset on its own to report a discarded commit
  rdm_reset_sync u_core_reset_fab (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_fab_n)
  );

  // Both ends of the handshakes are reset by either reset, synchronized in
  // each domain, so that no half-finished transfer outlives a reset.
  assign link_rst_n = core_rst_n & fab_rst_n;

  rdm_reset_sync u_link_reset_core (
    .clk       (core_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_core_n)
  );

  rdm_reset_sync u_link_reset_fab (
    .clk       (fab_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_fab_n)
  );

  // ---------------------------------------------------------------------
  // fabric registers and the configuration crossing

  logic [8:0]   reg_cell_id;
  logic [3:0]   reg_subframe;
  logic [7:0]   reg_user_en;
  logic [39:0]  reg_nprb;
  logic [15:0]  reg_mod;
  logic [15:0]  reg_rv;
  logic [127:0] reg_rnti;
  logic [87:0]  reg_q_ack;
  logic [15:0]  reg_ack_kind;
  logic [87:0]  reg_q_ri;
  logic [15:0]  reg_ri_kind;
  logic [103:0] reg_k_plus;
  logic [23:0]  reg_c;
  logic [23:0]  reg_c_minus;
  logic [103:0] reg_k_minus;
  logic [47:0]  reg_f;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_accept;
  logic         status_req;
  logic [4:0]   status_events;
  logic         status_ack;

  rdm_ahb_regs u_ahb_regs (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .link_rst_n    (link_reset_fab_n),
    .core_rst_n    (core_reset_fab_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .reg_cell_id   (reg_cell_id),
    .reg_subframe  (reg_subframe),
    .reg_user_en   (reg_user_en),
    .reg_nprb      (reg_nprb),
    .reg_mod       (reg_mod),
    .reg_rv        (reg_rv),
    .reg_rnti      (reg_rnti),
    .reg_q_ack     (reg_q_ack),
    .reg_ack_kind  (reg_ack_kind),
    .reg_q_ri      (reg_q_ri),
    .reg_ri_kind   (reg_ri_kind),
    .reg_k_plus    (reg_k_plus),
    .reg_c         (reg_c),
    .reg_c_minus   (reg_c_minus),
    .reg_k_minus   (reg_k_minus),
    .reg_f         (reg_f),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_accept    (cfg_accept),
    .status_req    (status_req),
    .status_events (status_events),
    .status_ack    (status_ack)
  );

  logic [8:0]   hold_cell_id;
  logic [3:0]   hold_subframe;
  logic [7:0]   hold_user_en;
  logic [39:0]  hold_nprb;
  logic [15:0]  hold_mod;
  logic [15:0]  hold_rv;
  logic [127:0] hold_rnti;
  logic [87:0]  hold_q_ack;
  logic [15:0]  hold_ack_kind;
  logic [87:0]  hold_q_ri;
  logic [15:0]  hold_ri_kind;
  logic [103:0] hold_k_plus;
  logic [23:0]  hold_c;
  logic [23:0]  hold_c_minus;
  logic [103:0] hold_k_minus;
  logic [47:0]  hold_f;
  logic         check_start;
  logic         check_done;
  logic         check_ok;
  logic         commit_move;
  logic [4:0]   sf_events;

  rdm_cfg_sync u_cfg_sync (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .link_rst_n    (link_reset_core_n),
    .scan_en       (scan_en),
    .reg_cell_id   (reg_cell_id),
    .reg_subframe  (reg_subframe),
    .reg_user_en   (reg_user_en),
    .reg_nprb      (reg_nprb),
    .reg_mod       (reg_mod),
    .reg_rv        (reg_rv),
    .reg_rnti      (reg_rnti),
    .reg_q_ack     (reg_q_ack),
    .reg_ack_kind  (reg_ack_kind),
    .reg_q_ri      (reg_q_ri),
    .reg_ri_kind   (reg_ri_kind),
    .reg_k_plus    (reg_k_plus),
    .reg_c         (reg_c),
    .reg_c_minus   (reg_c_minus),
    .reg_k_minus   (reg_k_minus),
    .reg_f         (reg_f),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_accept    (cfg_accept),
    .hold_cell_id  (hold_cell_id),
    .hold_subframe (hold_subframe),
    .hold_user_en  (hold_user_en),
    .hold_nprb     (hold_nprb),
    .hold_mod      (hold_mod),
    .hold_rv       (hold_rv),
    .hold_rnti     (hold_rnti),
    .hold_q_ack    (hold_q_ack),
    .hold_ack_kind (hold_ack_kind),
    .hold_q_ri     (hold_q_ri),
    .hold_ri_kind  (hold_ri_kind),
    .hold_k_plus   (hold_k_plus),
    .hold_c        (hold_c),
    .hold_c_minus  (hold_c_minus),
    .hold_k_minus  (hold_k_minus),
    .hold_f        (hold_f),
    .check_start   (check_start),
    .check_done    (check_done),
    .check_ok      (check_ok),
    .commit_move   (commit_move),
    .sf_events     (sf_events),
    .status_req    (status_req),
    .status_events (status_events),
    .status_ack    (status_ack)
  );

  // ---------------------------------------------------------------------
  // control and the active set

  logic         cfg_valid;
  logic [8:0]   cfg_cell_id;
  logic [3:0]   cfg_subframe;
  logic [7:0]   cfg_en;
  logic [23:0]  cfg_qm;
  logic [39:0]  cfg_nprb;
  logic [15:0]  cfg_rv;
  logic [127:0] cfg_rnti;
  logic [87:0]  cfg_q_ack;
  logic [15:0]  cfg_ack_kind;
  logic [87:0]  cfg_q_ri;
  logic [15:0]  cfg_ri_kind;
  logic [103:0] cfg_k_plus;
  logic [103:0] cfg_k_minus;
  logic [23:0]  cfg_c;
  logic [23:0]  cfg_c_minus;
  logic [47:0]  cfg_f;
  logic [87:0]  cfg_store_base;

  logic         sf_start;
  logic         sym10_done;
  logic         input_done;
  logic         sf_failed;
  logic         ev_drop;
  logic         uci_start;
  logic         data_start;
  logic         uci_pass_done;
  logic         data_pass_done;
  logic         abandon;
  logic         bank_free;
  logic         bank_wait_release;
  logic         collect_done;
  logic         publish;

  rdm_ctrl u_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .hold_cell_id      (hold_cell_id),
    .hold_subframe     (hold_subframe),
    .hold_user_en      (hold_user_en),
    .hold_nprb         (hold_nprb),
    .hold_mod          (hold_mod),
    .hold_rv           (hold_rv),
    .hold_rnti         (hold_rnti),
    .hold_q_ack        (hold_q_ack),
    .hold_ack_kind     (hold_ack_kind),
    .hold_q_ri         (hold_q_ri),
    .hold_ri_kind      (hold_ri_kind),
    .hold_k_plus       (hold_k_plus),
    .hold_c            (hold_c),
    .hold_c_minus      (hold_c_minus),
    .hold_k_minus      (hold_k_minus),
    .hold_f            (hold_f),
    .check_start       (check_start),
    .check_done        (check_done),
    .check_ok          (check_ok),
    .commit_move       (commit_move),
    .cfg_valid         (cfg_valid),
    .cfg_cell_id       (cfg_cell_id),
    .cfg_subframe      (cfg_subframe),
    .cfg_en            (cfg_en),
    .cfg_qm            (cfg_qm),
    .cfg_nprb          (cfg_nprb),
    .cfg_rv            (cfg_rv),
    .cfg_rnti          (cfg_rnti),
    .cfg_q_ack         (cfg_q_ack),
    .cfg_ack_kind      (cfg_ack_kind),
    .cfg_q_ri          (cfg_q_ri),
    .cfg_ri_kind       (cfg_ri_kind),
    .cfg_k_plus        (cfg_k_plus),
    .cfg_k_minus       (cfg_k_minus),
    .cfg_c             (cfg_c),
    .cfg_c_minus       (cfg_c_minus),
    .cfg_f             (cfg_f),
    .cfg_store_base    (cfg_store_base),
    .sf_start          (sf_start),
    .sym10_done        (sym10_done),
    .input_done        (input_done),
    .sf_failed         (sf_failed),
    .ev_drop           (ev_drop),
    .uci_start         (uci_start),
    .data_start        (data_start),
    .uci_pass_done     (uci_pass_done),
    .data_pass_done    (data_pass_done),
    .abandon           (abandon),
    .bank_free         (bank_free),
    .bank_wait_release (bank_wait_release),
    .collect_done      (collect_done),
    .publish           (publish),
    .sf_events         (sf_events)
  );

  // ---------------------------------------------------------------------
  // input, descrambler and deinterleave store

  logic         ds_valid;
  logic         ds_ready;
  logic [2:0]   ds_user;
  logic         ds_load;
  logic [19:0]  ds_llr;
  logic [10:0]  ds_word;
  logic [3:0]   ds_slot;
  logic [3:0]   ds_uci;
  logic [3:0]   ds_bit1;
  logic [3:0]   ds_bit_high;
  logic [1:0]   ds_kind;
  logic [1:0]   ds_event;
  logic         store_wr_valid;
  logic         store_wr_ready;
  logic [10:0]  store_wr_word;
  logic [3:0]   store_wr_slot;
  logic [19:0]  store_wr_llr;
  logic [1:0]   store_wr_event;

  rdm_llr_in u_llr_in (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (llr_tready),
    .llr_tdata      (llr_tdata),
    .llr_tuser      (llr_tuser),
    .llr_tlast      (llr_tlast),
    .cfg_valid      (cfg_valid),
    .cfg_en         (cfg_en),
    .cfg_qm         (cfg_qm),
    .cfg_nprb       (cfg_nprb),
    .cfg_q_ack      (cfg_q_ack),
    .cfg_ack_kind   (cfg_ack_kind),
    .cfg_q_ri       (cfg_q_ri),
    .cfg_ri_kind    (cfg_ri_kind),
    .cfg_store_base (cfg_store_base),
    .sf_start       (sf_start),
    .sym10_done     (sym10_done),
    .input_done     (input_done),
    .sf_failed      (sf_failed),
    .ev_drop        (ev_drop),
    .ds_valid       (ds_valid),
    .ds_ready       (ds_ready),
    .ds_user        (ds_user),
    .ds_load        (ds_load),
    .ds_llr         (ds_llr),
    .ds_word        (ds_word),
    .ds_slot        (ds_slot),
    .ds_uci         (ds_uci),
    .ds_bit1        (ds_bit1),
    .ds_bit_high    (ds_bit_high),
    .ds_kind        (ds_kind),
    .ds_event       (ds_event),
    .wr_valid       (store_wr_valid),
    .wr_ready       (store_wr_ready),
    .wr_event       (store_wr_event)
  );

  rdm_descrambler u_descrambler (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cfg_cell_id  (cfg_cell_id),
    .cfg_subframe (cfg_subframe),
    .cfg_rnti     (cfg_rnti),
    .ds_valid     (ds_valid),
    .ds_ready     (ds_ready),
    .ds_user      (ds_user),
    .ds_load      (ds_load),
    .ds_llr       (ds_llr),
    .ds_word      (ds_word),
    .ds_slot      (ds_slot),
    .ds_uci       (ds_uci),
    .ds_bit1      (ds_bit1),
    .ds_bit_high  (ds_bit_high),
    .ds_kind      (ds_kind),
    .ds_event     (ds_event),
    .wr_valid     (store_wr_valid),
    .wr_ready     (store_wr_ready),
    .wr_word      (store_wr_word),
    .wr_slot      (store_wr_slot),
    .wr_llr       (store_wr_llr),
    .wr_event     (store_wr_event)
  );

  logic         store_rd_valid;
  logic         store_rd_ready;
  logic [10:0]  store_rd_word;
  logic [2:0]   store_rd_count;
  logic         store_rd_data_valid;
  logic [359:0] store_rd_data;
  logic [2:0]   store_req;
  logic [2:0]   store_we;
  logic [26:0]  store_addr;
  logic [179:0] store_wdata;
  logic [179:0] store_wmask;
  logic [179:0] store_rdata;

  rdm_store u_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .wr_valid      (store_wr_valid),
    .wr_ready      (store_wr_ready),
    .wr_word       (store_wr_word),
    .wr_slot       (store_wr_slot),
    .wr_llr        (store_wr_llr),
    .rd_valid      (store_rd_valid),
    .rd_ready      (store_rd_ready),
    .rd_word       (store_rd_word),
    .rd_count      (store_rd_count),
    .rd_data_valid (store_rd_data_valid),
    .rd_data       (store_rd_data),
    .sram_req      (store_req),
    .sram_we       (store_we),
    .sram_addr     (store_addr),
    .sram_wdata    (store_wdata),
    .sram_wmask    (store_wmask),
    .sram_rdata    (store_rdata)
  );

  rdm_sram_512x64 u_store0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (store_req[0]),
    .we        (store_we[0]),
    .addr      (store_addr[0 +: 9]),
    .wdata     (store_wdata[0 +: 60]),
    .wmask     (store_wmask[0 +: 60]),
    .rdata     (store_rdata[0 +: 60])
  );

  rdm_sram_512x64 u_store1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (store_req[1]),
    .we        (store_we[1]),
    .addr      (store_addr[9 +: 9]),
    .wdata     (store_wdata[60 +: 60]),
    .wmask     (store_wmask[60 +: 60]),
    .rdata     (store_rdata[60 +: 60])
  );

  rdm_sram_512x64 u_store2 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (store_req[2]),
    .we        (store_we[2]),
    .addr      (store_addr[18 +: 9]),
    .wdata     (store_wdata[120 +: 60]),
    .wmask     (store_wmask[120 +: 60]),
    .rdata     (store_rdata[120 +: 60])
  );

  // ---------------------------------------------------------------------
  // row reader and ACK/RI output

  logic               uq_valid;
  logic               uq_ready;
  logic [19:0]        uq_llr;
  logic [2:0]         uq_user;
  logic               uq_kind;
  logic               uq_last;
  logic               dp_valid;
  logic               dp_ready;
  logic [LANES*5-1:0] dp_llr;
  logic [3:0]         dp_count;
  logic [2:0]         dp_user;
  logic               dp_last;

  rdm_row_reader #(
    .LANES (LANES)
  ) u_row_reader (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cfg_en         (cfg_en),
    .cfg_qm         (cfg_qm),
    .cfg_nprb       (cfg_nprb),
    .cfg_q_ack      (cfg_q_ack),
    .cfg_q_ri       (cfg_q_ri),
    .cfg_store_base (cfg_store_base),
    .uci_start      (uci_start),
    .data_start     (data_start),
    .abandon        (abandon),
    .uci_pass_done  (uci_pass_done),
    .data_pass_done (data_pass_done),
    .rd_valid       (store_rd_valid),
    .rd_ready       (store_rd_ready),
    .rd_word        (store_rd_word),
    .rd_count       (store_rd_count),
    .rd_data_valid  (store_rd_data_valid),
    .rd_data        (store_rd_data),
    .uq_valid       (uq_valid),
    .uq_ready       (uq_ready),
    .uq_llr         (uq_llr),
    .uq_user        (uq_user),
    .uq_kind        (uq_kind),
    .uq_last        (uq_last),
    .dp_valid       (dp_valid),
    .dp_ready       (dp_ready),
    .dp_llr         (dp_llr),
    .dp_count       (dp_count),
    .dp_user        (dp_user),
    .dp_last        (dp_last)
  );

  rdm_uci_out u_uci_out (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .abandon    (abandon),
    .uq_valid   (uq_valid),
    .uq_ready   (uq_ready),
    .uq_llr     (uq_llr),
    .uq_user    (uq_user),
    .uq_kind    (uq_kind),
    .uq_last    (uq_last),
    .uci_tvalid (uci_tvalid),
    .uci_tready (uci_tready),
    .uci_tdata  (uci_tdata),
    .uci_tuser  (uci_tuser),
    .uci_tlast  (uci_tlast)
  );

  // ---------------------------------------------------------------------
  // bit collection, lane crossbar and decoder port

  logic               xbar_wr_valid;
  logic               xbar_wr_ready;
  logic [LANES-1:0]   xbar_wr_lane_valid;
  logic [LANES-1:0]   xbar_wr_lane_chan;
  logic [LANES-1:0]   xbar_wr_lane_piece;
  logic [LANES*4-1:0] xbar_wr_lane_slot;
  logic [LANES*5-1:0] xbar_wr_lane_llr;
  logic               xbar_wr_parity;
  logic [39:0]        xbar_wr_word;
  logic [3:0]         xbar_wr_repeat;
  logic [1:0]         xbar_wr_close;
  logic               xbar_wr_flush;
  logic               xbar_wr_last;

  rdm_bit_collect #(
    .LANES (LANES)
  ) u_bit_collect (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_en        (cfg_en),
    .cfg_qm        (cfg_qm),
    .cfg_nprb      (cfg_nprb),
    .cfg_rv        (cfg_rv),
    .cfg_q_ri      (cfg_q_ri),
    .cfg_k_plus    (cfg_k_plus),
    .cfg_k_minus   (cfg_k_minus),
    .cfg_c         (cfg_c),
    .cfg_c_minus   (cfg_c_minus),
    .cfg_f         (cfg_f),
    .abandon       (abandon),
    .dp_valid      (dp_valid),
    .dp_ready      (dp_ready),
    .dp_llr        (dp_llr),
    .dp_count      (dp_count),
    .dp_user       (dp_user),
    .dp_last       (dp_last),
    .wr_valid      (xbar_wr_valid),
    .wr_ready      (xbar_wr_ready),
    .wr_lane_valid (xbar_wr_lane_valid),
    .wr_lane_chan  (xbar_wr_lane_chan),
    .wr_lane_piece (xbar_wr_lane_piece),
    .wr_lane_slot  (xbar_wr_lane_slot),
    .wr_lane_llr   (xbar_wr_lane_llr),
    .wr_parity     (xbar_wr_parity),
    .wr_word       (xbar_wr_word),
    .wr_repeat     (xbar_wr_repeat),
    .wr_close      (xbar_wr_close),
    .wr_flush      (xbar_wr_flush),
    .wr_last       (xbar_wr_last)
  );

  logic [5:0]      xbar_req;
  logic [5:0]      xbar_we;
  logic [6*9-1:0]  xbar_addr;
  logic [3*60-1:0] bank_wdata;
  logic [3*60-1:0] bank_wmask;
  logic [5:0]      bank_req;
  logic [5:0]      bank_we;
  logic [6*9-1:0]  bank_addr;
  logic [6*60-1:0] bank_rdata;

  rdm_lane_xbar #(
    .LANES (LANES)
  ) u_lane_xbar (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .wr_valid          (xbar_wr_valid),
    .wr_ready          (xbar_wr_ready),
    .wr_lane_valid     (xbar_wr_lane_valid),
    .wr_lane_chan      (xbar_wr_lane_chan),
    .wr_lane_piece     (xbar_wr_lane_piece),
    .wr_lane_slot      (xbar_wr_lane_slot),
    .wr_lane_llr       (xbar_wr_lane_llr),
    .wr_parity         (xbar_wr_parity),
    .wr_word           (xbar_wr_word),
    .wr_repeat         (xbar_wr_repeat),
    .wr_close          (xbar_wr_close),
    .wr_flush          (xbar_wr_flush),
    .wr_last           (xbar_wr_last),
    .publish           (publish),
    .abandon           (abandon),
    .dec_release       (dec_release),
    .bank_free         (bank_free),
    .bank_wait_release (bank_wait_release),
    .collect_done      (collect_done),
    .dec_ready         (dec_ready),
    .bank_rdata        (bank_rdata),
    .bank_req          (xbar_req),
    .bank_we           (xbar_we),
    .bank_addr         (xbar_addr),
    .bank_wdata        (bank_wdata),
    .bank_wmask        (bank_wmask)
  );

  rdm_dec_port u_dec_port (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_sys  (dec_rd_sys),
    .dec_rd_par1 (dec_rd_par1),
    .dec_rd_par2 (dec_rd_par2),
    .dec_ready   (dec_ready),
    .xbar_req    (xbar_req),
    .xbar_we     (xbar_we),
    .xbar_addr   (xbar_addr),
    .bank_rdata  (bank_rdata),
    .bank_req    (bank_req),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr)
  );

  // Stream banks s0, s1, p0, p1, q0, q1 in bus order; the two banks of a
  // stream share its write data and mask
  rdm_sram_512x64 u_bank_s0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0 +: 9]),
    .wdata     (bank_wdata[0 +: 60]),
    .wmask     (bank_wmask[0 +: 60]),
    .rdata     (bank_rdata[0 +: 60])
  );

  rdm_sram_512x64 u_bank_s1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[9 +: 9]),
    .wdata     (bank_wdata[0 +: 60]),
    .wmask     (bank_wmask[0 +: 60]),
    .rdata     (bank_rdata[60 +: 60])
  );

  rdm_sram_512x64 u_bank_p0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (bank_req[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[18 +: 9]),
    .wdata     (bank_wdata[60 +: 60]),
    .wmask     (bank_wmask[60 +: 60]),
    .rdata     (bank_rdata[120 +: 60])
  );

  rdm_sram_512x64 u_bank_p1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (bank_req[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[27 +: 9]),
    .wdata     (bank_wdata[60 +: 60]),
    .wmask     (bank_wmask[60 +: 60]),
    .rdata     (bank_rdata[180 +: 60])
  );

  rdm_sram_512x64 u_bank_q0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (bank_req[4]),
    .we        (bank_we[4]),
    .addr      (bank_addr[36 +: 9]),
    .wdata     (bank_wdata[120 +: 60]),
    .wmask     (bank_wmask[120 +: 60]),
    .rdata     (bank_rdata[240 +: 60])
  );

  rdm_sram_512x64 u_bank_q1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .req       (bank_req[5]),
    .we        (bank_we[5]),
    .addr      (bank_addr[45 +: 9]),
    .wdata     (bank_wdata[120 +: 60]),
    .wmask     (bank_wmask[120 +: 60]),
    .rdata     (bank_rdata[300 +: 60])
  );

endmodule
