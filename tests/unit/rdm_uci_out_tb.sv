// Unit test of rdm_uci_out: order and stability under back-pressure, sixteen beats
// of room, and the aborted beat on abandon
`timescale 1ns / 1ps
module rdm_uci_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        uq_valid = 1'b0;
  logic        uq_ready;
  logic [19:0] uq_llr = '0;
  logic [2:0]  uq_user = '0;
  logic        uq_kind = 1'b0;
  logic        uq_last = 1'b0;
  logic        abandon = 1'b0;
  logic        uci_tvalid;
  logic        uci_tready = 1'b0;
  logic [19:0] uci_tdata;
  logic [4:0]  uci_tuser;
  logic        uci_tlast;

  rdm_uci_out dut (.*);

  always #5 clk = !clk;

  // watchdog
  initial begin
    #(200_000 * 10);
    $display("FAIL rdm_uci_out_tb: time-out");
    $fatal(1, "time-out");
  end

  typedef struct packed {
    logic [19:0] data;
    logic [4:0]  user;
    logic        last;
  } beat_t;

  beat_t expected [$];
  int    errors = 0;
  int    received = 0;
  int    ready_low = 0;

  // output: order, and a beat held stable until it is taken
  logic  was_stalled = 1'b0;
  beat_t stalled;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (uci_tvalid) begin
        $error("uci_tvalid high in reset");
        errors++;
      end
    end else begin
      if (was_stalled && (!uci_tvalid || {uci_tdata, uci_tuser, uci_tlast} !== stalled)) begin
        $error("beat changed before it was taken");
        errors++;
      end
      was_stalled <= uci_tvalid && !uci_tready;
      stalled     <= {uci_tdata, uci_tuser, uci_tlast};
      if (uci_tvalid && uci_tready) begin
        beat_t b;
        received++;
        if (expected.size() == 0) begin
          $error("unexpected beat %h", uci_tdata);
          errors++;
        end else begin
          b = expected.pop_front();
          if ({uci_tdata, uci_tuser, uci_tlast} !== b) begin
            $error("beat %h user %h last %0d, expected %h %h %0d", uci_tdata, uci_tuser, uci_tlast,
                   b.data, b.user, b.last);
            errors++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    uci_tready <= ($urandom_range(0, 99) >= ready_low);
  end

  logic uq_taken = 1'b0;

  always @(posedge clk) begin
    uq_taken <= uq_valid && uq_ready;
  end

  task automatic send(input int user, input bit kind, input bit last);
    beat_t b;
    uq_valid = 1'b1;
    uq_llr   = 20'($urandom());
    uq_user  = 3'(user);
    uq_kind  = kind;
    uq_last  = last;
    b.data = uq_llr;
    b.user = {1'b0, kind, 3'(user)};
    b.last = last;
    expected.push_back(b);
    do begin
      @(posedge clk);
      #1;
    end while (!uq_taken);
    uq_valid = 1'b0;
  endtask

  task automatic send_vector(input int user, input bit kind, input int beats);
    for (int i = 0; i < beats; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #1;
      end
      send(user, kind, i == beats - 1);
    end
  endtask

  task automatic pulse_abandon();
    abandon = 1'b1;
    @(posedge clk);
    #1;
    abandon = 1'b0;
  endtask

  task automatic drain();
    ready_low = 0;
    while (expected.size() != 0) begin
      @(posedge clk);
      #1;
    end
    repeat (3) @(posedge clk);
    #1;
  endtask

  initial begin
    ready_low = 100;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // sixteen beats fit while the stream is held, the seventeenth waits
    for (int i = 0; i < 16; i++) begin
      send(1, 1'b0, i == 15);
    end
    repeat (2) @(posedge clk);
    #1;
    if (uq_ready) begin
      $error("room for a seventeenth beat");
      errors++;
    end
    drain();

    // random vectors under random back-pressure
    ready_low = 50;
    for (int v = 0; v < 40; v++) begin
      send_vector($urandom_range(0, 7), 1'($urandom()), $urandom_range(1, 9));
    end
    drain();

    // abandon inside a vector: queued beats, then one aborted beat
    ready_low = 70;
    send(5, 1'b1, 1'b0);
    send(5, 1'b1, 1'b0);
    send(5, 1'b1, 1'b0);
    pulse_abandon();
    expected.push_back({20'd0, 5'b11101, 1'b1});
    drain();

    // abandon between vectors sends nothing more
    send_vector(2, 1'b0, 3);
    pulse_abandon();
    drain();
    if (received == 0) begin
      errors++;
    end

    // abandon with the FIFO full: the aborted beat waits for room
    ready_low = 100;
    for (int i = 0; i < 16; i++) begin
      send(6, 1'b0, 1'b0);
    end
    pulse_abandon();
    expected.push_back({20'd0, 5'b10110, 1'b1});
    repeat (5) @(posedge clk);
    #1;
    drain();

    // a new vector after the abort
    send_vector(3, 1'b1, 4);
    drain();

    if (errors == 0 && expected.size() == 0) begin
      $display("PASS rdm_uci_out_tb: %0d beats", received);
    end else begin
      $display("FAIL rdm_uci_out_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
