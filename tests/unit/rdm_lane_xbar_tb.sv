// Unit test of bank ownership in rdm_lane_xbar: the clear after reset, release and
// abandon, publish, and the edge at which dec_ready falls after dec_release
`timescale 1ns / 1ps
module rdm_lane_xbar_tb;

  localparam int LANES = 8;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               wr_valid = 1'b0;
  logic               wr_ready;
  logic [LANES-1:0]   wr_lane_valid = '0;
  logic [LANES-1:0]   wr_lane_chan = '0;
  logic [LANES-1:0]   wr_lane_piece = '0;
  logic [LANES*4-1:0] wr_lane_slot = '0;
  logic [LANES*5-1:0] wr_lane_llr = '0;
  logic               wr_parity = 1'b0;
  logic [39:0]        wr_word = '0;
  logic [3:0]         wr_repeat = '0;
  logic [1:0]         wr_close = '0;
  logic               wr_flush = 1'b0;
  logic               wr_last = 1'b0;
  logic               publish = 1'b0;
  logic               abandon = 1'b0;
  logic               dec_release = 1'b0;
  logic               bank_free;
  logic               bank_wait_release;
  logic               collect_done;
  logic               dec_ready;
  logic [6*60-1:0]    bank_rdata = '0;
  logic [5:0]         bank_req;
  logic [5:0]         bank_we;
  logic [6*9-1:0]     bank_addr;
  logic [3*60-1:0]    bank_wdata;
  logic [3*60-1:0]    bank_wmask;

  rdm_lane_xbar #(
    .LANES (LANES)
  ) dut (.*);

  always #5 clk = !clk;

  // watchdog
  initial begin
    #(20_000 * 10);
    $display("FAIL rdm_lane_xbar_tb: time-out");
    $fatal(1, "time-out");
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bank writes seen at each edge: clear writes of zero with a full mask are
  // counted per bank and address, any other write is recorded
  int clear_writes [6][512];
  int other_writes = 0;
  int last_word_bank = -1;
  int last_word_address = -1;
  logic [59:0] last_word_data;
  logic [59:0] last_word_mask;

  always @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (rst_n && bank_req[k] && bank_we[k]) begin
        if (bank_wdata[(k/2)*60 +: 60] == '0 && bank_wmask[(k/2)*60 +: 60] == '1) begin
          clear_writes[k][bank_addr[k*9 +: 9]]++;
        end else begin
          other_writes++;
          last_word_bank = k;
          last_word_address = int'(bank_addr[k*9 +: 9]);
          last_word_data = bank_wdata[(k/2)*60 +: 60];
          last_word_mask = bank_wmask[(k/2)*60 +: 60];
        end
      end
    end
  end

  function automatic void forget_clear();
    for (int k = 0; k < 6; k++) begin
      for (int a = 0; a < 512; a++) begin
        clear_writes[k][a] = 0;
      end
    end
  endfunction

  // Every address of every bank written with zero exactly once
  function automatic void check_clear(input string when);
    int wrong;
    wrong = 0;
    for (int k = 0; k < 6; k++) begin
      for (int a = 0; a < 512; a++) begin
        if (clear_writes[k][a] != 1) begin
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      $display("FAIL %s: %0d bank addresses not cleared exactly once", when, wrong);
      errors++;
    end
  endfunction

  // Clear until the banks are free
  task automatic wait_free(input string when, input int limit);
    int start;
    start = cycle;
    while (!bank_free) begin
      if (dec_ready) begin
        $display("FAIL %s: dec_ready high during the clear", when);
        errors++;
      end
      @(negedge clk);
      if (cycle - start > limit) begin
        $display("FAIL %s: banks not free after %0d cycles", when, limit);
        errors++;
        return;
      end
    end
  endtask

  task automatic pulse_publish();
    publish = 1'b1;
    @(negedge clk);
    publish = 1'b0;
    if (!dec_ready || !bank_wait_release || bank_free) begin
      $display("FAIL dec_ready %b, wait_release %b, free %b after publish", dec_ready,
               bank_wait_release, bank_free);
      errors++;
    end
  endtask

  // dec_release high at edge n makes dec_ready fall after edge n
  task automatic pulse_release(input string when);
    dec_release = 1'b1;
    if (!dec_ready) begin
      $display("FAIL %s: dec_ready low before the release edge", when);
      errors++;
    end
    @(negedge clk);
    dec_release = 1'b0;
    if (dec_ready || bank_wait_release) begin
      $display("FAIL %s: dec_ready %b after the release edge", when, dec_ready);
      errors++;
    end
  endtask

  // Inputs change at the falling edge, so each rising edge samples them once.
  // Driving them at the rising edge from this process would race the unit's
  // registers.
  initial begin
    // The reset is held from time 0 without a falling edge
    repeat (4) @(negedge clk);
    if (dec_ready || bank_free || bank_req != '0) begin
      $display("FAIL dec_ready %b, bank_free %b, requests %b in reset", dec_ready, bank_free,
               bank_req);
      errors++;
    end
    rst_n = 1'b1;

    // Clear after reset, with a release during it that changes nothing
    forget_clear();
    repeat (100) @(negedge clk);
    dec_release = 1'b1;
    @(negedge clk);
    dec_release = 1'b0;
    wait_free("clear after reset", 520);
    check_clear("clear after reset");

    // Release while dec_ready is low is ignored
    forget_clear();
    dec_release = 1'b1;
    @(negedge clk);
    dec_release = 1'b0;
    repeat (3) @(negedge clk);
    if (!bank_free || dec_ready || bank_req != '0) begin
      $display("FAIL a release while dec_ready was low had an effect");
      errors++;
    end

    // Publish, hold for a while, release
    pulse_publish();
    repeat (20) @(negedge clk);
    if (!dec_ready || bank_req != '0) begin
      $display("FAIL the crossbar touched the banks while the decoder held them");
      errors++;
    end
    forget_clear();
    pulse_release("first release");
    wait_free("clear after release", 520);
    check_clear("clear after release");

    // One word of stream 0 written, its group the last: collection ends
    forget_clear();
    wr_valid = 1'b1;
    wr_lane_valid = 8'b0000_0001;
    wr_lane_slot = '0;
    wr_lane_llr = 40'd7;
    wr_word = {10'd0, 10'd0, 10'd0, 10'd5};
    wr_close = 2'b01;
    wr_last = 1'b1;
    #1;
    if (!wr_ready) begin
      $display("FAIL the free banks refused a group");
      errors++;
    end
    @(negedge clk);
    wr_valid = 1'b0;
    wr_last = 1'b0;
    wr_close = '0;
    wr_lane_valid = '0;
    begin
      int waited;
      waited = 0;
      while (!collect_done && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      if (!collect_done) begin
        $display("FAIL collect_done did not follow the last group");
        errors++;
      end
    end
    @(negedge clk);
    // Slots outside the mask carry whatever the open word held
    if (other_writes != 1 || last_word_bank != 0 || last_word_address != 2
        || last_word_mask != 60'h1f || last_word_data[4:0] != 5'd7) begin
      $display("FAIL %0d writes, bank %0d address %0d mask %h data %h for word 5 of stream 0",
               other_writes, last_word_bank, last_word_address, last_word_mask, last_word_data);
      errors++;
    end

    // Abandon of the busy banks clears them
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    wait_free("clear after abandon", 520);
    check_clear("clear after abandon");

    // Abandon while free, then publish and a release with a second in the
    // following cycle
    forget_clear();
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    repeat (3) @(negedge clk);
    if (!bank_free || bank_req != '0) begin
      $display("FAIL abandon of free banks started a clear");
      errors++;
    end
    pulse_publish();
    pulse_release("second release");
    dec_release = 1'b1;
    @(negedge clk);
    dec_release = 1'b0;
    wait_free("clear after the second release", 520);
    check_clear("clear after the second release");

    if (errors == 0) begin
      $display("PASS rdm_lane_xbar_tb");
    end else begin
      $display("FAIL rdm_lane_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
