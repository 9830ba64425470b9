// Unit test of the decoder read port on the real bank wrappers: latency,
// hold, ownership of the bank requests and the read that meets the release
module rdm_dec_port_tb;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  int              cycle = 0;
  int              errors = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic            dec_rd_en = 1'b0;
  logic [9:0]      dec_rd_addr = '0;
  logic [59:0]     dec_rd_sys;
  logic [59:0]     dec_rd_par1;
  logic [59:0]     dec_rd_par2;
  logic            dec_ready = 1'b0;
  logic [5:0]      xbar_req = '0;
  logic [5:0]      xbar_we = '0;
  logic [6*9-1:0]  xbar_addr = '0;
  logic [3*60-1:0] xbar_wdata = '0;
  logic [3*60-1:0] xbar_wmask = '0;
  logic [6*60-1:0] bank_rdata;
  logic [5:0]      bank_req;
  logic [5:0]      bank_we;
  logic [6*9-1:0]  bank_addr;

  // The stand-ins' outputs change 1 ns after the falling edge, as a
  // register's do after its clock, and never on the edge where the bank
  // wrappers launch their inputs.
  logic            dec_rd_en_in;
  logic [9:0]      dec_rd_addr_in;
  logic            dec_ready_in;
  logic [5:0]      xbar_req_in;
  logic [5:0]      xbar_we_in;
  logic [6*9-1:0]  xbar_addr_in;
  logic [3*60-1:0] xbar_wdata_in;
  logic [3*60-1:0] xbar_wmask_in;

  assign #1 dec_rd_en_in = dec_rd_en;
  assign #1 dec_rd_addr_in = dec_rd_addr;
  assign #1 dec_ready_in = dec_ready;
  assign #1 xbar_req_in = xbar_req;
  assign #1 xbar_we_in = xbar_we;
  assign #1 xbar_addr_in = xbar_addr;
  assign #1 xbar_wdata_in = xbar_wdata;
  assign #1 xbar_wmask_in = xbar_wmask;

  rdm_dec_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .dec_rd_en   (dec_rd_en_in),
    .dec_rd_addr (dec_rd_addr_in),
    .dec_rd_sys  (dec_rd_sys),
    .dec_rd_par1 (dec_rd_par1),
    .dec_rd_par2 (dec_rd_par2),
    .dec_ready   (dec_ready_in),
    .xbar_req    (xbar_req_in),
    .xbar_we     (xbar_we_in),
    .xbar_addr   (xbar_addr_in),
    .bank_rdata  (bank_rdata),
    .bank_req    (bank_req),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr)
  );

  for (genvar k = 0; k < 6; k++) begin : g_bank
    rdm_sram_512x64 u_bank (
      .clk       (clk),
      .test_mode (1'b0),
      .req       (bank_req[k]),
      .we        (bank_we[k]),
      .addr      (bank_addr[k*9 +: 9]),
      .wdata     (xbar_wdata_in[(k/2)*60 +: 60]),
      .wmask     (xbar_wmask_in[(k/2)*60 +: 60]),
      .rdata     (bank_rdata[k*60 +: 60])
    );
  end

  // Word w of stream s holds a pattern that names both
  function automatic logic [59:0] pattern(input int s, input int w);
    return {4'(s), 10'(w), 46'(w * 2654435761 + s * 40503)};
  endfunction

  // Crossbar stand-in: write word w of all three streams
  task automatic crossbar_write(input int w, input logic [59:0] extra, input bit owned);
    logic bank;
    bank = ^10'(w);
    xbar_req = '0;
    xbar_we = '0;
    for (int s = 0; s < 3; s++) begin
      xbar_req[s*2 + int'(bank)] = 1'b1;
      xbar_we[s*2 + int'(bank)] = 1'b1;
      xbar_addr[(s*2 + int'(bank))*9 +: 9] = 9'(w >> 1);
      xbar_wdata[s*60 +: 60] = pattern(s, w) ^ extra;
      xbar_wmask[s*60 +: 60] = '1;
    end
    #2;
    if (owned && bank_req != 6'd0) begin
      $display("FAIL crossbar request reached the banks");
      errors++;
    end
    @(negedge clk);
    xbar_req = '0;
    xbar_we = '0;
  endtask

  // Decoder stand-in: a read sampled at edge n shows after edge n + 3 and
  // holds until the next read's data
  int   expect_addr [$];
  int   expect_due [$];
  int   last_word = -1;
  int   reads_checked = 0;

  always @(negedge clk) begin
    if (rst_n && expect_due.size() != 0 && expect_due[0] == cycle) begin
      last_word = expect_addr.pop_front();
      void'(expect_due.pop_front());
      reads_checked++;
    end
    if (rst_n && last_word >= 0) begin
      if (dec_rd_sys !== pattern(0, last_word) || dec_rd_par1 !== pattern(1, last_word)
          || dec_rd_par2 !== pattern(2, last_word)) begin
        $display("FAIL cycle %0d: outputs are not word %0d", cycle, last_word);
        errors++;
      end
    end
  end

  task automatic decoder_read(input int w);
    dec_rd_en = 1'b1;
    dec_rd_addr = 10'(w);
    if (dec_ready) begin
      expect_addr.push_back(w);
      expect_due.push_back(cycle + 4);
    end
    @(negedge clk);
    dec_rd_en = 1'b0;
  endtask

  initial begin
    // The reset is held from time 0 without a falling edge
    repeat (3) @(negedge clk);
    if (dec_rd_sys !== '0 || dec_rd_par1 !== '0 || dec_rd_par2 !== '0) begin
      $display("FAIL outputs not zero in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // Crossbar owns the banks: fill all words, reads are ignored
    for (int w = 0; w < 1024; w++) begin
      crossbar_write(w, '0, 0);
    end
    repeat (3) begin
      decoder_read(7);
    end
    repeat (4) @(negedge clk);
    if (dec_rd_sys !== '0) begin
      $display("FAIL a read was taken while dec_ready was low");
      errors++;
    end

    // Decoder owns the banks: one read a cycle, gaps, repeats
    dec_ready = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 300; n++) begin
      if ($urandom_range(0, 4) == 0) begin
        @(negedge clk);
      end else begin
        decoder_read($urandom_range(0, 1023));
      end
    end

    // Crossbar requests do not reach the banks while the decoder owns them
    repeat (2) @(negedge clk);
    for (int w = 0; w < 16; w++) begin
      crossbar_write(w, '1, 1);
    end
    for (int w = 0; w < 16; w++) begin
      decoder_read(w);
    end

    // Release at edge n with a read at the same edge: the read completes, and
    // the crossbar drives the banks from cycle n + 1
    dec_rd_en = 1'b1;
    dec_rd_addr = 10'd513;
    expect_addr.push_back(513);
    expect_due.push_back(cycle + 4);
    @(posedge clk);
    #1 dec_ready = 1'b0;
    if (bank_req == 6'd0) begin
      $display("FAIL the read with the release did not go out");
      errors++;
    end
    @(negedge clk);
    dec_rd_en = 1'b0;
    xbar_req = 6'b010101;
    #2;
    if (bank_req != 6'b010101) begin
      $display("FAIL crossbar does not own the banks the cycle after the release");
      errors++;
    end
    xbar_req = '0;
    repeat (5) @(negedge clk);

    if (reads_checked < 200 || expect_due.size() != 0) begin
      $display("FAIL %0d reads checked, %0d pending", reads_checked, expect_due.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rdm_dec_port_tb");
    end else begin
      $display("FAIL rdm_dec_port_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
