// Control of the core: commit check, pending and active sets, and the
// sequencing of each subframe's passes. The check walks the holding set one
// code block a cycle through a three-stage pipeline (select, evaluate,
// accumulate), and the running store sum gives each user's store base on the
// way. The pending set loads when a commit ends and becomes active at a
// subframe's first beat. Each subframe then moves through its ACK/RI pass and
// its data pass and is published, or abandoned when the next one starts.
module rdm_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // holding set and commit check
  input  logic [8:0]   hold_cell_id,
  input  logic [3:0]   hold_subframe,
  input  logic [7:0]   hold_user_en,
  input  logic [39:0]  hold_nprb,
  input  logic [15:0]  hold_mod,
  input  logic [15:0]  hold_rv,
  input  logic [127:0] hold_rnti,
  input  logic [87:0]  hold_q_ack,
  input  logic [15:0]  hold_ack_kind,
  input  logic [87:0]  hold_q_ri,
  input  logic [15:0]  hold_ri_kind,
  input  logic [103:0] hold_k_plus,
  input  logic [23:0]  hold_c,
  input  logic [23:0]  hold_c_minus,
  input  logic [103:0] hold_k_minus,
  input  logic [47:0]  hold_f,
  input  logic         check_start,
  output logic         check_done,
  output logic         check_ok,
  input  logic         commit_move,

  // active set
  output logic         cfg_valid,
  output logic [8:0]   cfg_cell_id,
  output logic [3:0]   cfg_subframe,
  output logic [7:0]   cfg_en,
  output logic [23:0]  cfg_qm,
  output logic [39:0]  cfg_nprb,
  output logic [15:0]  cfg_rv,
  output logic [127:0] cfg_rnti,
  output logic [87:0]  cfg_q_ack,
  output logic [15:0]  cfg_ack_kind,
  output logic [87:0]  cfg_q_ri,
  output logic [15:0]  cfg_ri_kind,
  output logic [103:0] cfg_k_plus,
  output logic [103:0] cfg_k_minus,
  output logic [23:0]  cfg_c,
  output logic [23:0]  cfg_c_minus,
  output logic [47:0]  cfg_f,
  output logic [87:0]  cfg_store_base,

  // subframe control
  input  logic         sf_start,
  input  logic         sym10_done,
  input  logic         input_done,
  input  logic         sf_failed,
  input  logic         ev_drop,
  output logic         uci_start,
  output logic         data_start,
  input  logic         uci_pass_done,
  input  logic         data_pass_done,
  output logic         abandon,
  input  logic         bank_free,
  input  logic         bank_wait_release,
  input  logic         collect_done,
  output logic         publish,

  // status events: FORMAT, DROP, LATE_RELEASE, OVERRUN, DONE
  output logic [4:0]   sf_events
);

  localparam int STORE_WORDS = 1536;
  localparam int STREAM_WORDS = 1024;
  localparam int SET_WIDTH = 9 + 4 + 8 + 8 * (5 + 2 + 2 + 16 + 11 + 2 + 11 + 2 + 13 + 13 + 3 + 3 + 6);

  // ---------------------------------------------------------------------
  // commit check, stage A: walk users and blocks

  logic        walk_active;
  logic [2:0]  walk_user;
  logic [1:0]  walk_block;
  logic        walk_en;
  logic [4:0]  walk_nprb;
  logic [1:0]  walk_mod;
  logic [10:0] walk_q_ack;
  logic [10:0] walk_q_ri;
  logic [2:0]  walk_c;
  logic [2:0]  walk_c_minus;
  logic [5:0]  walk_f;
  logic [12:0] walk_k;
  logic        walk_last_block;
  logic        check_stop;

  assign walk_en = hold_user_en[walk_user];
  assign walk_nprb = hold_nprb[walk_user * 5 +: 5];
  assign walk_mod = hold_mod[walk_user * 2 +: 2];
  assign walk_q_ack = hold_q_ack[walk_user * 11 +: 11];
  assign walk_q_ri = hold_q_ri[walk_user * 11 +: 11];
  assign walk_c = hold_c[walk_user * 3 +: 3];
  assign walk_c_minus = hold_c_minus[walk_user * 3 +: 3];
  assign walk_f = hold_f[walk_user * 6 +: 6];
  assign walk_k = ({1'b0, walk_block} < walk_c_minus) ? hold_k_minus[walk_user * 13 +: 13]
                                                      : hold_k_plus[walk_user * 13 +: 13];

  // A wrong block count is refused at the first block, so we never walk
  // more than four.
  assign walk_last_block = ~walk_en | ({1'b0, walk_block} + 3'd1 >= walk_c) | (walk_block == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_user <= '0;
      walk_block <= '0;
    end else if (check_start) begin
      walk_active <= 1'b1;
      walk_user <= '0;
      walk_block <= '0;
    end else if (check_stop) begin
      walk_active <= 1'b0;
    end else if (walk_active) begin
      if (walk_last_block) begin
        walk_block <= '0;
        walk_user <= walk_user + 3'd1;
        walk_active <= walk_user != 3'd7;
      end else begin
        walk_block <= walk_block + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // stage B: evaluate one block

  logic        eval_valid;
  logic        eval_first;
  logic        eval_last;
  logic        eval_en;
  logic [4:0]  eval_nprb;
  logic [1:0]  eval_mod;
  logic [10:0] eval_q_ack;
  logic [10:0] eval_q_ri;
  logic [2:0]  eval_c;
  logic [2:0]  eval_c_minus;
  logic [5:0]  eval_f;
  logic [12:0] eval_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= walk_active & ~check_start & ~check_stop;
    end
  end

  always_ff @(posedge clk) begin
    eval_first <= walk_block == 2'd0;
    eval_last <= walk_last_block & (walk_user == 3'd7);
    eval_en <= walk_en;
    eval_nprb <= walk_nprb;
    eval_mod <= walk_mod;
    eval_q_ack <= walk_q_ack;
    eval_q_ri <= walk_q_ri;
    eval_c <= walk_c;
    eval_c_minus <= walk_c_minus;
    eval_f <= walk_f;
    eval_k <= walk_k;
  end

  logic [10:0] uci_limit;
  logic        user_wrong;
  logic        block_wrong;
  logic [10:0] user_store_words;
  logic [7:0]  rows;
  logic [9:0]  third;
  logic [9:0]  block_words;

  // q_ack and q_ri up to 48 nprb
  assign uci_limit = {eval_nprb, 5'd0} + {1'b0, eval_nprb, 4'd0};

  // G' = 144 nprb - q_ri is at least 96 nprb once q_ri passes, so G' never
  // falls below c and needs no check of its own.
  assign user_wrong = (eval_mod == 2'd0)
                    | (eval_nprb == 5'd0)
                    | (eval_nprb > 5'd25)
                    | (eval_c == 3'd0)
                    | (eval_c > 3'd4)
                    | (eval_c_minus > eval_c)
                    | ({7'd0, eval_f} >= eval_k)
                    | (eval_q_ack > uci_limit)
                    | (eval_q_ri > uci_limit);

  assign block_wrong = (eval_k < 13'd40) | (eval_k > 13'd6144) | (eval_k[2:0] != 3'd0);

  // 12 nprb Qm = 24 nprb mod
  assign user_store_words = (eval_mod[0] ? ({1'b0, eval_nprb, 4'd0} + {2'b0, eval_nprb, 3'd0}) : 11'd0)
                          + (eval_mod[1] ? ({eval_nprb, 5'd0} + {1'b0, eval_nprb, 4'd0}) : 11'd0);

  // W = ceil(32 R / 12) = 2 R + ceil(2 R / 3), R = ceil((K + 4) / 32). The
  // multiply by 171 and shift by 9 divide by three exactly below 512, which
  // covers every K up to 6144; larger K are refused anyway.
  // Only the row count and the quotient are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] k_rounded;
  logic [8:0]  third_dividend;
  logic [16:0] third_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign k_rounded = eval_k + 13'd35;
  assign rows = k_rounded[12:5];
  assign third_dividend = {rows, 1'b0} + 9'd2;
  assign third_product = third_dividend * 8'd171;
  assign third = {2'd0, third_product[16:9]};
  assign block_words = {1'b0, rows, 1'b0} + third;

  // ---------------------------------------------------------------------
  // stage C: accumulate and compare against the capacities

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic        sum_en;
  logic        sum_wrong;
  logic [10:0] sum_user_words;
  logic [9:0]  sum_block_words;
  logic [11:0] store_sum;
  logic [10:0] stream_sum;
  logic [11:0] store_sum_next;
  logic [10:0] stream_sum_next;
  logic        over_capacity;
  logic        base_clk;
  logic [87:0] check_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= eval_valid & ~check_start & ~check_stop;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= eval_first;
    sum_last <= eval_last;
    sum_en <= eval_en;
    sum_wrong <= eval_en & (block_wrong | (eval_first & user_wrong));
    sum_user_words <= (eval_en & eval_first) ? user_store_words : 11'd0;
    sum_block_words <= eval_en ? block_words : 10'd0;
  end

  assign store_sum_next = store_sum + {1'b0, sum_user_words};
  assign stream_sum_next = stream_sum + {1'b0, sum_block_words};
  assign over_capacity = (store_sum_next > 12'(STORE_WORDS)) | (stream_sum_next > 11'(STREAM_WORDS));
  assign check_stop = sum_valid & (sum_wrong | over_capacity | sum_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_sum <= '0;
      stream_sum <= '0;
      check_done <= 1'b0;
      check_ok <= 1'b0;
    end else begin
      check_done <= check_stop & ~check_start;
      if (check_start) begin
        store_sum <= '0;
        stream_sum <= '0;
      end else if (sum_valid) begin
        store_sum <= store_sum_next;
        stream_sum <= stream_sum_next;
      end
      if (check_stop) begin
        check_ok <= ~sum_wrong & ~over_capacity;
      end
    end
  end

  // Store bases shift in one user at a time, user 7 ending at the top.
  rdm_clock_gate u_base_gate (
    .clk     (clk),
    .en      (sum_valid & sum_first),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    check_base <= {sum_en ? store_sum[10:0] : 11'd0, check_base[87:11]};
  end

  // ---------------------------------------------------------------------
  // Pending and active sets. Their gates also open while the reset is held,
  // so the reset value loads on a clock edge when the reset has no edge.

  logic                 pending_clk;
  logic                 active_clk;
  logic                 pending_valid;
  logic [SET_WIDTH-1:0] hold_set;
  logic [SET_WIDTH-1:0] pending_set;
  logic [87:0]          pending_base;
  logic [SET_WIDTH-1:0] active_set;
  logic [15:0]          cfg_mod;

  assign hold_set = {hold_cell_id, hold_subframe, hold_user_en, hold_nprb, hold_mod, hold_rv,
                     hold_rnti, hold_q_ack, hold_ack_kind, hold_q_ri, hold_ri_kind,
                     hold_k_plus, hold_k_minus, hold_c, hold_c_minus, hold_f};

  rdm_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (commit_move | ~rst_n),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_set <= '0;
      pending_base <= '0;
    end else begin
      pending_set <= hold_set;
      pending_base <= check_base;
    end
  end

  rdm_clock_gate u_active_gate (
    .clk     (clk),
    .en      (sf_start | ~rst_n),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= '0;
      cfg_store_base <= '0;
    end else begin
      active_set <= pending_set;
      cfg_store_base <= pending_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (commit_move) begin
        pending_valid <= 1'b1;
      end
      if (sf_start) begin
        cfg_valid <= pending_valid;
      end
    end
  end

  assign {cfg_cell_id, cfg_subframe, cfg_en, cfg_nprb, cfg_mod, cfg_rv,
          cfg_rnti, cfg_q_ack, cfg_ack_kind, cfg_q_ri, cfg_ri_kind,
          cfg_k_plus, cfg_k_minus, cfg_c, cfg_c_minus, cfg_f} = active_set;

  for (genvar u = 0; u < 8; u++) begin : g_qm
    assign cfg_qm[u*3 +: 3] = {cfg_mod[u*2 +: 2], 1'b0};
  end

  // ---------------------------------------------------------------------
  // subframe sequencing

  typedef enum logic [1:0] {
    UCI_IDLE,
    UCI_RUN,
    UCI_DONE
  } uci_state_t;

  typedef enum logic [1:0] {
    DATA_IDLE,
    DATA_WAIT,
    DATA_RUN,
    DATA_DONE
  } data_state_t;

  uci_state_t  uci_state;
  data_state_t data_state;
  logic        data_pass_seen;
  logic        collect_seen;
  logic        collected;
  logic        complete;
  logic        overrun;
  logic        late_release;

  assign collected = (data_pass_seen | data_pass_done) & (collect_seen | collect_done);
  assign complete = (uci_state == UCI_DONE) & (data_state == DATA_DONE);

  // A subframe whose passes are still open when the next one starts is
  // stopped; it counts as an overrun only if its input was complete.
  assign abandon = sf_start & ((uci_state == UCI_RUN) | (data_state != DATA_IDLE) | input_done);
  assign overrun = sf_start & ((data_state != DATA_IDLE) | input_done);
  assign late_release = input_done & ~sf_start & bank_wait_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uci_state <= UCI_IDLE;
      data_state <= DATA_IDLE;
      data_pass_seen <= 1'b0;
      collect_seen <= 1'b0;
      uci_start <= 1'b0;
      data_start <= 1'b0;
      publish <= 1'b0;
      sf_events <= '0;
    end else begin
      uci_start <= 1'b0;
      data_start <= 1'b0;
      publish <= 1'b0;
      sf_events <= {sf_failed, ev_drop, late_release, overrun, complete & ~sf_start};

      if (sf_start) begin
        uci_state <= UCI_IDLE;
        data_state <= DATA_IDLE;
      end else begin
        case (uci_state)
          UCI_IDLE: begin
            if (sym10_done) begin
              uci_state <= UCI_RUN;
              uci_start <= 1'b1;
            end
          end
          UCI_RUN: begin
            if (uci_pass_done) begin
              uci_state <= UCI_DONE;
            end
          end
          default: begin
            if (complete) begin
              uci_state <= UCI_IDLE;
            end
          end
        endcase

        case (data_state)
          DATA_IDLE: begin
            if (input_done) begin
              data_state <= DATA_WAIT;
            end
          end
          DATA_WAIT: begin
            if (bank_free) begin
              data_state <= DATA_RUN;
              data_start <= 1'b1;
              data_pass_seen <= 1'b0;
              collect_seen <= 1'b0;
            end
          end
          DATA_RUN: begin
            data_pass_seen <= data_pass_seen | data_pass_done;
            collect_seen <= collect_seen | collect_done;
            if (collected) begin
              data_state <= DATA_DONE;
            end
          end
          default: begin
            if (complete) begin
              data_state <= DATA_IDLE;
              publish <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
