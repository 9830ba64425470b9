// Descrambles one beat of four LLRs a cycle with the Gold sequence of its user.
// Each user keeps its own generator window (x1 and x2, 31 bits each, 1600 steps ahead),
// loaded on the user's first beat of the subframe and advanced by four bits a beat.
// ACK/RI placeholder positions take the scrambling bit of the bit before (y) or
// become erasures (x); an input of -16 is read as -15.
module rdm_descrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // active set
  input  logic [8:0]   cfg_cell_id,
  input  logic [3:0]   cfg_subframe,
  input  logic [127:0] cfg_rnti,

  // beats from rdm_llr_in
  input  logic         ds_valid,
  output logic         ds_ready,
  input  logic [2:0]   ds_user,
  input  logic         ds_load,
  input  logic [19:0]  ds_llr,
  input  logic [10:0]  ds_word,
  input  logic [3:0]   ds_slot,
  input  logic [3:0]   ds_uci,
  input  logic [3:0]   ds_bit1,
  input  logic [3:0]   ds_bit_high,
  input  logic [1:0]   ds_kind,
  input  logic [1:0]   ds_event,

  // store write request
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [10:0]  wr_word,
  output logic [3:0]   wr_slot,
  output logic [19:0]  wr_llr,
  output logic [1:0]   wr_event
);

  logic [30:0] x1_state [8];
  logic [30:0] x2_state [8];

  logic        advance;
  logic [30:0] c_init;
  logic [30:0] x1_start;
  logic [30:0] x2_start;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [3:0]  scramble;
  logic [3:0]  scramble_before;
  logic [19:0] llr_out;

  assign ds_ready = !wr_valid || wr_ready;
  assign advance  = ds_valid && ds_ready;

  // generator start, TS 36.211 5.3.1 for codeword 0
  assign c_init = {1'b0, cfg_rnti[ds_user*16 +: 16], 1'b0, cfg_subframe, cfg_cell_id};

  rdm_gold_jump u_jump (
    .c_init   (c_init),
    .x1_start (x1_start),
    .x2_start (x2_start)
  );

  assign x1_now = ds_load ? x1_start : x1_state[ds_user];
  assign x2_now = ds_load ? x2_start : x2_state[ds_user];

  // four steps ahead
  always_comb begin
    x1_next = {4'b0, x1_now[30:4]};
    x2_next = {4'b0, x2_now[30:4]};
    for (int k = 0; k < 4; k++) begin
      x1_next[27 + k] = x1_now[3 + k] ^ x1_now[k];
      x2_next[27 + k] = x2_now[3 + k] ^ x2_now[2 + k] ^ x2_now[1 + k] ^ x2_now[k];
    end
  end

  assign scramble        = x1_now[3:0] ^ x2_now[3:0];
  assign scramble_before = {scramble[2:0], scramble[0]};

  // sign change and placeholders
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] value;
      logic       flip;
      logic       erase;

      value = ds_llr[5*k +: 5];
      if (value == 5'b10000) begin
        value = 5'b10001;
      end

      // a one-bit vector's y placeholder repeats the scrambled bit 0 before it
      if (ds_uci[k] && ds_kind == 2'd0 && ds_bit1[k]) begin
        flip = scramble_before[k];
      end else begin
        flip = scramble[k];
      end

      erase = ds_uci[k] && !ds_kind[1] && ds_bit_high[k];

      if (erase) begin
        llr_out[5*k +: 5] = 5'd0;
      end else if (flip) begin
        llr_out[5*k +: 5] = -value;
      end else begin
        llr_out[5*k +: 5] = value;
      end
    end
  end

  // Generator windows, one clock gate a user. They need no reset: a user's first
  // beat of a subframe loads its generator before anything reads it.
  for (genvar u = 0; u < 8; u++) begin : g_user
    logic        user_clk;
    logic [30:0] x1_user;
    logic [30:0] x2_user;

    rdm_clock_gate u_gate (
      .clk     (clk),
      .en      (advance && ds_user == 3'(u)),
      .test_en (scan_en),
      .gclk    (user_clk)
    );

    always_ff @(posedge user_clk) begin
      x1_user <= x1_next;
      x2_user <= x2_next;
    end

    assign x1_state[u] = x1_user;
    assign x2_state[u] = x2_user;
  end

  // write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_word  <= '0;
      wr_slot  <= '0;
      wr_llr   <= '0;
      wr_event <= '0;
    end else if (ds_ready) begin
      wr_valid <= ds_valid;
      if (ds_valid) begin
        wr_word  <= ds_word;
        wr_slot  <= ds_slot;
        wr_llr   <= llr_out;
        wr_event <= ds_event;
      end
    end
  end

endmodule
