// Bit collection: gives every data LLR its stream, bank word and slot. The
// walker describes the circular buffer one column segment at a time, and each
// cycle we hand up to LANES LLRs to the current segment and, past its end, to
// the next, as long as each channel touches at most two words (pieces 0 and 1).
module rdm_bit_collect #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // active set
  input  logic [7:0]           cfg_en,
  input  logic [23:0]          cfg_qm,
  input  logic [39:0]          cfg_nprb,
  input  logic [15:0]          cfg_rv,
  input  logic [87:0]          cfg_q_ri,
  input  logic [103:0]         cfg_k_plus,
  input  logic [103:0]         cfg_k_minus,
  input  logic [23:0]          cfg_c,
  input  logic [23:0]          cfg_c_minus,
  input  logic [47:0]          cfg_f,
  input  logic                 abandon,

  // data groups
  input  logic                 dp_valid,
  output logic                 dp_ready,
  input  logic [LANES*5-1:0]   dp_llr,
  input  logic [3:0]           dp_count,
  input  logic [2:0]           dp_user,
  input  logic                 dp_last,

  // bank writes to the crossbar
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [LANES-1:0]     wr_lane_valid,
  output logic [LANES-1:0]     wr_lane_chan,
  output logic [LANES-1:0]     wr_lane_piece,
  output logic [LANES*4-1:0]   wr_lane_slot,
  output logic [LANES*5-1:0]   wr_lane_llr,
  output logic                 wr_parity,
  output logic [39:0]          wr_word,
  output logic [3:0]           wr_repeat,
  output logic [1:0]           wr_close,
  output logic                 wr_flush,
  output logic                 wr_last
);

  logic        advance;
  logic        block_run;
  logic [14:0] llr_left;
  logic        go;
  logic [3:0]  group_left;
  logic        llr_low;
  logic [3:0]  avail;
  logic        left_small;
  logic        bound_a;
  logic        bound_b;
  logic [3:0]  cut_a;
  logic [3:0]  cut_b;
  logic        cross_allowed;
  logic [4:0]  limit;
  logic [3:0]  take;
  logic        pop;
  logic [3:0]  take_a;
  logic [3:0]  take_b;
  logic        block_done;
  logic        subframe_done;
  logic        flush_due;
  logic        last_due;
  logic        emit;

  assign advance = wr_ready | ~wr_valid;

  // Abandon arrives straight from control logic, so we take it a cycle late
  logic abandoned;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else begin
      abandoned <= abandon;
    end
  end

  // Group buffer
  typedef struct packed {
    logic [LANES*5-1:0] llr;
    logic [3:0]         count;
    logic [2:0]         user;
    logic               last;
  } group_t;

  group_t     group [2];
  group_t     group_in;
  logic [1:0] group_fill;
  logic [3:0] group_offset;
  logic       group_done;
  logic       group_pop;
  logic       group_push;
  logic       group_load [2];

  assign dp_ready = group_fill != 2'd2;
  assign group_push = dp_valid && dp_ready;
  assign group_in = '{llr: dp_llr, count: dp_count, user: dp_user, last: dp_last};
  assign group_load[0] = group_pop || (group_push && group_fill == 2'd0);
  assign group_load[1] = group_push && group_fill != 2'd0 && !(group_fill == 2'd1 && group_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_fill <= '0;
      group_offset <= '0;
    end else if (abandoned) begin
      group_fill <= '0;
      group_offset <= '0;
    end else begin
      group_fill <= group_fill + {1'b0, group_push} - {1'b0, group_pop};
      if (group_pop) begin
        group_offset <= '0;
      end else if (go) begin
        group_offset <= group_offset + take;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_group
    logic   entry_clk;
    group_t entry;
    rdm_clock_gate u_gate (
      .clk     (clk),
      .en      (group_load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      entry <= e == 0 && group_pop && group_fill == 2'd2 ? group[1] : group_in;
    end
    assign group[e] = entry;
  end

  // Last enabled user of the subframe
  logic [2:0] last_user;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_user <= '0;
    end else begin
      last_user <= '0;
      for (int u = 0; u < 8; u++) begin
        if (cfg_en[u]) begin
          last_user <= 3'(u);
        end
      end
    end
  end

  // Code block parameters and column walker
  logic        user_active;
  logic        block_start;
  logic [7:0]  rows;
  logic [4:0]  rows_words;
  logic [3:0]  rows_slots;
  logic [4:0]  dummy;
  logic [6:0]  null_limit;
  logic [9:0]  base;
  logic        start_parity;
  logic [4:0]  start_column;
  logic [14:0] llr_count;

  rdm_block_setup u_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_qm       (cfg_qm),
    .cfg_nprb     (cfg_nprb),
    .cfg_rv       (cfg_rv),
    .cfg_q_ri     (cfg_q_ri),
    .cfg_k_plus   (cfg_k_plus),
    .cfg_k_minus  (cfg_k_minus),
    .cfg_c        (cfg_c),
    .cfg_c_minus  (cfg_c_minus),
    .cfg_f        (cfg_f),
    .restart      (abandoned || (go && subframe_done)),
    .user_start   (!user_active && group_fill != 2'd0),
    .user         (group[0].user),
    .block_end    (go && block_done),
    .user_active  (user_active),
    .block_start  (block_start),
    .rows         (rows),
    .rows_words   (rows_words),
    .rows_slots   (rows_slots),
    .dummy        (dummy),
    .null_limit   (null_limit),
    .base         (base),
    .start_parity (start_parity),
    .start_column (start_column),
    .llr_count    (llr_count)
  );

  logic       walk_valid;
  logic       walk_ready;
  logic       walk_parity;
  logic       walk_repeat;
  logic [8:0] walk_count;
  logic [3:0] walk_span_a;
  logic [3:0] walk_span_b;
  logic [1:0] walk_gap_a;
  logic [1:0] walk_gap_b;
  logic [3:0] walk_reach;
  logic [1:0] walk_head;
  logic [9:0] walk_word_a;
  logic [3:0] walk_slot_a;
  logic [9:0] walk_word_b;
  logic [3:0] walk_slot_b;
  logic [7:0] walk_count_a;
  logic [7:0] walk_count_b;

  rdm_segment_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (block_start),
    .stop         (abandoned || (go && block_done)),
    .rows         (rows),
    .rows_words   (rows_words),
    .rows_slots   (rows_slots),
    .dummy        (dummy),
    .null_limit   (null_limit),
    .base         (base),
    .start_parity (start_parity),
    .start_column (start_column),
    .seg_ready    (walk_ready),
    .seg_valid    (walk_valid),
    .seg_parity   (walk_parity),
    .seg_repeat   (walk_repeat),
    .seg_count    (walk_count),
    .seg_span_a   (walk_span_a),
    .seg_span_b   (walk_span_b),
    .seg_gap_a    (walk_gap_a),
    .seg_gap_b    (walk_gap_b),
    .seg_reach    (walk_reach),
    .seg_head     (walk_head),
    .seg_word_a   (walk_word_a),
    .seg_slot_a   (walk_slot_a),
    .seg_word_b   (walk_word_b),
    .seg_slot_b   (walk_slot_b),
    .seg_count_a  (walk_count_a),
    .seg_count_b  (walk_count_b)
  );

  // Segment queue: entry 0 is the current segment, entry 1 the next
  typedef struct packed {
    logic       parity;
    logic       repeat_pass;
    logic [8:0] left;
    logic [8:0] position;
    logic [3:0] span_a;
    logic [3:0] span_b;
    logic [1:0] gap_a;
    logic [1:0] gap_b;
    logic [3:0] reach;
    logic [1:0] head;
    logic [9:0] word_a;
    logic [3:0] slot_a;
    logic [9:0] word_b;
    logic [3:0] slot_b;
    logic [7:0] count_a;
    logic [7:0] count_b;
  } segment_t;

  segment_t   seg [3];
  segment_t   walk_segment;
  logic [1:0] seg_fill;
  logic [1:0] seg_kept;
  logic       seg_push;
  logic       seg_shift;

  assign walk_segment = '{parity: walk_parity, repeat_pass: walk_repeat, left: walk_count, position: 9'd0,
                          span_a: walk_span_a, span_b: walk_span_b, gap_a: walk_gap_a, gap_b: walk_gap_b,
                          reach: walk_reach, head: walk_head, word_a: walk_word_a, slot_a: walk_slot_a,
                          word_b: walk_word_b, slot_b: walk_slot_b, count_a: walk_count_a,
                          count_b: walk_count_b};
  assign walk_ready = seg_fill != 2'd3;
  assign seg_shift = go && pop;
  assign seg_kept = seg_fill - {1'b0, seg_shift};
  assign seg_push = walk_valid && walk_ready;

  // Decision
  // A cycle ends at the group, at the block, and at the current segment's
  // end limits; it runs on into the next segment only when every stream of
  // this one has just its last word left and the next is of the same kind.
  assign group_left = group[0].count - group_offset;
  assign llr_low = llr_left[14:4] == 11'd0 && llr_left[3:0] < group_left;
  assign avail = llr_low ? llr_left[3:0] : group_left;
  assign left_small = seg[0].left[8:4] == 5'd0;
  assign bound_a = left_small && seg[0].left[3:0] >= seg[0].span_a;
  assign bound_b = left_small && seg[0].left[3:0] >= seg[0].span_b;
  assign cut_a = seg[0].left[3:0] - 4'(seg[0].gap_a);
  assign cut_b = seg[0].left[3:0] - 4'(seg[0].gap_b);
  assign cross_allowed = seg_fill >= 2'd2 && seg[1].parity == seg[0].parity && left_small
                         && seg[0].left[3:0] < seg[0].span_a && seg[0].left[3:0] < seg[0].span_b;

  // Only a remainder below 16 can limit a group of at most 12 lanes
  always_comb begin
    if (!left_small) begin
      limit = 5'd31;
    end else if (cross_allowed) begin
      limit = {1'b0, seg[0].left[3:0]} + {1'b0, seg[1].reach};
    end else if (bound_a && (!bound_b || cut_a < cut_b)) begin
      limit = {1'b0, cut_a};
    end else if (bound_b) begin
      limit = {1'b0, cut_b};
    end else begin
      limit = {1'b0, seg[0].left[3:0]};
    end
  end

  assign take = {1'b0, avail} < limit ? avail : limit[3:0];
  assign pop = left_small && take >= seg[0].left[3:0];
  assign take_a = pop ? seg[0].left[3:0] : take;
  assign take_b = take - take_a;
  assign go = advance && block_run && !flush_due && seg_fill != 2'd0 && group_fill != 2'd0 && !abandoned;
  assign block_done = llr_left[14:4] == 11'd0 && llr_left[3:0] == take;
  assign group_done = take == group_left;
  assign group_pop = go && group_done;
  assign subframe_done = block_done && group_done && group[0].last && group[0].user == last_user;

  // Counts less take, with the upper bits chosen by the borrow of the lower
  // four, because take comes late in the cycle
  function automatic logic [14:0] less_take(input logic [14:0] value, input logic [3:0] amount);
    logic [4:0] low;
    logic [10:0] high_less;
    low = {1'b0, value[3:0]} - {1'b0, amount};
    high_less = value[14:4] - 11'd1;
    return {low[4] ? high_less : value[14:4], low[3:0]};
  endfunction

  logic [8:0] left_next;
  logic [8:0] joined_left_next;
  logic [8:0] position_next;
  logic [9:0] joined_left;
  logic [4:0] position_low;
  assign left_next = 9'(less_take(15'(seg[0].left), take));
  assign joined_left = 10'(seg[1].left) + 10'(seg[0].left[3:0]);
  assign joined_left_next = 9'(less_take(15'(joined_left), take));
  assign position_low = {1'b0, seg[0].position[3:0]} + {1'b0, take};
  assign position_next = {position_low[4] ? seg[0].position[8:4] + 5'd1 : seg[0].position[8:4], position_low[3:0]};

  // The words left open at a block's end close in a group of their own, so
  // that no stream closes two words in one cycle
  assign emit = go || (advance && flush_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_run <= 1'b0;
      llr_left <= '0;
      flush_due <= 1'b0;
      last_due <= 1'b0;
    end else if (abandoned) begin
      block_run <= 1'b0;
      flush_due <= 1'b0;
    end else begin
      if (block_start) begin
        block_run <= 1'b1;
        llr_left <= llr_count;
      end else if (go) begin
        llr_left <= less_take(llr_left, take);
        if (block_done) begin
          block_run <= 1'b0;
        end
      end
      if (go && block_done) begin
        flush_due <= 1'b1;
        last_due <= subframe_done;
      end else if (advance) begin
        flush_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_fill <= '0;
    end else if (abandoned || (go && block_done)) begin
      seg_fill <= '0;
    end else begin
      seg_fill <= seg_kept + {1'b0, seg_push};
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_segment
    logic     entry_clk;
    logic     shift_in;
    logic     push_in;
    segment_t entry;
    assign shift_in = seg_shift && e < 2;
    assign push_in = seg_push && seg_kept == 2'(e);
    rdm_clock_gate u_gate (
      .clk     (clk),
      .en      (shift_in || push_in || (e == 0 && go)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      if (push_in) begin
        entry <= walk_segment;
      end else if (shift_in) begin
        entry <= seg[(e+1)%3];
        if (e == 0 && take_b != 4'd0) begin
          entry.left <= joined_left_next;
          entry.position <= 9'(take_b);
        end
      end else if (e == 0) begin
        entry.left <= left_next;
        entry.position <= position_next;
      end
    end
    assign seg[e] = entry;
  end

  // Lanes of this cycle, shifted down by the part of the group already taken
  logic [LANES*5-1:0] shifted;
  assign shifted = group[0].llr >> (5 * group_offset);

  // Stage 1
  logic       l1_valid;
  logic [3:0] l1_take;
  logic [3:0] l1_take_a;
  logic       l1_cross;
  logic [8:0] l1_position;
  logic       l1_parity;
  logic       l1_flush;
  logic       l1_last;
  // Stage registers are packed arrays, whose bits synthesis and the RTL reader
  // name alike. Rows of unpacked arrays can be joined under other names.
  logic [LANES-1:0][4:0] l1_llr;
  logic [1:0]            l1_repeat;
  logic [1:0][1:0]       l1_head;
  logic [1:0][1:0][9:0]  l1_word;
  logic [1:0][1:0][3:0]  l1_slot;
  logic [1:0][1:0][7:0]  l1_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else if (abandoned) begin
      l1_valid <= 1'b0;
    end else if (advance) begin
      l1_valid <= emit;
    end
  end

  logic l1_clk;
  rdm_clock_gate u_l1_gate (
    .clk     (clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_take <= go ? take : 4'd0;
    l1_take_a <= go ? take_a : 4'd0;
    l1_cross <= go && take_b != 4'd0;
    l1_position <= seg[0].position;
    l1_parity <= seg[0].parity;
    l1_flush <= !go;
    l1_last <= !go && last_due;
    for (int i = 0; i < LANES; i++) begin
      l1_llr[i] <= shifted[i*5 +: 5];
    end
    for (int s = 0; s < 2; s++) begin
      l1_repeat[s] <= seg[s].repeat_pass;
      l1_head[s] <= seg[s].head;
      l1_word[s][0] <= seg[s].word_a;
      l1_slot[s][0] <= seg[s].slot_a;
      l1_word[s][1] <= seg[s].word_b;
      l1_slot[s][1] <= seg[s].slot_b;
      l1_count[s][0] <= seg[s].count_a;
      l1_count[s][1] <= seg[s].count_b;
    end
  end

  // Stage 1 logic: part, channel and rank of each lane, and the position of
  // each channel in the current segment
  logic       lane_valid [LANES];
  logic       lane_next [LANES];
  logic       lane_chan [LANES];
  logic [3:0] lane_rank [LANES];
  logic [3:0] part_count [2][2];
  logic       fresh;
  logic [8:0] used_b;
  logic [7:0] used_a;
  logic [9:0] base_word [2];
  logic [3:0] base_slot [2];
  logic [7:0] left_a [2];
  logic [1:0][9:0] track_word;
  logic [1:0][3:0] track_slot;

  assign fresh = l1_position == 9'd0;
  assign used_b = !l1_parity ? 9'd0
                : l1_position <= 9'(l1_head[0]) ? l1_position
                : 9'(l1_head[0]) + ((l1_position - 9'(l1_head[0])) >> 1);
  assign used_a = 8'(l1_position - used_b);
  assign left_a[0] = l1_count[0][0] - used_a;
  assign left_a[1] = l1_count[0][1] - used_b[7:0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      base_word[c] = fresh ? l1_word[0][c] : track_word[c];
      base_slot[c] = fresh ? l1_slot[0][c] : track_slot[c];
      for (int s = 0; s < 2; s++) begin
        part_count[s][c] = '0;
      end
    end
    // A lane's place in its segment decides its channel only through its
    // parity and whether it falls in the head, which is at most three long
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] index;
      logic       early;
      logic [1:0] head;
      lane_next[i] = 4'(i) >= l1_take_a;
      lane_valid[i] = 4'(i) < l1_take;
      index = lane_next[i] ? 4'(i) - l1_take_a : 4'(l1_position[1:0]) + 4'(i);
      early = lane_next[i] || l1_position[8:2] == 7'd0;
      head = lane_next[i] ? l1_head[1] : l1_head[0];
      lane_chan[i] = l1_parity && ((early && index < 4'(head)) || (index[0] ^ head[0]));
      lane_rank[i] = part_count[lane_next[i]][lane_chan[i]];
      if (lane_valid[i]) begin
        part_count[lane_next[i]][lane_chan[i]] = part_count[lane_next[i]][lane_chan[i]] + 4'd1;
      end
    end
  end

  // Position of each channel after this cycle; only used while the segment
  // goes on, since a fresh segment starts from its descriptor
  function automatic logic [13:0] step(input logic [9:0] word, input logic [3:0] slot, input logic [3:0] count);
    logic [4:0] sum;
    sum = 5'(slot) + 5'(count);
    if (sum >= 5'd12) begin
      return {word + 10'd1, 4'(sum - 5'd12)};
    end
    return {word, sum[3:0]};
  endfunction

  logic l2_clk;
  rdm_clock_gate u_l2_gate (
    .clk     (clk),
    .en      (advance && l1_valid),
    .test_en (scan_en),
    .gclk    (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (l1_cross) begin
        {track_word[c], track_slot[c]} <= step(l1_word[1][c], l1_slot[1][c], part_count[1][c]);
      end else begin
        {track_word[c], track_slot[c]} <= step(base_word[c], base_slot[c], part_count[0][c]);
      end
    end
  end

  // Stage 2
  logic       l2_valid;
  logic       l2_parity;
  logic       l2_cross;
  logic       l2_flush;
  logic       l2_last;
  logic [LANES-1:0]      l2_lane_valid;
  logic [LANES-1:0]      l2_lane_next;
  logic [LANES-1:0]      l2_lane_chan;
  logic [LANES-1:0][3:0] l2_lane_rank;
  logic [LANES-1:0][4:0] l2_llr;
  logic [1:0]            l2_repeat;
  logic [1:0][1:0][9:0]  l2_word;
  logic [1:0][1:0][3:0]  l2_slot;
  logic [1:0][1:0][3:0]  l2_final;
  logic [1:0]            l2_has_current;

  function automatic logic [3:0] final_rank(input logic [7:0] left);
    return left == 8'd0 || left > 8'd15 ? 4'd15 : 4'(left - 8'd1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else if (abandoned) begin
      l2_valid <= 1'b0;
    end else if (advance) begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    l2_parity <= l1_parity;
    l2_cross <= l1_cross;
    l2_flush <= l1_flush;
    l2_last <= l1_last;
    for (int i = 0; i < LANES; i++) begin
      l2_lane_valid[i] <= lane_valid[i];
      l2_lane_next[i] <= lane_next[i];
      l2_lane_chan[i] <= lane_chan[i];
      l2_lane_rank[i] <= lane_rank[i];
      l2_llr[i] <= l1_llr[i];
    end
    for (int s = 0; s < 2; s++) begin
      l2_repeat[s] <= l1_repeat[s];
    end
    for (int c = 0; c < 2; c++) begin
      l2_word[0][c] <= base_word[c];
      l2_slot[0][c] <= base_slot[c];
      l2_word[1][c] <= l1_word[1][c];
      l2_slot[1][c] <= l1_slot[1][c];
      l2_final[0][c] <= final_rank(left_a[c]);
      l2_final[1][c] <= final_rank(l1_count[1][c]);
      l2_has_current[c] <= part_count[0][c] != 4'd0;
    end
  end

  // Stage 2 logic: slot, piece and closing lane of each lane
  logic [3:0] lane_slot [LANES];
  logic       lane_piece [LANES];
  logic [9:0] piece_word [2][2];
  logic       piece_repeat [2][2];
  logic [1:0] chan_close;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      piece_word[c][0] = l2_has_current[c] ? l2_word[0][c] : l2_word[1][c];
      piece_word[c][1] = l2_cross ? l2_word[1][c] : l2_word[0][c] + 10'd1;
      piece_repeat[c][0] = l2_has_current[c] ? l2_repeat[0] : l2_repeat[1];
      piece_repeat[c][1] = l2_cross ? l2_repeat[1] : l2_repeat[0];
    end
    chan_close = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] raw;
      logic       wrap;
      raw = 5'(l2_slot[l2_lane_next[i]][l2_lane_chan[i]]) + 5'(l2_lane_rank[i]);
      wrap = raw >= 5'd12;
      lane_slot[i] = wrap ? 4'(raw - 5'd12) : raw[3:0];
      lane_piece[i] = l2_lane_next[i] ? l2_has_current[l2_lane_chan[i]] : wrap;
      if (l2_lane_valid[i] && !lane_piece[i]
          && (lane_slot[i] == 4'd11 || l2_lane_rank[i] == l2_final[l2_lane_next[i]][l2_lane_chan[i]])) begin
        chan_close[l2_lane_chan[i]] = 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (abandoned) begin
      wr_valid <= 1'b0;
    end else if (advance) begin
      wr_valid <= l2_valid;
    end
  end

  logic out_clk;
  rdm_clock_gate u_out_gate (
    .clk     (clk),
    .en      (advance && l2_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < LANES; i++) begin
      wr_lane_valid[i] <= l2_lane_valid[i];
      wr_lane_chan[i] <= l2_lane_chan[i];
      wr_lane_piece[i] <= lane_piece[i];
      wr_lane_slot[i*4 +: 4] <= lane_slot[i];
      wr_lane_llr[i*5 +: 5] <= l2_llr[i];
    end
    wr_parity <= l2_parity;
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < 2; p++) begin
        wr_word[(c*2+p)*10 +: 10] <= piece_word[c][p];
        wr_repeat[c*2+p] <= piece_repeat[c][p];
      end
    end
    wr_close <= chan_close;
    wr_flush <= l2_flush;
    wr_last <= l2_last;
  end

endmodule
