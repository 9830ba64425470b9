// Bit collection: gives every data LLR its stream, bank word and slot. The
// walker describes the circular buffer one column segment at a time, and each
// cycle we hand up to LANES LLRs to the current segment and, past its end, to
// the next, as long as each channel touches at most two words (pieces 0 and 1).
module rdm_bit_collect #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // active set
  input  logic [7:0]                 cfg_en,
  input  logic [23:0]                cfg_qm,
  input  logic [39:0]                cfg_nprb,
  input  logic [15:0]                cfg_rv,
  input  logic [87:0]                cfg_q_ri,
  input  logic [103:0]               cfg_k_plus,
  input  logic [103:0]               cfg_k_minus,
  input  logic [23:0]                cfg_c,
  input  logic [23:0]                cfg_c_minus,
  input  logic [47:0]                cfg_f,
  input  logic                       abandon,

  // data groups
  input  logic                       dp_valid,
  output logic                       dp_ready,
  input  logic [LANES*5-1:0]         dp_llr,
  input  logic [$clog2(LANES+1)-1:0] dp_count,
  input  logic [2:0]                 dp_user,
  input  logic                       dp_last,

  // bank writes to the crossbar
  output logic                       wr_valid,
  input  logic                       wr_ready,
  output logic [LANES-1:0]           wr_lane_valid,
  output logic [LANES-1:0]           wr_lane_chan,
  output logic [LANES-1:0]           wr_lane_piece,
  output logic [LANES*4-1:0]         wr_lane_slot,
  output logic [LANES*5-1:0]         wr_lane_llr,
  output logic                       wr_parity,
  output logic [39:0]                wr_word,
  output logic [3:0]                 wr_repeat,
  output logic [3:0]                 wr_close,
  output logic                       wr_flush,
  output logic                       wr_last
);

  logic        advance;
  logic        block_run;
  logic [14:0] llr_left;
  logic        go;
  logic [3:0]  group_left;
  logic        llr_low;
  logic [3:0]  avail;
  logic        cross_allowed;
  logic [9:0]  limit;
  logic [3:0]  take;
  logic        pop;
  logic [3:0]  take_a;
  logic [3:0]  take_b;
  logic        block_done;
  logic        subframe_done;

  assign advance = wr_ready | ~wr_valid;

  // Group buffer
  logic [LANES*5-1:0] group_llr [2];
  logic [3:0]         group_count [2];
  logic [2:0]         group_user [2];
  logic               group_last [2];
  logic [1:0]         group_fill;
  logic [3:0]         group_offset;
  logic               group_done;
  logic               group_pop;
  logic               group_push;

  assign dp_ready = group_fill != 2'd2;
  assign group_push = dp_valid && dp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_fill <= '0;
      group_offset <= '0;
      for (int e = 0; e < 2; e++) begin
        group_llr[e] <= '0;
        group_count[e] <= '0;
        group_user[e] <= '0;
        group_last[e] <= 1'b0;
      end
    end else if (abandon) begin
      group_fill <= '0;
      group_offset <= '0;
    end else begin
      group_fill <= group_fill + {1'b0, group_push} - {1'b0, group_pop};
      if (group_pop) begin
        group_offset <= '0;
        group_llr[0] <= group_llr[1];
        group_count[0] <= group_count[1];
        group_user[0] <= group_user[1];
        group_last[0] <= group_last[1];
      end else if (go) begin
        group_offset <= group_offset + take;
      end
      if (group_push) begin
        if (group_fill == 2'd0 || (group_fill == 2'd1 && group_pop)) begin
          group_llr[0] <= dp_llr;
          group_count[0] <= 4'(dp_count);
          group_user[0] <= dp_user;
          group_last[0] <= dp_last;
        end else begin
          group_llr[1] <= dp_llr;
          group_count[1] <= 4'(dp_count);
          group_user[1] <= dp_user;
          group_last[1] <= dp_last;
        end
      end
    end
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
    .cfg_qm       (cfg_qm),
    .cfg_nprb     (cfg_nprb),
    .cfg_rv       (cfg_rv),
    .cfg_q_ri     (cfg_q_ri),
    .cfg_k_plus   (cfg_k_plus),
    .cfg_k_minus  (cfg_k_minus),
    .cfg_c        (cfg_c),
    .cfg_c_minus  (cfg_c_minus),
    .cfg_f        (cfg_f),
    .restart      (abandon || (go && subframe_done)),
    .user_start   (!user_active && group_fill != 2'd0),
    .user         (group_user[0]),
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
  logic [3:0] walk_tail;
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
    .start        (block_start),
    .stop         (abandon || (go && block_done)),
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
    .seg_tail     (walk_tail),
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
  logic       seg_parity [3];
  logic       seg_repeat [3];
  logic [8:0] seg_left [3];
  logic [8:0] seg_position [3];
  logic [3:0] seg_tail [3];
  logic [3:0] seg_reach [3];
  logic [1:0] seg_head [3];
  logic [9:0] seg_word_a [3];
  logic [3:0] seg_slot_a [3];
  logic [9:0] seg_word_b [3];
  logic [3:0] seg_slot_b [3];
  logic [7:0] seg_count_a [3];
  logic [7:0] seg_count_b [3];
  logic [1:0] seg_fill;

  assign walk_ready = seg_fill != 2'd3;

  // Decision
  // The group may run on into the next segment only when the rest of this one
  // lies in one word of each channel (tail) and the next one's share stays in
  // its first word (reach), so no channel touches more than two words.

  assign group_left = group_count[0] - group_offset;
  assign llr_low = llr_left[14:4] == 11'd0 && llr_left[3:0] < group_left;
  assign avail = llr_low ? llr_left[3:0] : group_left;
  assign cross_allowed = seg_fill >= 2'd2 && seg_parity[1] == seg_parity[0]
                         && seg_left[0][8:4] == 5'd0 && seg_left[0][3:0] <= seg_tail[0];
  assign limit = cross_allowed ? {1'b0, seg_left[0]} + {6'd0, seg_reach[1]} : {1'b0, seg_left[0]};
  assign take = 10'(avail) < limit ? avail : limit[3:0];
  assign pop = seg_left[0][8:4] == 5'd0 && take >= seg_left[0][3:0];
  assign take_a = pop ? seg_left[0][3:0] : take;
  assign take_b = take - take_a;
  assign go = advance && block_run && seg_fill != 2'd0 && group_fill != 2'd0 && !abandon;
  assign block_done = llr_left[14:4] == 11'd0 && llr_left[3:0] == take;
  assign group_done = take == group_left;
  assign group_pop = go && group_done;
  assign subframe_done = block_done && group_done && group_last[0] && group_user[0] == last_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_run <= 1'b0;
      llr_left <= '0;
    end else if (abandon) begin
      block_run <= 1'b0;
    end else if (block_start) begin
      block_run <= 1'b1;
      llr_left <= llr_count;
    end else if (go) begin
      llr_left <= llr_left - 15'(take);
      if (block_done) begin
        block_run <= 1'b0;
      end
    end
  end

  // Segment queue update
  logic [1:0] seg_kept;
  logic       seg_push;
  assign seg_kept = seg_fill - {1'b0, go && pop};
  assign seg_push = walk_valid && walk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_fill <= '0;
      for (int e = 0; e < 3; e++) begin
        seg_parity[e] <= 1'b0;
        seg_repeat[e] <= 1'b0;
        seg_left[e] <= '0;
        seg_position[e] <= '0;
        seg_tail[e] <= '0;
        seg_reach[e] <= '0;
        seg_head[e] <= '0;
        seg_word_a[e] <= '0;
        seg_slot_a[e] <= '0;
        seg_word_b[e] <= '0;
        seg_slot_b[e] <= '0;
        seg_count_a[e] <= '0;
        seg_count_b[e] <= '0;
      end
    end else if (abandon || (go && block_done)) begin
      seg_fill <= '0;
    end else begin
      seg_fill <= seg_kept + {1'b0, seg_push};
      if (go && pop) begin
        for (int e = 0; e < 2; e++) begin
          seg_parity[e] <= seg_parity[e+1];
          seg_repeat[e] <= seg_repeat[e+1];
          seg_left[e] <= seg_left[e+1];
          seg_position[e] <= seg_position[e+1];
          seg_tail[e] <= seg_tail[e+1];
          seg_reach[e] <= seg_reach[e+1];
          seg_head[e] <= seg_head[e+1];
          seg_word_a[e] <= seg_word_a[e+1];
          seg_slot_a[e] <= seg_slot_a[e+1];
          seg_word_b[e] <= seg_word_b[e+1];
          seg_slot_b[e] <= seg_slot_b[e+1];
          seg_count_a[e] <= seg_count_a[e+1];
          seg_count_b[e] <= seg_count_b[e+1];
        end
        if (take_b != 4'd0) begin
          seg_left[0] <= seg_left[1] - 9'(take_b);
          seg_position[0] <= 9'(take_b);
        end
      end else if (go) begin
        seg_left[0] <= seg_left[0] - 9'(take);
        seg_position[0] <= seg_position[0] + 9'(take);
      end
      if (seg_push) begin
        seg_parity[seg_kept] <= walk_parity;
        seg_repeat[seg_kept] <= walk_repeat;
        seg_left[seg_kept] <= walk_count;
        seg_position[seg_kept] <= '0;
        seg_tail[seg_kept] <= walk_tail;
        seg_reach[seg_kept] <= walk_reach;
        seg_head[seg_kept] <= walk_head;
        seg_word_a[seg_kept] <= walk_word_a;
        seg_slot_a[seg_kept] <= walk_slot_a;
        seg_word_b[seg_kept] <= walk_word_b;
        seg_slot_b[seg_kept] <= walk_slot_b;
        seg_count_a[seg_kept] <= walk_count_a;
        seg_count_b[seg_kept] <= walk_count_b;
      end
    end
  end

  // Lanes of this cycle, shifted down by the part of the group already taken
  logic [LANES*5-1:0] shifted;
  assign shifted = group_llr[0] >> (5 * group_offset);

  // Stage 1
  logic       l1_valid;
  logic [3:0] l1_take_a;
  logic [3:0] l1_take_b;
  logic [8:0] l1_position;
  logic       l1_parity;
  logic       l1_flush;
  logic       l1_last;
  logic [4:0] l1_llr [LANES];
  logic       l1_repeat [2];
  logic [1:0] l1_head [2];
  logic [9:0] l1_word [2][2];
  logic [3:0] l1_slot [2][2];
  logic [7:0] l1_count [2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_take_a <= '0;
      l1_take_b <= '0;
      l1_position <= '0;
      l1_parity <= 1'b0;
      l1_flush <= 1'b0;
      l1_last <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        l1_llr[i] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        l1_repeat[s] <= 1'b0;
        l1_head[s] <= '0;
        for (int c = 0; c < 2; c++) begin
          l1_word[s][c] <= '0;
          l1_slot[s][c] <= '0;
          l1_count[s][c] <= '0;
        end
      end
    end else if (abandon) begin
      l1_valid <= 1'b0;
    end else if (advance) begin
      l1_valid <= go;
      if (go) begin
        l1_take_a <= take_a;
        l1_take_b <= take_b;
        l1_position <= seg_position[0];
        l1_parity <= seg_parity[0];
        l1_flush <= block_done;
        l1_last <= subframe_done;
        for (int i = 0; i < LANES; i++) begin
          l1_llr[i] <= shifted[i*5 +: 5];
        end
        for (int s = 0; s < 2; s++) begin
          l1_repeat[s] <= seg_repeat[s];
          l1_head[s] <= seg_head[s];
          l1_word[s][0] <= seg_word_a[s];
          l1_slot[s][0] <= seg_slot_a[s];
          l1_word[s][1] <= seg_word_b[s];
          l1_slot[s][1] <= seg_slot_b[s];
          l1_count[s][0] <= seg_count_a[s];
          l1_count[s][1] <= seg_count_b[s];
        end
      end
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
  logic [9:0] track_word [2];
  logic [3:0] track_slot [2];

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
    for (int i = 0; i < LANES; i++) begin
      logic [8:0] index;
      logic [1:0] head;
      lane_next[i] = 4'(i) >= l1_take_a;
      lane_valid[i] = 4'(i) < l1_take_a + l1_take_b;
      index = lane_next[i] ? 9'(4'(i) - l1_take_a) : l1_position + 9'(i);
      head = lane_next[i] ? l1_head[1] : l1_head[0];
      lane_chan[i] = l1_parity && (index < 9'(head) || (index[0] ^ head[0]));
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        track_word[c] <= '0;
        track_slot[c] <= '0;
      end
    end else if (advance && l1_valid) begin
      for (int c = 0; c < 2; c++) begin
        if (l1_take_b != 4'd0) begin
          {track_word[c], track_slot[c]} <= step(l1_word[1][c], l1_slot[1][c], part_count[1][c]);
        end else begin
          {track_word[c], track_slot[c]} <= step(base_word[c], base_slot[c], part_count[0][c]);
        end
      end
    end
  end

  // Stage 2
  logic       l2_valid;
  logic       l2_parity;
  logic       l2_cross;
  logic       l2_flush;
  logic       l2_last;
  logic       l2_lane_valid [LANES];
  logic       l2_lane_next [LANES];
  logic       l2_lane_chan [LANES];
  logic [3:0] l2_lane_rank [LANES];
  logic [4:0] l2_llr [LANES];
  logic       l2_repeat [2];
  logic [9:0] l2_word [2][2];
  logic [3:0] l2_slot [2][2];
  logic [3:0] l2_final [2][2];
  logic       l2_has_current [2];

  function automatic logic [3:0] final_rank(input logic [7:0] left);
    return left == 8'd0 || left > 8'd15 ? 4'd15 : 4'(left - 8'd1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_parity <= 1'b0;
      l2_cross <= 1'b0;
      l2_flush <= 1'b0;
      l2_last <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        l2_lane_valid[i] <= 1'b0;
        l2_lane_next[i] <= 1'b0;
        l2_lane_chan[i] <= 1'b0;
        l2_lane_rank[i] <= '0;
        l2_llr[i] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        l2_repeat[s] <= 1'b0;
        l2_has_current[s] <= 1'b0;
        for (int c = 0; c < 2; c++) begin
          l2_word[s][c] <= '0;
          l2_slot[s][c] <= '0;
          l2_final[s][c] <= '0;
        end
      end
    end else if (abandon) begin
      l2_valid <= 1'b0;
    end else if (advance) begin
      l2_valid <= l1_valid;
      if (l1_valid) begin
        l2_parity <= l1_parity;
        l2_cross <= l1_take_b != 4'd0;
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
    end
  end

  // Stage 2 logic: slot, piece and closing lane of each lane
  logic [3:0] lane_slot [LANES];
  logic       lane_piece [LANES];
  logic       lane_close [LANES];
  logic [9:0] piece_word [2][2];
  logic       piece_repeat [2][2];
  logic [1:0] piece_close [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      piece_word[c][0] = l2_has_current[c] ? l2_word[0][c] : l2_word[1][c];
      piece_word[c][1] = l2_cross ? l2_word[1][c] : l2_word[0][c] + 10'd1;
      piece_repeat[c][0] = l2_has_current[c] ? l2_repeat[0] : l2_repeat[1];
      piece_repeat[c][1] = l2_cross ? l2_repeat[1] : l2_repeat[0];
      piece_close[c] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] raw;
      logic       wrap;
      raw = 5'(l2_slot[l2_lane_next[i]][l2_lane_chan[i]]) + 5'(l2_lane_rank[i]);
      wrap = raw >= 5'd12;
      lane_slot[i] = wrap ? 4'(raw - 5'd12) : raw[3:0];
      lane_piece[i] = l2_lane_next[i] ? l2_has_current[l2_lane_chan[i]] : wrap;
      lane_close[i] = lane_slot[i] == 4'd11 || l2_lane_rank[i] == l2_final[l2_lane_next[i]][l2_lane_chan[i]];
      if (l2_lane_valid[i] && lane_close[i]) begin
        piece_close[l2_lane_chan[i]][lane_piece[i]] = 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_lane_valid <= '0;
      wr_lane_chan <= '0;
      wr_lane_piece <= '0;
      wr_lane_slot <= '0;
      wr_lane_llr <= '0;
      wr_parity <= 1'b0;
      wr_word <= '0;
      wr_repeat <= '0;
      wr_close <= '0;
      wr_flush <= 1'b0;
      wr_last <= 1'b0;
    end else if (abandon) begin
      wr_valid <= 1'b0;
    end else if (advance) begin
      wr_valid <= l2_valid;
      if (l2_valid) begin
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
            wr_close[c*2+p] <= piece_close[c][p];
          end
        end
        wr_flush <= l2_flush;
        wr_last <= l2_last;
      end
    end
  end

endmodule
