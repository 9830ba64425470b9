// Unit test of rdm_descrambler against a bit-serial Gold sequence
`timescale 1ns / 1ps
module rdm_descrambler_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   cfg_cell_id = 9'd301;
  logic [3:0]   cfg_subframe = 4'd7;
  logic [127:0] cfg_rnti;
  logic         ds_valid = 1'b0;
  logic         ds_ready;
  logic [2:0]   ds_user = '0;
  logic         ds_load = 1'b0;
  logic [19:0]  ds_llr = '0;
  logic [10:0]  ds_word = '0;
  logic [3:0]   ds_slot = '0;
  logic [3:0]   ds_uci = '0;
  logic [3:0]   ds_bit1 = '0;
  logic [3:0]   ds_bit_high = '0;
  logic [1:0]   ds_kind = '0;
  logic [1:0]   ds_event = '0;
  logic         wr_valid;
  logic         wr_ready = 1'b1;
  logic [10:0]  wr_word;
  logic [3:0]   wr_slot;
  logic [19:0]  wr_llr;
  logic [1:0]   wr_event;

  rdm_descrambler dut (.*);

  always #5 clk = !clk;

  // watchdog
  initial begin
    #(100_000 * 10);
    $display("FAIL rdm_descrambler_tb: time-out");
    $fatal(1, "time-out");
  end

  // reference sequence, stepped bit by bit from the start
  function automatic bit gold(input logic [30:0] c_init, input int n);
    bit x1 [0:1900];
    bit x2 [0:1900];
    for (int i = 0; i < 31; i++) begin
      x1[i] = (i == 0);
      x2[i] = c_init[i];
    end
    for (int i = 0; i + 31 <= 1600 + n; i++) begin
      x1[i + 31] = x1[i + 3] ^ x1[i];
      x2[i + 31] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
    end
    return x1[1600 + n] ^ x2[1600 + n];
  endfunction

  typedef struct packed {
    logic [10:0] word;
    logic [3:0]  slot;
    logic [19:0] llr;
    logic [1:0]  event_bits;
  } beat_t;

  beat_t expected [$];
  int    beat_index [8];
  int    errors = 0;
  int    checked = 0;

  function automatic logic [30:0] c_init_of(input int user);
    return {1'b0, cfg_rnti[user*16 +: 16], 1'b0, cfg_subframe, cfg_cell_id};
  endfunction

  // one beat: kind and per-LLR flags as the input stage would give them
  task automatic send(input int user, input bit load, input logic [19:0] llr,
                      input logic [3:0] uci, input logic [3:0] bit1, input logic [3:0] high,
                      input logic [1:0] kind);
    beat_t b;
    if (load) begin
      beat_index[user] = 0;
    end
    b.word = 11'(user * 100 + beat_index[user]);
    b.slot = 4'(beat_index[user] % 12);
    b.event_bits = 2'(beat_index[user] % 4);
    for (int k = 0; k < 4; k++) begin
      logic signed [4:0] v;
      bit                s;
      int                n;
      n = 4 * beat_index[user] + k;
      v = llr[5*k +: 5];
      if (v == -16) begin
        v = -15;
      end
      s = gold(c_init_of(user), n);
      if (uci[k] && kind == 0 && bit1[k]) begin
        s = gold(c_init_of(user), n - 1);
      end
      if (uci[k] && kind < 2 && high[k]) begin
        b.llr[5*k +: 5] = '0;
      end else begin
        b.llr[5*k +: 5] = s ? -v : v;
      end
    end
    expected.push_back(b);

    ds_valid    = 1'b1;
    ds_user     = 3'(user);
    ds_load     = load;
    ds_llr      = llr;
    ds_word     = b.word;
    ds_slot     = b.slot;
    ds_uci      = uci;
    ds_bit1     = bit1;
    ds_bit_high = high;
    ds_kind     = kind;
    ds_event    = b.event_bits;
    do begin
      @(posedge clk);
      #1;
    end while (!ds_taken);
    ds_valid = 1'b0;
    beat_index[user]++;
  endtask

  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      beat_t b;
      if (expected.size() == 0) begin
        $error("write with nothing expected");
        errors++;
      end else begin
        b = expected.pop_front();
        checked++;
        if (wr_llr !== b.llr || wr_word !== b.word || wr_slot !== b.slot || wr_event !== b.event_bits) begin
          $error("word %0d: llr %h, expected %h", wr_word, wr_llr, b.llr);
          errors++;
        end
      end
    end
  end

  // handshake as seen at the clock edge; inputs change one step after it
  logic ds_taken = 1'b0;

  always @(posedge clk) begin
    ds_taken <= ds_valid && ds_ready;
  end

  // store back-pressure
  always @(posedge clk) begin
    wr_ready <= ($urandom_range(0, 3) != 0);
  end

  initial begin
    int users [3] = '{0, 3, 7};
    for (int u = 0; u < 8; u++) begin
      cfg_rnti[u*16 +: 16] = 16'($urandom());
    end
    cfg_rnti[7*16 +: 16] = 16'hffff;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // interleaved users, plain data with the extreme values
    for (int i = 0; i < 30; i++) begin
      foreach (users[j]) begin
        logic [19:0] llr;
        llr = 20'($urandom());
        if (i == 2) begin
          llr = {5'b10000, 5'b01111, 5'b10001, 5'b10000};
        end
        send(users[j], i == 0, llr, 4'b0000, 4'b0000, 4'b0000, 2'd0);
      end
    end

    // placeholders: 16QAM pattern (bits 0..3), 64QAM phases, QPSK pairs
    for (int kind = 0; kind < 3; kind++) begin
      send(3, 1'b0, 20'($urandom()), 4'b1111, 4'b0010, 4'b1100, 2'(kind));
      send(3, 1'b0, 20'($urandom()), 4'b1100, 4'b1000, 4'b0011, 2'(kind));
      send(3, 1'b0, 20'($urandom()), 4'b1111, 4'b0000, 4'b1111, 2'(kind));
      send(0, 1'b0, 20'($urandom()), 4'b1010, 4'b1010, 4'b0000, 2'(kind));
      send(0, 1'b0, 20'($urandom()), 4'b1111, 4'b1010, 4'b0000, 2'(kind));
    end
    send(7, 1'b0, 20'($urandom()), 4'b0011, 4'b0010, 4'b1100, 2'd3);

    // a new subframe restarts each generator from its new c_init
    cfg_subframe = 4'd2;
    cfg_rnti[3*16 +: 16] = 16'h1234;
    for (int i = 0; i < 5; i++) begin
      send(3, i == 0, 20'($urandom()), 4'b0000, 4'b0000, 4'b0000, 2'd0);
      send(7, i == 0, 20'($urandom()), 4'b0000, 4'b0000, 4'b0000, 2'd0);
    end

    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d writes missing", expected.size());
      errors++;
    end
    if (errors == 0 && checked > 100) begin
      $display("PASS rdm_descrambler_tb: %0d beats", checked);
    end else begin
      $display("FAIL rdm_descrambler_tb: %0d errors, %0d beats", errors, checked);
    end
    $finish;
  end

endmodule
