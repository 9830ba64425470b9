// Reads the channel-interleaver matrix back out of the store in two passes. The ACK/RI
// pass reads each user's bottom rows from the last row up, picks the ACK or RI columns
// in the order of TS 36.212 5.2.2.8 and packs the coded vectors into four-LLR beats.
// The data pass reads whole rows (three QPSK rows at a time) into a row buffer, walks it
// in windows of twelve LLRs, zeroes ACK entries, drops RI entries and feeds an
// accumulator that hands out LANES LLRs a cycle. One store read is outstanding at a time;
// a data read goes first, and a data row may wait in the store's output until the row
// buffer is free, so the ACK/RI pass only reads while no data read is outstanding.
module rdm_row_reader #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // active set
  input  logic [7:0]         cfg_en,
  input  logic [23:0]        cfg_qm,
  input  logic [39:0]        cfg_nprb,
  input  logic [87:0]        cfg_q_ack,
  input  logic [87:0]        cfg_q_ri,
  input  logic [87:0]        cfg_store_base,

  // subframe control
  input  logic               uci_start,
  input  logic               data_start,
  input  logic               abandon,
  output logic               uci_pass_done,
  output logic               data_pass_done,

  // store read port
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [10:0]        rd_word,
  output logic [2:0]         rd_count,
  input  logic               rd_data_valid,
  input  logic [359:0]       rd_data,

  // ACK/RI beats to rdm_uci_out
  output logic               uq_valid,
  input  logic               uq_ready,
  output logic [19:0]        uq_llr,
  output logic [2:0]         uq_user,
  output logic               uq_kind,
  output logic               uq_last,

  // data groups to rdm_bit_collect
  output logic               dp_valid,
  input  logic               dp_ready,
  output logic [LANES*5-1:0] dp_llr,
  output logic [3:0]         dp_count,
  output logic [2:0]         dp_user,
  output logic               dp_last
);

  localparam int SPAN = LANES + 11;

  // modulation codes
  localparam logic [1:0] QPSK  = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;
  localparam logic [1:0] QAM64 = 2'd2;

  // columns of coded symbols k = 4 r + 0..3, TS 36.212 5.2.2.8
  localparam int ACK_COLUMN [4] = '{2, 9, 8, 3};
  localparam int RI_COLUMN [4]  = '{1, 10, 7, 4};

  function automatic logic [1:0] qm_code(input logic [2:0] qm);
    if (qm == 3'd4) begin
      return QAM16;
    end else if (qm == 3'd6) begin
      return QAM64;
    end
    return QPSK;
  endfunction

  // first user above 'after' (or from user 0) whose bit is set
  function automatic logic [3:0] first_user(input logic [7:0] users, input logic [2:0] after,
                                            input logic from_zero);
    logic [3:0] found;
    found = 4'b1000;
    for (int u = 7; u >= 0; u--) begin
      if (users[u] && (from_zero || u > int'(after))) begin
        found = {1'b0, 3'(u)};
      end
    end
    return found;
  endfunction

  // ==== read slot ====

  logic       read_uci;
  logic       in_flight;
  logic       pending;
  logic       data_run;
  logic       uci_run;
  logic       data_want;
  logic       uci_want;
  logic       slot_idle;
  logic       data_capture;
  logic       uci_capture;
  logic       data_arrives;
  logic       launch_data;
  logic       launch_uci;
  logic       row_free;
  logic       symbols_valid;

  assign slot_idle    = !rd_valid && !in_flight && !pending;
  assign data_arrives = (rd_data_valid && in_flight && !read_uci && data_run) || pending;
  assign data_capture = data_arrives && row_free;
  assign uci_capture  = rd_data_valid && in_flight && read_uci && uci_run;
  assign launch_data  = data_want && (slot_idle || data_capture);
  assign launch_uci   = uci_want && !data_want && slot_idle && !symbols_valid;

  // ==== set lookup for both passes; a read setup goes first ====

  logic        read_setup;
  logic [2:0]  read_user;
  logic        vector_setup;
  logic [2:0]  vector_user;
  logic [2:0]  look_user;
  logic [1:0]  look_qm;
  logic [4:0]  look_nprb;
  logic [10:0] look_base;
  logic [10:0] look_q_ack;
  logic [10:0] look_q_ri;

  assign look_user  = read_setup ? read_user : vector_user;
  assign look_qm    = qm_code(cfg_qm[look_user*3 +: 3]);
  assign look_nprb  = cfg_nprb[look_user*5 +: 5];
  assign look_base  = cfg_store_base[look_user*11 +: 11];
  assign look_q_ack = cfg_q_ack[look_user*11 +: 11];
  assign look_q_ri  = cfg_q_ri[look_user*11 +: 11];

  // ==== data pass: reads ====

  logic        read_active;
  logic [1:0]  read_qm;
  logic [10:0] read_word;
  logic [8:0]  reads_left;
  logic        read_first;
  logic        read_final_user;
  logic [3:0]  next_read_user;

  // room for ACK and RI at a user's first row: q - 4 (12 nprb - 1)
  logic signed [12:0] rows_by_four;
  logic signed [12:0] first_ack_room;
  logic signed [12:0] first_ri_room;

  assign data_want      = read_active && !read_setup;
  assign next_read_user = first_user(cfg_en, read_user, 1'b0);
  assign rows_by_four   = 13'(({8'd0, look_nprb} << 5) + ({8'd0, look_nprb} << 4)) - 13'sd4;

  // metadata of the outstanding data read
  logic [2:0] meta_user;
  logic [1:0] meta_qm;
  logic       meta_first;
  logic       meta_last;
  logic       meta_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_run        <= 1'b0;
      read_user       <= '0;
      read_setup      <= 1'b0;
      read_active     <= 1'b0;
      read_qm         <= QPSK;
      read_word       <= '0;
      reads_left      <= '0;
      read_first      <= 1'b0;
      read_final_user <= 1'b0;
      first_ack_room  <= '0;
      first_ri_room   <= '0;
      meta_user       <= '0;
      meta_qm         <= QPSK;
      meta_first      <= 1'b0;
      meta_last       <= 1'b0;
      meta_final      <= 1'b0;
    end else if (abandon || data_pass_done) begin
      data_run    <= 1'b0;
      read_setup  <= 1'b0;
      read_active <= 1'b0;
    end else if (data_start) begin
      logic [3:0] start_user;
      start_user  = first_user(cfg_en, 3'd0, 1'b1);
      data_run    <= 1'b1;
      read_user   <= start_user[2:0];
      read_setup  <= !start_user[3];
      read_active <= !start_user[3];
    end else if (read_setup) begin
      read_setup      <= 1'b0;
      read_qm         <= look_qm;
      read_word       <= look_base;
      reads_left      <= (look_qm == QPSK) ? {2'b0, look_nprb, 2'b0}
                                           : {look_nprb, 3'b0} + {1'b0, look_nprb, 2'b0};
      read_first      <= 1'b1;
      read_final_user <= next_read_user[3];
      first_ack_room  <= $signed({2'b0, look_q_ack}) - rows_by_four;
      first_ri_room   <= $signed({2'b0, look_q_ri}) - rows_by_four;
    end else if (launch_data) begin
      meta_user   <= read_user;
      meta_qm     <= read_qm;
      meta_first  <= read_first;
      meta_last   <= (reads_left == 9'd1);
      meta_final  <= (reads_left == 9'd1) && read_final_user;
      read_word   <= read_word + ((read_qm == QAM16) ? 11'd4 : 11'd6);
      reads_left  <= reads_left - 9'd1;
      read_first  <= 1'b0;
      if (reads_left == 9'd1) begin
        read_user   <= next_read_user[2:0];
        read_setup  <= !next_read_user[3];
        read_active <= !next_read_user[3];
      end
    end
  end

  // ==== ACK/RI pass: reads ====

  logic [7:0]  has_ack;
  logic [7:0]  has_ri;
  logic        vector_kind;
  logic        vector_active;
  logic        vector_final;
  logic [1:0]  vector_qm;
  logic [10:0] vector_word;
  logic [10:0] vector_left;
  logic [3:0]  next_vector_user;
  logic        next_vector_kind;
  logic        next_vector_none;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      has_ack[u] = cfg_en[u] && (cfg_q_ack[u*11 +: 11] != 11'd0);
      has_ri[u]  = cfg_en[u] && (cfg_q_ri[u*11 +: 11] != 11'd0);
    end
  end

  // the vector after (vector_user, vector_kind): its RI, or the next user with a vector
  always_comb begin
    if (!vector_kind && has_ri[vector_user]) begin
      next_vector_user = {1'b0, vector_user};
      next_vector_kind = 1'b1;
    end else begin
      next_vector_user = first_user(has_ack | has_ri, vector_user, 1'b0);
      next_vector_kind = !has_ack[next_vector_user[2:0]];
    end
    next_vector_none = next_vector_user[3];
  end

  assign uci_want = vector_active && !vector_setup;

  // bottom row of the vector's user: base + Qm (12 nprb - 1)
  logic [8:0]  vector_rows;
  logic [10:0] vector_bottom;

  assign vector_rows = {look_nprb, 3'b0} + {1'b0, look_nprb, 2'b0} - 9'd1;

  always_comb begin
    case (look_qm)
      QAM16:   vector_bottom = {vector_rows, 2'b0};
      QAM64:   vector_bottom = {vector_rows, 2'b0} + {1'b0, vector_rows, 1'b0};
      default: vector_bottom = {1'b0, vector_rows, 1'b0};
    endcase
    vector_bottom = vector_bottom + look_base;
  end

  // metadata of the outstanding ACK/RI read
  logic [2:0] meta_vector_user;
  logic       meta_vector_kind;
  logic [1:0] meta_vector_qm;
  logic [2:0] meta_symbols;
  logic       meta_vector_end;
  logic       meta_vector_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uci_run           <= 1'b0;
      vector_user       <= '0;
      vector_kind       <= 1'b0;
      vector_setup      <= 1'b0;
      vector_active     <= 1'b0;
      vector_final      <= 1'b0;
      vector_qm         <= QPSK;
      vector_word       <= '0;
      vector_left       <= '0;
      meta_vector_user  <= '0;
      meta_vector_kind  <= 1'b0;
      meta_vector_qm    <= QPSK;
      meta_symbols      <= '0;
      meta_vector_end   <= 1'b0;
      meta_vector_final <= 1'b0;
    end else if (abandon || uci_pass_done) begin
      uci_run       <= 1'b0;
      vector_setup  <= 1'b0;
      vector_active <= 1'b0;
    end else if (uci_start) begin
      logic [3:0] start_user;
      start_user    = first_user(has_ack | has_ri, 3'd0, 1'b1);
      uci_run       <= 1'b1;
      vector_user   <= start_user[2:0];
      vector_kind   <= !has_ack[start_user[2:0]];
      vector_setup  <= !start_user[3];
      vector_active <= !start_user[3];
    end else if (vector_setup && !read_setup) begin
      vector_setup <= 1'b0;
      vector_final <= next_vector_none;
      vector_qm    <= look_qm;
      vector_word  <= vector_bottom;
      vector_left  <= vector_kind ? look_q_ri : look_q_ack;
    end else if (launch_uci) begin
      meta_vector_user  <= vector_user;
      meta_vector_kind  <= vector_kind;
      meta_vector_qm    <= vector_qm;
      meta_symbols      <= (vector_left > 11'd4) ? 3'd4 : vector_left[2:0];
      meta_vector_end   <= (vector_left <= 11'd4);
      meta_vector_final <= (vector_left <= 11'd4) && vector_final;
      vector_left       <= vector_left - 11'd4;
      case (vector_qm)
        QAM16:   vector_word <= vector_word - 11'd4;
        QAM64:   vector_word <= vector_word - 11'd6;
        default: vector_word <= vector_word - 11'd2;
      endcase
      if (vector_left <= 11'd4) begin
        vector_user   <= next_vector_user[2:0];
        vector_kind   <= next_vector_kind;
        vector_setup  <= !next_vector_none;
        vector_active <= !next_vector_none;
      end
    end
  end

  // ==== read request ====

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      rd_word   <= '0;
      rd_count  <= '0;
      read_uci  <= 1'b0;
      in_flight <= 1'b0;
      pending   <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        in_flight <= 1'b1;
      end else if (rd_data_valid) begin
        in_flight <= 1'b0;
      end

      if (abandon) begin
        pending <= 1'b0;
      end else if (data_capture) begin
        pending <= 1'b0;
      end else if (data_arrives) begin
        pending <= 1'b1;
      end

      if (abandon) begin
        rd_valid <= 1'b0;
      end else if (launch_data) begin
        rd_valid <= 1'b1;
        rd_word  <= read_word;
        rd_count <= (read_qm == QAM16) ? 3'd4 : 3'd6;
        read_uci <= 1'b0;
      end else if (launch_uci) begin
        rd_valid <= 1'b1;
        rd_word  <= vector_word;
        case (vector_qm)
          QAM16:   rd_count <= 3'd4;
          QAM64:   rd_count <= 3'd6;
          default: rd_count <= 3'd2;
        endcase
        read_uci <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // ==== data pass: row buffer and windows ====

  logic [359:0] row_llr;
  logic         row_valid;
  logic [2:0]   row_user;
  logic [1:0]   row_qm;
  logic         row_last;
  logic         row_final;
  logic [2:0]   window;
  logic         last_window;
  logic         row_done;
  logic         push;
  logic signed [12:0] ack_room;
  logic signed [12:0] ri_room;

  assign last_window = (row_qm == QAM16) ? (window == 3'd3) : (window == 3'd5);
  assign row_done    = last_window || (row_qm == QPSK && window[0]);
  assign row_free    = !row_valid || (push && last_window);

  // The row buffer takes a read as the store returns it, behind its own clock gate;
  // nothing reads it before it is filled.
  logic row_clk;

  rdm_clock_gate u_row_gate (
    .clk     (clk),
    .en      (data_capture),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_llr <= rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_user  <= '0;
      row_qm    <= QPSK;
      row_last  <= 1'b0;
      row_final <= 1'b0;
      window    <= '0;
      ack_room  <= '0;
      ri_room   <= '0;
    end else if (abandon) begin
      row_valid <= 1'b0;
    end else begin
      if (push) begin
        window <= window + 3'd1;
        if (row_done) begin
          ack_room <= ack_room + 13'sd4;
          ri_room  <= ri_room + 13'sd4;
        end
      end
      if (data_capture) begin
        row_valid <= 1'b1;
        row_user  <= meta_user;
        row_qm    <= meta_qm;
        row_last  <= meta_last;
        row_final <= meta_final;
        window    <= 3'd0;
        if (meta_first) begin
          ack_room <= first_ack_room;
          ri_room  <= first_ri_room;
        end
      end else if (push && last_window) begin
        row_valid <= 1'b0;
      end
    end
  end

  // ACK (columns 2, 9, 8, 3) and RI (columns 1, 10, 7, 4) of the current row
  // Sixteen bits wide so that any 4-bit column selects a defined bit. Columns
  // 12 to 15 come only from QAM64 windows 6 and 7, which never occur.
  logic [15:0] ack_column;
  logic [15:0] ri_column;

  always_comb begin
    ack_column     = '0;
    ri_column      = '0;
    ack_column[2]  = (ack_room > 13'sd0);
    ack_column[9]  = (ack_room > 13'sd1);
    ack_column[8]  = (ack_room > 13'sd2);
    ack_column[3]  = (ack_room > 13'sd3);
    ri_column[1]   = (ri_room > 13'sd0);
    ri_column[10]  = (ri_room > 13'sd1);
    ri_column[7]   = (ri_room > 13'sd2);
    ri_column[4]   = (ri_room > 13'sd3);
  end

  // window: twelve LLRs in sequence order, as six pairs of one entry each
  logic [59:0] window_llr;
  logic [5:0]  pair_zero;
  logic [5:0]  pair_keep;

  always_comb begin
    window_llr = '0;
    for (int c = 0; c < 12; c++) begin
      case ({row_qm, window})
        {QAM16, 3'd0}: window_llr[5*c +: 5] = row_llr[(12 * (c % 4) + 0 + c / 4) * 5 +: 5];
        {QAM16, 3'd1}: window_llr[5*c +: 5] = row_llr[(12 * (c % 4) + 3 + c / 4) * 5 +: 5];
        {QAM16, 3'd2}: window_llr[5*c +: 5] = row_llr[(12 * (c % 4) + 6 + c / 4) * 5 +: 5];
        {QAM16, 3'd3}: window_llr[5*c +: 5] = row_llr[(12 * (c % 4) + 9 + c / 4) * 5 +: 5];
        {QAM64, 3'd0}: window_llr[5*c +: 5] = row_llr[(12 * (c % 6) + 0 + c / 6) * 5 +: 5];
        {QAM64, 3'd1}: window_llr[5*c +: 5] = row_llr[(12 * (c % 6) + 2 + c / 6) * 5 +: 5];
        {QAM64, 3'd2}: window_llr[5*c +: 5] = row_llr[(12 * (c % 6) + 4 + c / 6) * 5 +: 5];
        {QAM64, 3'd3}: window_llr[5*c +: 5] = row_llr[(12 * (c % 6) + 6 + c / 6) * 5 +: 5];
        {QAM64, 3'd4}: window_llr[5*c +: 5] = row_llr[(12 * (c % 6) + 8 + c / 6) * 5 +: 5];
        {QAM64, 3'd5}: window_llr[5*c +: 5] = row_llr[(12 * (c % 6) + 10 + c / 6) * 5 +: 5];
        {QPSK, 3'd0}:  window_llr[5*c +: 5] = row_llr[(12 * (0 + c % 2) + 0 + c / 2) * 5 +: 5];
        {QPSK, 3'd1}:  window_llr[5*c +: 5] = row_llr[(12 * (0 + c % 2) + 6 + c / 2) * 5 +: 5];
        {QPSK, 3'd2}:  window_llr[5*c +: 5] = row_llr[(12 * (2 + c % 2) + 0 + c / 2) * 5 +: 5];
        {QPSK, 3'd3}:  window_llr[5*c +: 5] = row_llr[(12 * (2 + c % 2) + 6 + c / 2) * 5 +: 5];
        {QPSK, 3'd4}:  window_llr[5*c +: 5] = row_llr[(12 * (4 + c % 2) + 0 + c / 2) * 5 +: 5];
        {QPSK, 3'd5}:  window_llr[5*c +: 5] = row_llr[(12 * (4 + c % 2) + 6 + c / 2) * 5 +: 5];
        default: ;
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [3:0] column;
      case (row_qm)
        QAM16:   column = 4'(3 * int'(window[1:0]) + p / 2);
        QAM64:   column = 4'(2 * int'(window) + p / 3);
        default: column = 4'(6 * int'(window[0]) + p);
      endcase
      pair_zero[p] = ack_column[column];
      pair_keep[p] = !ri_column[column];
    end
  end

  // drop RI pairs: at most three pairs of one window are RI
  logic [59:0] chunk;
  logic [4:0]  chunk_count;

  always_comb begin
    int kept_before [7];
    kept_before[0] = 0;
    for (int p = 0; p < 6; p++) begin
      kept_before[p+1] = kept_before[p] + int'(pair_keep[p]);
    end
    chunk = '0;
    for (int k = 0; k < 6; k++) begin
      for (int p = k; p < 6 && p <= k + 3; p++) begin
        if (pair_keep[p] && kept_before[p] == k) begin
          chunk[10*k +: 10] = pair_zero[p] ? 10'd0 : window_llr[10*p +: 10];
        end
      end
    end
    chunk_count = 5'(2 * kept_before[6]);
  end

  // ==== data pass: accumulator ====

  logic [SPAN*5-1:0] gather;
  logic [4:0]        gather_fill;
  logic [2:0]        gather_user;
  logic              tail;
  logic              tail_final;
  logic              take_group;
  logic [SPAN*5-1:0] kept;
  logic [4:0]        kept_fill;
  logic [SPAN*5-1:0] placed;
  logic [SPAN*5-1:0] gather_next;
  logic [4:0]        fill_next;
  logic              tail_next;

  assign take_group = dp_valid && dp_ready;
  assign kept       = take_group ? (gather >> (LANES * 5)) : gather;
  assign kept_fill  = take_group ? gather_fill - 5'(dp_count) : gather_fill;
  assign push       = row_valid && data_run && !tail && (kept_fill < 5'(LANES));
  assign placed     = (SPAN*5)'(chunk) << (5 * kept_fill);

  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      gather_next[5*k +: 5] = (k < int'(kept_fill)) ? kept[5*k +: 5] : placed[5*k +: 5];
    end
    fill_next = push ? kept_fill + chunk_count : kept_fill;
    if (tail) begin
      tail_next = !(take_group && dp_last);
    end else begin
      tail_next = push && row_last && last_window;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather         <= '0;
      gather_fill    <= '0;
      gather_user    <= '0;
      tail           <= 1'b0;
      tail_final     <= 1'b0;
      dp_valid       <= 1'b0;
      dp_count       <= '0;
      dp_last        <= 1'b0;
      data_pass_done <= 1'b0;
    end else if (abandon) begin
      gather_fill    <= '0;
      tail           <= 1'b0;
      dp_valid       <= 1'b0;
      dp_last        <= 1'b0;
      data_pass_done <= 1'b0;
    end else begin
      gather         <= gather_next;
      gather_fill    <= fill_next;
      tail           <= tail_next;
      data_pass_done <= (data_start && first_user(cfg_en, 3'd0, 1'b1) == 4'b1000)
                        || (take_group && dp_last && tail_final);
      if (push) begin
        gather_user <= row_user;
        tail_final  <= row_final;
      end
      dp_valid <= (fill_next >= 5'(LANES)) || (tail_next && fill_next != 5'd0);
      dp_count <= (fill_next >= 5'(LANES)) ? 4'(LANES) : fill_next[3:0];
      dp_last  <= tail_next && (fill_next <= 5'(LANES));
    end
  end

  assign dp_llr  = gather[LANES*5-1:0];
  assign dp_user = gather_user;

  // ==== ACK/RI pass: symbols of one row, emitted a pair of LLRs a cycle ====

  logic [119:0] symbol_llr;
  logic [129:0] symbol_reach;
  logic [9:0]   symbol_pair [4][4];
  logic [2:0]   symbols_user;
  logic         symbols_kind;
  logic [1:0]   symbols_qm;
  logic [2:0]   symbols_count;
  logic         symbols_end;
  logic         symbols_final;
  logic [1:0]   symbol;
  logic [1:0]   pair;
  logic [9:0]   pair_llr;
  logic         last_pair_of_row;
  logic         last_pair;
  logic [9:0]   half;
  logic         half_valid;
  logic         beat_free;
  logic         step;
  logic         uq_final;

  assign last_pair_of_row = (3'(symbol) == symbols_count - 3'd1)
                            && (pair == ((symbols_qm == QAM64) ? 2'd2 : (symbols_qm == QAM16) ? 2'd1 : 2'd0));
  assign last_pair        = last_pair_of_row && symbols_end;
  assign beat_free        = !uq_valid || uq_ready;
  assign step             = symbols_valid && ((!half_valid && !last_pair) || beat_free);

  // Pairs by symbol and pair number, over all four values of each. A zero pair
  // on top of the symbols stands in for symbol 3 with pair 3, so every select is
  // defined. Pair 3 itself never occurs.
  assign symbol_reach = {10'd0, symbol_llr};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 4; p++) begin
        symbol_pair[t][p] = symbol_reach[(6 * t + 2 * p) * 5 +: 10];
      end
    end
  end

  assign pair_llr = symbol_pair[symbol][pair];

  logic symbol_clk;

  rdm_clock_gate u_symbol_gate (
    .clk     (clk),
    .en      (uci_capture),
    .test_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 6; b++) begin
        symbol_llr[(6 * t + b) * 5 +: 5] <= meta_vector_kind ? rd_data[(12 * b + RI_COLUMN[t]) * 5 +: 5]
                                                             : rd_data[(12 * b + ACK_COLUMN[t]) * 5 +: 5];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_valid <= 1'b0;
      symbols_user  <= '0;
      symbols_kind  <= 1'b0;
      symbols_qm    <= QPSK;
      symbols_count <= '0;
      symbols_end   <= 1'b0;
      symbols_final <= 1'b0;
      symbol        <= '0;
      pair          <= '0;
    end else if (abandon) begin
      symbols_valid <= 1'b0;
    end else if (uci_capture) begin
      symbols_valid <= 1'b1;
      symbols_user  <= meta_vector_user;
      symbols_kind  <= meta_vector_kind;
      symbols_qm    <= meta_vector_qm;
      symbols_count <= meta_symbols;
      symbols_end   <= meta_vector_end;
      symbols_final <= meta_vector_final;
      symbol        <= 2'd0;
      pair          <= 2'd0;
    end else if (step) begin
      if (last_pair_of_row) begin
        symbols_valid <= 1'b0;
      end else if (pair == ((symbols_qm == QAM64) ? 2'd2 : (symbols_qm == QAM16) ? 2'd1 : 2'd0)) begin
        pair   <= 2'd0;
        symbol <= symbol + 2'd1;
      end else begin
        pair <= pair + 2'd1;
      end
    end
  end

  // beats of four LLRs; the last beat of a vector is padded with zeros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half          <= '0;
      half_valid    <= 1'b0;
      uq_valid      <= 1'b0;
      uq_llr        <= '0;
      uq_user       <= '0;
      uq_kind       <= 1'b0;
      uq_last       <= 1'b0;
      uq_final      <= 1'b0;
      uci_pass_done <= 1'b0;
    end else if (abandon) begin
      half_valid    <= 1'b0;
      uq_valid      <= 1'b0;
      uci_pass_done <= 1'b0;
    end else begin
      uci_pass_done <= (uci_start && first_user(has_ack | has_ri, 3'd0, 1'b1) == 4'b1000)
                       || (uq_valid && uq_ready && uq_last && uq_final);
      if (uq_ready) begin
        uq_valid <= 1'b0;
      end
      if (step) begin
        if (!half_valid && !last_pair) begin
          half       <= pair_llr;
          half_valid <= 1'b1;
        end else begin
          half_valid <= 1'b0;
          uq_valid   <= 1'b1;
          uq_llr     <= half_valid ? {pair_llr, half} : {10'd0, pair_llr};
          uq_user    <= symbols_user;
          uq_kind    <= symbols_kind;
          uq_last    <= last_pair;
          uq_final   <= symbols_final;
        end
      end
    end
  end

endmodule
