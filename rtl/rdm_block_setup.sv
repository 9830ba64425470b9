// Code block parameters for bit collection. At a user's first data group we
// divide G' by the user's block count, then size each block in turn (R, nulls,
// E_r, start column, first bank word). The bank base runs on over the users of
// a subframe until restart.
module rdm_block_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // active set
  input  logic [23:0]  cfg_qm,
  input  logic [39:0]  cfg_nprb,
  input  logic [15:0]  cfg_rv,
  input  logic [87:0]  cfg_q_ri,
  input  logic [103:0] cfg_k_plus,
  input  logic [103:0] cfg_k_minus,
  input  logic [23:0]  cfg_c,
  input  logic [23:0]  cfg_c_minus,
  input  logic [47:0]  cfg_f,

  // sequencing
  input  logic         restart,
  input  logic         user_start,
  input  logic [2:0]   user,
  input  logic         block_end,
  output logic         user_active,
  output logic         block_start,

  // code block
  output logic [7:0]   rows,
  output logic [4:0]   rows_words,
  output logic [3:0]   rows_slots,
  output logic [4:0]   dummy,
  output logic [6:0]   null_limit,
  output logic [9:0]   base,
  output logic         start_parity,
  output logic [4:0]   start_column,
  output logic [14:0]  llr_count
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SIZE,
    PLACE,
    RUN
  } state_t;

  state_t      state;

  // user fields, read from the active set, which holds still during a subframe
  logic [2:0]  current;
  logic [2:1]  qm;
  logic [1:0]  rv;
  logic [12:0] k_plus;
  logic [12:0] k_minus;
  logic [2:0]  blocks;
  logic [2:0]  blocks_minus;
  logic [5:0]  filler;

  assign qm = cfg_qm[current*3+1 +: 2];
  assign rv = cfg_rv[current*2 +: 2];
  assign k_plus = cfg_k_plus[current*13 +: 13];
  assign k_minus = cfg_k_minus[current*13 +: 13];
  assign blocks = cfg_c[current*3 +: 3];
  assign blocks_minus = cfg_c_minus[current*3 +: 3];
  assign filler = cfg_f[current*6 +: 6];

  logic [11:0] dividend;
  logic [11:0] quotient;
  logic [1:0]  remainder;
  logic [3:0]  step;
  logic [2:0]  block;
  logic [9:0]  next_base;

  // G' = 12 M_sc - Q'_RI
  logic [4:0]  user_nprb;
  logic [10:0] user_q_ri;
  logic [11:0] data_symbols;
  assign user_nprb = cfg_nprb[user*5 +: 5];
  assign user_q_ri = cfg_q_ri[user*11 +: 11];
  assign data_symbols = {user_nprb, 7'd0} + {3'd0, user_nprb, 4'd0} - {1'b0, user_q_ri};

  // restoring division by the block count
  logic [2:0]  partial;
  logic        fits;
  assign partial = {remainder, dividend[11]};
  assign fits = partial >= blocks;

  // block sizes
  logic [12:0] size;
  logic [7:0]  size_rows;
  logic [4:0]  size_dummy;
  assign size = block < blocks_minus ? k_minus : k_plus;
  assign size_rows = 8'((14'(size) + 14'd35) >> 5);
  assign size_dummy = 5'd28 - size[4:0];

  // R / 12, words W = ceil(32 R / 12), and E_r
  logic [4:0]  rows_third;
  logic [3:0]  slots;
  logic [4:0]  slot_words;
  logic [11:0] share;
  logic [14:0] share_llrs;
  assign rows_third = 5'((13'(rows[7:2]) * 13'd43) >> 7);
  assign slots = rows[3:0] - {rows_third[1:0], 2'b00} - {rows_third[0], 3'b000};
  always_comb begin
    case (slots)
      4'd0: slot_words = 5'd0;
      4'd1: slot_words = 5'd3;
      4'd2: slot_words = 5'd6;
      4'd3: slot_words = 5'd8;
      4'd4: slot_words = 5'd11;
      4'd5: slot_words = 5'd14;
      4'd6: slot_words = 5'd16;
      4'd7: slot_words = 5'd19;
      4'd8: slot_words = 5'd22;
      4'd9: slot_words = 5'd24;
      4'd10: slot_words = 5'd27;
      default: slot_words = 5'd30;
    endcase
  end
  assign share = {1'b0, block} + {1'b0, remainder} < {1'b0, blocks} ? quotient : quotient + 12'd1;
  assign share_llrs = (qm[1] ? {2'b00, share, 1'b0} : 15'd0) + (qm[2] ? {1'b0, share, 2'b00} : 15'd0);

  // Sequence
  logic user_load;
  logic divide_step;
  logic block_load;

  assign user_load = state == IDLE && user_start && !restart;
  assign divide_step = state == DIVIDE;
  assign block_load = state == SIZE || state == PLACE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= '0;
      step <= '0;
      block <= '0;
      next_base <= '0;
      block_start <= 1'b0;
    end else begin
      block_start <= 1'b0;
      if (restart) begin
        state <= IDLE;
        next_base <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (user_start) begin
              current <= user;
              step <= '0;
              block <= '0;
              state <= DIVIDE;
            end
          end
          DIVIDE: begin
            step <= step + 4'd1;
            if (step == 4'd11) begin
              state <= SIZE;
            end
          end
          SIZE: begin
            state <= PLACE;
          end
          PLACE: begin
            next_base <= next_base + {rows_third, 5'd0} + 10'(slot_words);
            block_start <= 1'b1;
            state <= RUN;
          end
          default: begin
            if (block_end) begin
              block <= block + 3'd1;
              state <= block + 3'd1 == blocks ? IDLE : SIZE;
            end
          end
        endcase
      end
    end
  end

  // G' / C, one quotient bit a cycle
  logic divide_clk;
  rdm_clock_gate u_divide_gate (
    .clk     (clk),
    .en      (user_load || divide_step),
    .test_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_step) begin
      dividend <= {dividend[10:0], 1'b0};
      quotient <= {quotient[10:0], fits};
      remainder <= fits ? 2'(partial - blocks) : partial[1:0];
    end else begin
      dividend <= data_symbols;
      remainder <= '0;
    end
  end

  // Block parameters
  logic block_clk;
  rdm_clock_gate u_block_gate (
    .clk     (clk),
    .en      (block_load),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (state == SIZE) begin
      rows <= size_rows;
      dummy <= size_dummy;
    end else begin
      rows_words <= rows_third;
      rows_slots <= slots;
      null_limit <= {2'b00, dummy} + (block == 3'd0 ? {1'b0, filler} : 7'd0);
      base <= next_base;
      start_parity <= rv[1];
      case (rv)
        2'd0: start_column <= 5'd2;
        2'd1: start_column <= 5'd26;
        2'd2: start_column <= 5'd9;
        default: start_column <= 5'd21;
      endcase
      llr_count <= share_llrs;
    end
  end

  assign user_active = state != IDLE;

endmodule
