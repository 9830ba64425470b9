// LLR stream input: samples each beat, detects the subframe start, checks symbol tags and
// block lengths, and turns an enabled user's beat into a store write of one slot in four
// consecutive words. Beats go through three registers: the port sample (a), the check
// stage (b), which reads the active set one cycle after sf_start so that the first beat
// sees the new set, and the descrambler request (ds). The end-of-symbol-10 and
// end-of-input events travel with their beat and are raised when the store takes it.
module rdm_llr_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LLR stream
  input  logic        llr_tvalid,
  output logic        llr_tready,
  input  logic [19:0] llr_tdata,
  input  logic [6:0]  llr_tuser,
  input  logic        llr_tlast,

  // active set
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_en,
  input  logic [23:0] cfg_qm,
  input  logic [39:0] cfg_nprb,
  input  logic [87:0] cfg_q_ack,
  input  logic [15:0] cfg_ack_kind,
  input  logic [87:0] cfg_q_ri,
  input  logic [15:0] cfg_ri_kind,
  input  logic [87:0] cfg_store_base,

  // subframe control
  output logic        sf_start,
  output logic        sym10_done,
  output logic        input_done,
  output logic        sf_failed,
  output logic        ev_drop,

  // beats to rdm_descrambler
  output logic        ds_valid,
  input  logic        ds_ready,
  output logic [2:0]  ds_user,
  output logic        ds_load,
  output logic [19:0] ds_llr,
  output logic [10:0] ds_word,
  output logic [3:0]  ds_slot,
  output logic [3:0]  ds_uci,
  output logic [3:0]  ds_bit1,
  output logic [3:0]  ds_bit_high,
  output logic [1:0]  ds_kind,
  output logic [1:0]  ds_event,

  // store write taken (rdm_descrambler to rdm_store)
  input  logic        wr_valid,
  input  logic        wr_ready,
  input  logic [1:0]  wr_event
);

  // port sample
  logic        a_valid;
  logic [19:0] a_llr;
  logic [2:0]  a_user;
  logic [3:0]  a_sym;
  logic        a_last;
  logic        a_first;
  logic        a_move;
  logic        accept;
  logic        seen;
  logic [3:0]  last_sym;

  // check stage
  logic        b_valid;
  logic [19:0] b_llr;
  logic [2:0]  b_user;
  logic [3:0]  b_sym;
  logic        b_last;
  logic        b_first;
  logic        b_leave;
  logic        ds_free;

  // subframe state
  logic        run;
  logic        failed;
  logic        complete;
  logic        open;
  logic [2:0]  open_user;
  logic [3:0]  cur_sym;
  logic [7:0]  done_mask;
  logic [8:0]  row;
  logic [1:0]  phase;
  logic [10:0] next_word;

  // event pulses
  logic        sym10_pulse;
  logic        input_pulse;
  logic        failed_pulse;
  logic        drop_pulse;
  logic        pipe_empty;

  assign accept     = llr_tvalid && llr_tready;
  assign pipe_empty = !b_valid && !ds_valid && !wr_valid && !sym10_pulse && !input_pulse;
  assign a_first    = (a_sym == 4'd0) && (last_sym != 4'd0 || !seen);
  assign ds_free    = !ds_valid || ds_ready;
  assign b_leave    = b_valid && ds_free;

  // A first beat waits until the old subframe's writes and events are out, so that
  // they are never seen after sf_start.
  assign a_move   = a_valid && (a_first ? pipe_empty : (!b_valid || b_leave));
  assign sf_start = a_valid && a_first && pipe_empty;

  // The check and request registers sit behind clock gates and need no reset: each is
  // read only while its valid bit, which has one, is set. The port sample stays on the
  // plain clock like every port register.
  logic b_clk;
  logic ds_clk;
  logic ds_load_beat;

  rdm_clock_gate u_b_gate (
    .clk     (clk),
    .en      (a_move),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  rdm_clock_gate u_ds_gate (
    .clk     (clk),
    .en      (ds_load_beat),
    .test_en (scan_en),
    .gclk    (ds_clk)
  );

  // port sample and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid    <= 1'b0;
      a_llr      <= '0;
      a_user     <= '0;
      a_sym      <= '0;
      a_last     <= 1'b0;
      llr_tready <= 1'b0;
      seen       <= 1'b0;
      last_sym   <= '0;
    end else begin
      if (accept) begin
        a_valid <= 1'b1;
        a_llr   <= llr_tdata;
        a_user  <= llr_tuser[2:0];
        a_sym   <= llr_tuser[6:3];
        a_last  <= llr_tlast;
      end else if (a_move) begin
        a_valid <= 1'b0;
      end
      llr_tready <= !(accept || (a_valid && !a_move));
      if (a_move) begin
        seen     <= 1'b1;
        last_sym <= a_sym;
      end
    end
  end

  // check stage
  always_ff @(posedge b_clk) begin
    b_llr   <= a_llr;
    b_user  <= a_user;
    b_sym   <= a_sym;
    b_last  <= a_last;
    b_first <= a_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
    end else if (b_leave) begin
      b_valid <= 1'b0;
    end
  end

  // user's set
  logic        user_en;
  logic [2:0]  user_qm;
  logic [4:0]  user_nprb;
  logic [10:0] user_base;
  logic        qm4;
  logic        qm6;

  assign user_en   = cfg_en[b_user];
  assign user_qm   = cfg_qm[b_user*3 +: 3];
  assign user_nprb = cfg_nprb[b_user*5 +: 5];
  assign user_base = cfg_store_base[b_user*11 +: 11];
  assign qm4       = (user_qm == 3'd4);
  assign qm6       = (user_qm == 3'd6);

  // state as the beat sees it: a first beat starts from a clear subframe
  logic       now_failed;
  logic       now_complete;
  logic       now_open;
  logic [3:0] now_sym;
  logic [7:0] now_done;

  assign now_failed   = !b_first && failed;
  assign now_complete = !b_first && complete;
  assign now_open     = !b_first && open;
  assign now_sym      = b_first ? 4'd0 : cur_sym;
  assign now_done     = b_first ? 8'd0 : done_mask;

  // tag and length checks
  logic       new_symbol;
  logic       start_ok;
  logic       tag_ok;
  logic [6:0] rows_by_four;
  logic [8:0] row_now;
  logic [1:0] phase_now;
  logic       last_due;
  logic       drop;
  logic       write;
  logic       fail;
  logic [7:0] done_after;
  logic       all_done;

  assign new_symbol = (b_sym == now_sym + 4'd1) && (now_done == cfg_en);
  assign start_ok   = ((b_sym == now_sym) && !now_done[b_user]) || new_symbol;
  assign tag_ok     = !now_complete && (now_open ? (b_user == open_user && b_sym == now_sym) : start_ok);

  // rows counted from the bottom; a block starts at row 12 nprb - 1
  assign rows_by_four = {2'b0, user_nprb} + {1'b0, user_nprb, 1'b0} - 7'd1;
  assign row_now      = now_open ? row : {rows_by_four, 2'b11};
  assign phase_now    = now_open ? phase : 2'd0;

  // a 64QAM beat starts on the last row only in its third phase
  assign last_due = (qm4 || qm6) ? (row_now == 9'd0) : (row_now == 9'd1);

  assign drop  = !cfg_valid || !user_en;
  assign write = !drop && !now_failed && tag_ok && (b_last == last_due);
  assign fail  = !drop && !now_failed && !(tag_ok && (b_last == last_due));

  assign done_after = ((now_open || !new_symbol) ? now_done : 8'd0) | (8'd1 << b_user);
  assign all_done   = (done_after == cfg_en);

  // ACK and RI columns, TS 36.212 5.2.2.8, with a = 0..3 in the order of the standard
  logic        ack_column;
  logic        ri_column;
  logic [1:0]  column_order;
  logic [10:0] uci_symbols;
  logic [1:0]  uci_kind;
  logic [8:0]  row_below;
  logic        uci_row;
  logic        uci_row_below;

  always_comb begin
    ack_column   = 1'b0;
    ri_column    = 1'b0;
    column_order = 2'd0;
    case (b_sym)
      4'd1:    begin ri_column  = 1'b1; column_order = 2'd0; end
      4'd2:    begin ack_column = 1'b1; column_order = 2'd0; end
      4'd3:    begin ack_column = 1'b1; column_order = 2'd3; end
      4'd4:    begin ri_column  = 1'b1; column_order = 2'd3; end
      4'd7:    begin ri_column  = 1'b1; column_order = 2'd2; end
      4'd8:    begin ack_column = 1'b1; column_order = 2'd2; end
      4'd9:    begin ack_column = 1'b1; column_order = 2'd1; end
      4'd10:   begin ri_column  = 1'b1; column_order = 2'd1; end
      default: ;
    endcase
  end

  assign uci_symbols   = ack_column ? cfg_q_ack[b_user*11 +: 11] : cfg_q_ri[b_user*11 +: 11];
  assign uci_kind      = ack_column ? cfg_ack_kind[b_user*2 +: 2] : cfg_ri_kind[b_user*2 +: 2];
  assign row_below     = row_now - 9'd1;
  assign uci_row       = (ack_column || ri_column) && ({row_now, column_order} < uci_symbols);
  assign uci_row_below = (ack_column || ri_column) && ({row_below, column_order} < uci_symbols);

  // row and bit of each LLR of the beat
  logic [3:0] on_row_below;
  logic [3:0] is_bit1;
  logic [3:0] is_bit_high;

  always_comb begin
    if (qm6 && phase_now == 2'd0) begin
      on_row_below = 4'b0000;
      is_bit1      = 4'b0010;
      is_bit_high  = 4'b1100;
    end else if (qm6 && phase_now == 2'd1) begin
      on_row_below = 4'b1100;
      is_bit1      = 4'b1000;
      is_bit_high  = 4'b0011;
    end else if (qm6) begin
      on_row_below = 4'b0000;
      is_bit1      = 4'b0000;
      is_bit_high  = 4'b1111;
    end else if (qm4) begin
      on_row_below = 4'b0000;
      is_bit1      = 4'b0010;
      is_bit_high  = 4'b1100;
    end else begin
      on_row_below = 4'b1100;
      is_bit1      = 4'b1010;
      is_bit_high  = 4'b0000;
    end
  end

  // next row and phase
  logic [8:0] row_after;
  logic [1:0] phase_after;

  always_comb begin
    phase_after = 2'd0;
    if (qm6) begin
      phase_after = (phase_now == 2'd2) ? 2'd0 : phase_now + 2'd1;
      row_after   = (phase_now == 2'd0) ? row_now : row_now - 9'd1;
    end else if (qm4) begin
      row_after = row_now - 9'd1;
    end else begin
      row_after = row_now - 9'd2;
    end
  end

  logic [10:0] word_now;

  assign word_now = now_open ? next_word : user_base;

  // subframe state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      failed       <= 1'b0;
      complete     <= 1'b0;
      open         <= 1'b0;
      open_user    <= '0;
      cur_sym      <= '0;
      done_mask    <= '0;
      row          <= '0;
      phase        <= '0;
      next_word    <= '0;
      failed_pulse <= 1'b0;
      drop_pulse   <= 1'b0;
    end else begin
      failed_pulse <= b_leave && fail;
      drop_pulse   <= b_leave && drop;
      if (b_leave) begin
        if (b_first) begin
          run       <= cfg_valid && (cfg_en != 8'd0);
          failed    <= 1'b0;
          complete  <= 1'b0;
          open      <= 1'b0;
          cur_sym   <= 4'd0;
          done_mask <= 8'd0;
        end
        if (fail) begin
          failed <= 1'b1;
        end
        if (write) begin
          cur_sym   <= b_sym;
          open      <= !b_last;
          open_user <= b_user;
          row       <= row_after;
          phase     <= phase_after;
          next_word <= word_now + 11'd4;
          if (b_last) begin
            done_mask <= done_after;
            complete  <= all_done && (b_sym == 4'd11);
          end else if (!now_open && new_symbol) begin
            done_mask <= 8'd0;
          end
        end
      end
    end
  end

  // descrambler request
  assign ds_load_beat = ds_free && b_valid && write;

  always_ff @(posedge ds_clk) begin
    ds_user     <= b_user;
    ds_load     <= !now_open && (b_sym == 4'd0);
    ds_llr      <= b_llr;
    ds_word     <= word_now;
    ds_slot     <= b_sym;
    for (int k = 0; k < 4; k++) begin
      ds_uci[k] <= on_row_below[k] ? uci_row_below : uci_row;
    end
    ds_bit1     <= is_bit1;
    ds_bit_high <= is_bit_high;
    ds_kind     <= uci_kind;
    ds_event[0] <= b_last && all_done && (b_sym == 4'd10);
    ds_event[1] <= b_last && all_done && (b_sym == 4'd11);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
    end else if (ds_free) begin
      ds_valid <= b_valid && write;
    end
  end

  // events, raised when the store takes the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym10_pulse <= 1'b0;
      input_pulse <= 1'b0;
    end else begin
      sym10_pulse <= wr_valid && wr_ready && wr_event[0];
      input_pulse <= wr_valid && wr_ready && wr_event[1];
    end
  end

  assign sym10_done = sym10_pulse;
  assign input_done = input_pulse;
  assign ev_drop    = drop_pulse;
  assign sf_failed  = failed_pulse || (sf_start && run && !complete && !failed);

endmodule
