// Word assembly for one channel. Piece 0 of each lane group continues the
// open word, which closes at its last slot, its column's last position or a
// block's end, and piece 1 then opens the next. The open word keeps the stream
// it was opened for, since channel 0 serves streams 0 and 1.
module rdm_word_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // pieces of the accepted lane group
  input  logic        in_valid,
  input  logic        in_stream,
  input  logic        in_close,
  input  logic        in_flush,
  input  logic [11:0] piece_mask [2],
  input  logic [59:0] piece_data [2],
  input  logic [9:0]  piece_word [2],
  input  logic        piece_repeat [2],

  // closed word
  output logic        word_valid,
  output logic        word_stream,
  output logic [9:0]  word_address,
  output logic        word_repeat,
  output logic [59:0] word_data,
  output logic [11:0] word_mask,
  output logic        busy
);

  logic        open_valid;
  logic        open_stream;
  logic [9:0]  open_word;
  logic        open_repeat;
  logic [59:0] open_data;
  logic [11:0] open_mask;

  assign open_valid = open_mask != 12'd0;
  assign word_stream = open_valid ? open_stream : in_stream;
  assign word_address = open_valid ? open_word : piece_word[0];
  assign word_repeat = open_valid ? open_repeat : piece_repeat[0];
  assign word_mask = open_mask | piece_mask[0];
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      word_data[s*5 +: 5] = piece_mask[0][s] ? piece_data[0][s*5 +: 5] : open_data[s*5 +: 5];
    end
  end
  assign word_valid = in_valid && word_mask != 12'd0 && (in_close || in_flush);
  assign busy = open_valid;

  logic open_clk;
  rdm_clock_gate u_open_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  // The mask says whether a word is open, so it takes its reset on the free
  // clock: a gated clock may not tick while the reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_mask <= '0;
    end else if (flush) begin
      open_mask <= '0;
    end else if (in_valid) begin
      open_mask <= word_valid ? piece_mask[1] : word_mask;
    end
  end

  always_ff @(posedge open_clk) begin
    if (word_valid) begin
      open_stream <= in_stream;
      open_word <= piece_word[1];
      open_repeat <= piece_repeat[1];
      open_data <= piece_data[1];
    end else begin
      open_stream <= word_stream;
      open_word <= word_address;
      open_repeat <= word_repeat;
      open_data <= word_data;
    end
  end

endmodule
