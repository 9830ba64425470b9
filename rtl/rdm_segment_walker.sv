// Column walker of one code block's circular buffer. From the redundancy
// version's start column it steps through the 32 systematic and 32 interlaced
// parity column segments, one a cycle, and describes each for bit collection:
// the start word and slot of its streams, their non-null counts and how far a
// cycle may reach into it or leave it. All-null segments are left out.
module rdm_segment_walker #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // code block
  input  logic       start,
  input  logic       stop,
  input  logic [7:0] rows,
  input  logic [4:0] rows_words,
  input  logic [3:0] rows_slots,
  input  logic [4:0] dummy,
  input  logic [6:0] null_limit,
  input  logic [9:0] base,
  input  logic       start_parity,
  input  logic [4:0] start_column,

  // segment out
  input  logic       seg_ready,
  output logic       seg_valid,
  output logic       seg_parity,
  output logic       seg_repeat,
  output logic [8:0] seg_count,
  output logic [3:0] seg_span_a,
  output logic [3:0] seg_span_b,
  output logic [1:0] seg_gap_a,
  output logic [1:0] seg_gap_b,
  output logic [3:0] seg_reach,
  output logic [1:0] seg_head,
  output logic [9:0] seg_word_a,
  output logic [3:0] seg_slot_a,
  output logic [9:0] seg_word_b,
  output logic [3:0] seg_slot_b,
  output logic [7:0] seg_count_a,
  output logic [7:0] seg_count_b
);

  localparam logic [3:0] LANE_LIMIT = 4'(LANES);

  // floor(v / 3) for v below 128
  function automatic logic [5:0] third(input logic [6:0] v);
    return 6'((13'(v) * 13'd43) >> 7);
  endfunction

  // v - 12 floor(v/12) from the low bits of v and of floor(v/12), since it is below 12
  function automatic logic [3:0] residue(input logic [3:0] low, input logic [1:0] quotient);
    return low - {quotient, 2'b00} - {quotient[0], 3'b000};
  endfunction

  logic advance;
  assign advance = seg_ready | ~seg_valid;

  logic pipe_clk;
  rdm_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Column index
  logic       running;
  logic       walk_parity;
  logic [4:0] walk_column;
  logic [5:0] walk_steps;
  logic       walk_repeat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      walk_parity <= 1'b0;
      walk_column <= '0;
      walk_steps <= '0;
      walk_repeat <= 1'b0;
    end else if (stop) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      walk_parity <= start_parity;
      walk_column <= start_column;
      walk_steps <= '0;
      walk_repeat <= 1'b0;
    end else if (running && advance) begin
      walk_column <= walk_column + 5'd1;
      if (walk_column == 5'd31) begin
        walk_parity <= ~walk_parity;
      end
      walk_steps <= walk_steps + 6'd1;
      if (walk_steps == 6'd63) begin
        walk_repeat <= 1'b1;
      end
    end
  end

  // Stage valid bits; a new block or a stop empties the pipeline
  logic [2:0] stage_valid;
  logic       s3_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (stop || start) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1] && s3_keep, stage_valid[0], running};
    end
  end
  assign seg_valid = stage_valid[2];

  // Stage 1: natural column, products and null rows
  logic [4:0] natural;
  logic [1:0] null_rows;
  assign natural = {walk_column[0], walk_column[1], walk_column[2], walk_column[3], walk_column[4]};
  assign null_rows = 2'((8'(null_limit) - 8'd1 - 8'(natural)) >> 5);

  logic       s1_parity;
  logic       s1_repeat;
  logic       s1_last;
  logic [8:0] s1_slots_product;
  logic [8:0] s1_words_product;
  logic [1:0] s1_null_a;
  logic       s1_null_b;

  always_ff @(posedge pipe_clk) begin
    s1_parity <= walk_parity;
    s1_repeat <= walk_repeat;
    s1_last <= walk_parity && walk_column == 5'd31;
    s1_slots_product <= 9'(natural * rows_slots);
    s1_words_product <= 9'(natural * rows_words);
    s1_null_a <= {2'b00, natural} < null_limit ? null_rows + 2'd1 : 2'd0;
    s1_null_b <= walk_parity && walk_column != 5'd31 && {1'b0, natural} + 6'd1 < {1'b0, dummy};
  end

  // Stage 2: offsets within the first word of the column, and their thirds
  logic [8:0] start_a;
  logic [8:0] start_b;
  logic [8:0] end_a;
  logic [8:0] end_b;

  assign start_a = s1_slots_product + 9'(s1_null_a);
  assign start_b = s1_last ? 9'd1 : s1_slots_product + 9'(rows_slots) + 9'(s1_null_b);
  assign end_a = s1_slots_product + 9'(rows_slots) + 9'd11;
  assign end_b = s1_last ? 9'(rows_slots) + 9'd11 : s1_slots_product + 9'(2 * rows_slots) + 9'd11;

  logic       s2_parity;
  logic       s2_repeat;
  logic       s2_last;
  logic [8:0] s2_words_product;
  logic [1:0] s2_null_a;
  logic       s2_null_b;
  logic [3:0] s2_start_a;
  logic [3:0] s2_start_b;
  logic [3:0] s2_end_a;
  logic [3:0] s2_end_b;
  logic [5:0] s2_third_start_a;
  logic [5:0] s2_third_start_b;
  logic [1:0] s2_third_end_a;
  logic [1:0] s2_third_end_b;

  always_ff @(posedge pipe_clk) begin
    s2_parity <= s1_parity;
    s2_repeat <= s1_repeat;
    s2_last <= s1_last;
    s2_words_product <= s1_words_product;
    s2_null_a <= s1_null_a;
    s2_null_b <= s1_null_b;
    s2_start_a <= start_a[3:0];
    s2_start_b <= start_b[3:0];
    s2_end_a <= end_a[3:0];
    s2_end_b <= end_b[3:0];
    s2_third_start_a <= third(start_a[8:2]);
    s2_third_start_b <= third(start_b[8:2]);
    s2_third_end_a <= 2'(third(end_a[8:2]));
    s2_third_end_b <= 2'(third(end_b[8:2]));
  end

  // Stage 3: words, slots and counts of the two streams, and how many
  // positions of each lie in its last word
  logic [3:0] slot_a;
  logic [3:0] slot_b;
  logic [3:0] end_slot_a;
  logic [3:0] end_slot_b;
  logic [7:0] count_a;
  logic [7:0] count_b;

  assign slot_a = residue(s2_start_a, s2_third_start_a[1:0]);
  assign slot_b = residue(s2_start_b, s2_third_start_b[1:0]);
  assign end_slot_a = residue(s2_end_a, s2_third_end_a);
  assign end_slot_b = residue(s2_end_b, s2_third_end_b);
  assign count_a = rows - 8'(s2_null_a);
  assign count_b = !s2_parity ? 8'd0 : s2_last ? rows - 8'd1 : rows - 8'(s2_null_b);
  assign s3_keep = count_a != 8'd0 || count_b != 8'd0;

  logic       s3_parity;
  logic       s3_repeat;
  logic       s3_last;
  logic [1:0] s3_head;
  logic [9:0] s3_word_a;
  logic [3:0] s3_slot_a;
  logic [9:0] s3_word_b;
  logic [3:0] s3_slot_b;
  logic [7:0] s3_count_a;
  logic [7:0] s3_count_b;
  logic [7:0] s3_tail_a;
  logic [7:0] s3_tail_b;

  always_ff @(posedge pipe_clk) begin
    s3_parity <= s2_parity;
    s3_repeat <= s2_repeat;
    s3_last <= s2_last;
    s3_head <= s2_parity ? s2_null_a - {1'b0, s2_null_b} : 2'd0;
    s3_word_a <= base + 10'(s2_words_product) + 10'(s2_third_start_a);
    s3_slot_a <= slot_a;
    s3_word_b <= s2_last ? base : base + 10'(s2_words_product) + 10'(rows_words) + 10'(s2_third_start_b);
    s3_slot_b <= slot_b;
    s3_count_a <= count_a;
    s3_count_b <= count_b;
    s3_tail_a <= 8'(end_slot_a) + 8'd1 < count_a ? 8'(end_slot_a) + 8'd1 : count_a;
    s3_tail_b <= 8'(end_slot_b) + 8'd1 < count_b ? 8'(end_slot_b) + 8'd1 : count_b;
  end

  // End limits
  // A cycle that takes a stream's last position must not also take the
  // position that ends the word before it (span and gap count back from the
  // segment's end), so each stream closes at most one word a cycle. A cycle
  // coming from the segment before may take only what stays below the last
  // slot of each stream's first word (reach).
  logic [8:0] count;
  logic [3:0] room_a;
  logic [3:0] room_b;
  logic [7:0] cap_a;
  logic [7:0] cap_b;
  logic [8:0] parity_reach;
  logic [8:0] reach;
  logic [8:0] reach_limit;
  logic [8:0] span_a;
  logic [8:0] span_b;
  logic [1:0] gap_a;
  logic [1:0] gap_b;

  assign count = 9'(s3_count_a) + 9'(s3_count_b);
  assign room_a = 4'd11 - s3_slot_a;
  assign room_b = 4'd11 - s3_slot_b;
  assign cap_a = 8'(room_a) < s3_count_a ? 8'(room_a) : s3_count_a - 8'd1;
  assign cap_b = 8'(room_b) < s3_count_b ? 8'(room_b) : s3_count_b - 8'd1;
  assign parity_reach = 9'(s3_head) + (2 * (9'(cap_b) - 9'(s3_head)) + 9'd1 < 2 * 9'(cap_a)
                                      ? 2 * (9'(cap_b) - 9'(s3_head)) + 9'd1 : 2 * 9'(cap_a));
  assign reach = !s3_parity ? 9'(cap_a) : s3_count_a == 8'd0 || cap_b < 8'(s3_head) ? 9'(cap_b) : parity_reach;
  assign reach_limit = count - 9'd1 < 9'(LANE_LIMIT) ? count - 9'd1 : 9'(LANE_LIMIT);

  always_comb begin
    if (!s3_parity) begin
      gap_a = 2'd1;
      span_a = 9'(s3_tail_a) + 9'd1;
      gap_b = 2'd0;
      span_b = 9'd15;
    end else begin
      gap_a = s3_last ? 2'd1 : 2'd2;
      span_a = 2 * 9'(s3_tail_a) + (s3_last ? 9'd1 : 9'd2);
      gap_b = s3_count_a != 8'd0 && s3_last ? 2'd2 : 2'd1;
      if (9'(s3_count_b - s3_tail_b) <= 9'(s3_head)) begin
        span_b = 9'(s3_count_a) + 9'(s3_tail_b) + 9'd1;
      end else begin
        span_b = 2 * 9'(s3_tail_b) + (s3_last ? 9'd2 : 9'd1);
      end
    end
    if (s3_count_a <= s3_tail_a) begin
      span_a = 9'd15;
    end
    if (s3_count_b <= s3_tail_b) begin
      span_b = 9'd15;
    end
  end

  assign seg_parity = s3_parity;
  assign seg_repeat = s3_repeat;
  assign seg_count = count;
  assign seg_span_a = span_a < 9'd15 ? span_a[3:0] : 4'd15;
  assign seg_span_b = span_b < 9'd15 ? span_b[3:0] : 4'd15;
  assign seg_gap_a = gap_a;
  assign seg_gap_b = gap_b;
  assign seg_reach = reach < reach_limit ? reach[3:0] : reach_limit[3:0];
  assign seg_head = s3_head;
  assign seg_word_a = s3_word_a;
  assign seg_slot_a = s3_slot_a;
  assign seg_word_b = s3_word_b;
  assign seg_slot_b = s3_slot_b;
  assign seg_count_a = s3_count_a;
  assign seg_count_b = s3_count_b;

endmodule
