// AHB-Lite register file of the fabric domain, with the fabric ends of the
// commit and status handshakes. Writes take effect at the end of their data
// phase, and a read in the following address phase sees the new value through
// a bypass. Configuration writes stall with wait states while a commit is in
// flight, so the core always copies a set that no write has touched since the
// request rose. The handshake ends run on link_rst_n, which either domain's
// reset asserts; a core reset during a commit that has no answer yet turns
// into RESULT = 3 once it has been synchronized.
module rdm_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AHB-Lite slave
  input  logic         hsel,
  // Byte lane and the sequential bit of htrans do not matter to a word register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  // Every access is a word access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  // configuration registers
  output logic [8:0]   reg_cell_id,
  output logic [3:0]   reg_subframe,
  output logic [7:0]   reg_user_en,
  output logic [39:0]  reg_nprb,
  output logic [15:0]  reg_mod,
  output logic [15:0]  reg_rv,
  output logic [127:0] reg_rnti,
  output logic [87:0]  reg_q_ack,
  output logic [15:0]  reg_ack_kind,
  output logic [87:0]  reg_q_ri,
  output logic [15:0]  reg_ri_kind,
  output logic [103:0] reg_k_plus,
  output logic [23:0]  reg_c,
  output logic [23:0]  reg_c_minus,
  output logic [103:0] reg_k_minus,
  output logic [47:0]  reg_f,

  // commit handshake
  output logic         cfg_req,
  input  logic         cfg_ack,
  input  logic         cfg_accept,

  // status handshake
  input  logic         status_req,
  input  logic [4:0]   status_events,
  output logic         status_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5244_4D01;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CELL = 3'd1;
  localparam logic [2:0] INDEX_COMMIT = 3'd2;
  localparam logic [2:0] INDEX_RESULT = 3'd3;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd4;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd5;
  localparam logic [2:0] INDEX_USER_EN = 3'd6;

  localparam logic [1:0] RESULT_ACCEPTED = 2'd1;
  localparam logic [1:0] RESULT_REFUSED = 2'd2;
  localparam logic [1:0] RESULT_DISCARDED = 2'd3;

  // Field masks of the user registers, by register index within a user
  localparam logic [31:0] MASK_U_MOD = 32'h0000_331F;
  localparam logic [31:0] MASK_U_RNTI = 32'h0000_FFFF;
  localparam logic [31:0] MASK_U_ACK = 32'h0003_07FF;
  localparam logic [31:0] MASK_U_RI = 32'h0003_07FF;
  localparam logic [31:0] MASK_U_CB0 = 32'h0077_1FFF;
  localparam logic [31:0] MASK_U_CB1 = 32'h003F_1FFF;
  localparam logic [31:0] MASK_CELL = 32'h000F_01FF;
  localparam logic [31:0] MASK_BYTE = 32'h0000_00FF;

  logic        core_in_reset;

  logic        transfer;
  logic        read_transfer;
  logic        write_transfer;
  logic        address_common;
  logic        address_user;
  logic        address_config;

  logic        write_pending;
  logic [9:0]  write_index;
  logic        write_fire;
  logic        write_common;
  logic        write_user;

  logic        commit_open;
  logic        commit_open_next;
  logic        commit_write;
  logic        commit_started;
  logic        commit_start;
  logic        commit_end;
  logic        commit_accepted;
  logic        commit_discard;
  logic        commit_wait_low;
  logic        ack_seen;

  logic [1:0]  result;
  logic [7:0]  irq_status;
  logic [7:0]  irq_status_set;
  logic [7:0]  irq_status_clear;
  logic [7:0]  irq_status_next;
  logic [7:0]  irq_enable;
  logic        status_req_seen;
  logic        status_take;

  logic [31:0] common_word;
  logic [31:0] user_word [8][6];
  logic [31:0] user_read;
  logic [31:0] read_word;
  logic [31:0] write_mask;
  logic        bypass_hit;
  logic [31:0] read_value;

  // Reset assertion from the core is asynchronous here, so it passes two
  // registers before it may touch the commit result.
  rdm_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset)
  );

  // address phase decode
  assign transfer = hsel & htrans[1] & hready;
  assign read_transfer = transfer & ~hwrite;
  assign write_transfer = transfer & hwrite;
  assign address_common = haddr[11:5] == 7'd0;
  assign address_user = (haddr[11:8] == 4'd1) & (haddr[4:2] < 3'd6);
  assign address_config = address_user
                        | (address_common & (haddr[4:2] == INDEX_CELL))
                        | (address_common & (haddr[4:2] == INDEX_USER_EN));

  // data phase of a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_index <= '0;
    end else if (hreadyout) begin
      write_pending <= write_transfer;
      if (write_transfer) begin
        write_index <= haddr[11:2];
      end
    end
  end

  assign write_fire = write_pending & hreadyout;
  assign write_common = write_fire & (write_index[9:3] == 7'd0);
  assign write_user = write_fire & (write_index[9:6] == 4'd1);

  // wait states for configuration writes during a commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
    end else if (!hreadyout) begin
      hreadyout <= ~commit_open_next;
    end else begin
      hreadyout <= ~(write_transfer & address_config & commit_open_next);
    end
  end

  assign hresp = 1'b0;

  // Commit, fabric end. A commit written while the core is in reset waits
  // for the reset to end; one sent to the core and not yet answered when a
  // core reset comes is discarded.
  assign commit_write = write_common & (write_index[2:0] == INDEX_COMMIT) & hwdata[0] & ~commit_open;
  assign commit_start = commit_open & ~commit_started & ~core_in_reset;
  assign commit_discard = commit_started & core_in_reset & ~commit_end;
  assign commit_open_next = commit_write | (commit_open & ~commit_end & ~commit_discard);

  rdm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cfg_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cfg_req <= 1'b0;
    end else if (commit_start) begin
      cfg_req <= 1'b1;
    end else if (ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // The answer is kept through a core reset: once it is recorded the core
  // may already have taken the set, so a core reset then ends the commit
  // with its answer rather than as discarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_wait_low <= 1'b0;
      commit_accepted <= 1'b0;
      commit_end <= 1'b0;
    end else begin
      commit_end <= commit_wait_low & ~ack_seen;
      if (cfg_req && ack_seen) begin
        commit_wait_low <= 1'b1;
        commit_accepted <= cfg_accept;
      end else if (!ack_seen) begin
        commit_wait_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_open <= 1'b0;
      commit_started <= 1'b0;
      result <= 2'd0;
    end else begin
      commit_open <= commit_open_next;
      if (commit_start) begin
        commit_started <= 1'b1;
      end else if (commit_end || commit_discard) begin
        commit_started <= 1'b0;
      end
      if (commit_end) begin
        result <= commit_accepted ? RESULT_ACCEPTED : RESULT_REFUSED;
      end else if (commit_discard) begin
        result <= RESULT_DISCARDED;
      end
    end
  end

  // status, fabric end
  rdm_sync u_status_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  assign status_take = status_req_seen & ~status_ack;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  // interrupt status
  assign irq_status_set[4:0] = status_take ? status_events : 5'd0;
  assign irq_status_set[5] = commit_end & commit_accepted;
  assign irq_status_set[6] = commit_end & ~commit_accepted;
  assign irq_status_set[7] = commit_discard;
  assign irq_status_clear = (write_common && write_index[2:0] == INDEX_IRQ_STATUS) ? hwdata[7:0] : 8'd0;
  assign irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Configuration and enable registers load on a gated clock: each write
  // touches one register, so a gate per register replaces a mux per bit.
  // The gates also open while the reset is held, because a reset that starts
  // low has no falling edge and must then load on a clock edge.
  logic cell_clk;
  logic user_en_clk;
  logic irq_enable_clk;

  rdm_clock_gate u_cell_gate (
    .clk     (clk),
    .en      ((write_common & (write_index[2:0] == INDEX_CELL)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_subframe <= '0;
      reg_cell_id <= '0;
    end else begin
      reg_subframe <= hwdata[19:16];
      reg_cell_id <= hwdata[8:0];
    end
  end

  rdm_clock_gate u_user_en_gate (
    .clk     (clk),
    .en      ((write_common & (write_index[2:0] == INDEX_USER_EN)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (user_en_clk)
  );

  always_ff @(posedge user_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_user_en <= '0;
    end else begin
      reg_user_en <= hwdata[7:0];
    end
  end

  rdm_clock_gate u_irq_enable_gate (
    .clk     (clk),
    .en      ((write_common & (write_index[2:0] == INDEX_IRQ_ENABLE)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= hwdata[7:0];
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_user
    logic [5:0] word_clk;
    logic [1:0] rv;
    logic [1:0] mod;
    logic [4:0] nprb;
    logic [15:0] rnti;
    logic [1:0] ack_kind;
    logic [10:0] q_ack;
    logic [1:0] ri_kind;
    logic [10:0] q_ri;
    logic [2:0] c_minus;
    logic [2:0] c;
    logic [12:0] k_plus;
    logic [5:0] f;
    logic [12:0] k_minus;

    for (genvar k = 0; k < 6; k++) begin : g_gate
      rdm_clock_gate u_gate (
        .clk     (clk),
        .en      ((write_user & (write_index[5:3] == u) & (write_index[2:0] == k)) | ~rst_n),
        .test_en (scan_en),
        .gclk    (word_clk[k])
      );
    end

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        rv <= '0;
        mod <= '0;
        nprb <= '0;
      end else begin
        rv <= hwdata[13:12];
        mod <= hwdata[9:8];
        nprb <= hwdata[4:0];
      end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        rnti <= '0;
      end else begin
        rnti <= hwdata[15:0];
      end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        ack_kind <= '0;
        q_ack <= '0;
      end else begin
        ack_kind <= hwdata[17:16];
        q_ack <= hwdata[10:0];
      end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        ri_kind <= '0;
        q_ri <= '0;
      end else begin
        ri_kind <= hwdata[17:16];
        q_ri <= hwdata[10:0];
      end
    end

    always_ff @(posedge word_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        c_minus <= '0;
        c <= '0;
        k_plus <= '0;
      end else begin
        c_minus <= hwdata[22:20];
        c <= hwdata[18:16];
        k_plus <= hwdata[12:0];
      end
    end

    always_ff @(posedge word_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        f <= '0;
        k_minus <= '0;
      end else begin
        f <= hwdata[21:16];
        k_minus <= hwdata[12:0];
      end
    end

    assign reg_rv[u*2 +: 2] = rv;
    assign reg_mod[u*2 +: 2] = mod;
    assign reg_nprb[u*5 +: 5] = nprb;
    assign reg_rnti[u*16 +: 16] = rnti;
    assign reg_ack_kind[u*2 +: 2] = ack_kind;
    assign reg_q_ack[u*11 +: 11] = q_ack;
    assign reg_ri_kind[u*2 +: 2] = ri_kind;
    assign reg_q_ri[u*11 +: 11] = q_ri;
    assign reg_c_minus[u*3 +: 3] = c_minus;
    assign reg_c[u*3 +: 3] = c;
    assign reg_k_plus[u*13 +: 13] = k_plus;
    assign reg_f[u*6 +: 6] = f;
    assign reg_k_minus[u*13 +: 13] = k_minus;

    assign user_word[u][0] = {18'd0, rv, 2'd0, mod, 3'd0, nprb};
    assign user_word[u][1] = {16'd0, rnti};
    assign user_word[u][2] = {14'd0, ack_kind, 5'd0, q_ack};
    assign user_word[u][3] = {14'd0, ri_kind, 5'd0, q_ri};
    assign user_word[u][4] = {9'd0, c_minus, 1'b0, c, 3'd0, k_plus};
    assign user_word[u][5] = {10'd0, f, 3'd0, k_minus};
  end

  // read mux; status and commit read their next state
  always_comb begin
    case (haddr[4:2])
      INDEX_ID:         common_word = ID_VALUE;
      INDEX_CELL:       common_word = {12'd0, reg_subframe, 7'd0, reg_cell_id};
      INDEX_COMMIT:     common_word = {31'd0, commit_open_next};
      INDEX_RESULT:     common_word = {30'd0, result};
      INDEX_IRQ_STATUS: common_word = {24'd0, irq_status_next};
      INDEX_IRQ_ENABLE: common_word = {24'd0, irq_enable};
      INDEX_USER_EN:    common_word = {24'd0, reg_user_en};
      default:          common_word = 32'd0;
    endcase
  end

  always_comb begin
    case (haddr[4:2])
      3'd0:    user_read = user_word[haddr[7:5]][0];
      3'd1:    user_read = user_word[haddr[7:5]][1];
      3'd2:    user_read = user_word[haddr[7:5]][2];
      3'd3:    user_read = user_word[haddr[7:5]][3];
      3'd4:    user_read = user_word[haddr[7:5]][4];
      default: user_read = user_word[haddr[7:5]][5];
    endcase
  end

  always_comb begin
    if (address_common) begin
      read_word = common_word;
    end else if (address_user) begin
      read_word = user_read;
    end else begin
      read_word = 32'd0;
    end
  end

  // A write whose data phase ends at this edge is not yet in its register,
  // so a read of the same register takes the written fields from hwdata.
  always_comb begin
    write_mask = 32'd0;
    if (write_index[9:6] == 4'd1) begin
      case (write_index[2:0])
        3'd0:    write_mask = MASK_U_MOD;
        3'd1:    write_mask = MASK_U_RNTI;
        3'd2:    write_mask = MASK_U_ACK;
        3'd3:    write_mask = MASK_U_RI;
        3'd4:    write_mask = MASK_U_CB0;
        3'd5:    write_mask = MASK_U_CB1;
        default: write_mask = 32'd0;
      endcase
    end else if (write_index[9:3] == 7'd0) begin
      case (write_index[2:0])
        INDEX_CELL:       write_mask = MASK_CELL;
        INDEX_IRQ_ENABLE: write_mask = MASK_BYTE;
        INDEX_USER_EN:    write_mask = MASK_BYTE;
        default:          write_mask = 32'd0;
      endcase
    end
  end

  assign bypass_hit = write_fire & (write_index == haddr[11:2]) & (write_mask != 32'd0);
  assign read_value = bypass_hit ? (hwdata & write_mask) : read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (hreadyout) begin
      hrdata <= read_transfer ? read_value : 32'd0;
    end
  end

endmodule
