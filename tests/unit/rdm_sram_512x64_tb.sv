// Unit test of the SRAM wrapper: latency, bit mask, read hold, test-mode block
module rdm_sram_512x64_tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [59:0] wdata = '0;
  logic [59:0] wmask = '0;
  logic [59:0] rdata;
  int          errors = 0;

  rdm_sram_512x64 dut (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata)
  );

  always #5 clk = ~clk;

  // Requests change just after the rising edge, as from core registers
  task automatic write_word(input logic [8:0] a, input logic [59:0] d, input logic [59:0] m);
    req <= 1'b1;
    we <= 1'b1;
    addr <= a;
    wdata <= d;
    wmask <= m;
    @(posedge clk);
    req <= 1'b0;
    we <= 1'b0;
  endtask

  task automatic check(input string what, input logic [59:0] expected);
    if (rdata !== expected) begin
      $display("FAIL %s: rdata %h, expected %h", what, rdata, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);

    // full and masked writes
    write_word(9'd5, 60'h123_4567_89AB_CDEF, {60{1'b1}});
    write_word(9'd511, 60'hFED_CBA9_8765_4321, {60{1'b1}});
    write_word(9'd5, 60'hAAA_AAAA_AAAA_AAAA, 60'h000_0000_0000_FFFF);

    // read at edge n: data valid after edge n + 2
    req <= 1'b1;
    addr <= 9'd5;
    @(posedge clk);
    req <= 1'b0;
    @(posedge clk);
    #1 check("read before n+2", rdata);
    @(posedge clk);
    #1 check("masked read", 60'h123_4567_89AB_AAAA);

    // write does not disturb the held read data
    write_word(9'd7, 60'h1, {60{1'b1}});
    repeat (3) @(posedge clk);
    #1 check("hold across write", 60'h123_4567_89AB_AAAA);

    req <= 1'b1;
    addr <= 9'd511;
    @(posedge clk);
    req <= 1'b0;
    repeat (2) @(posedge clk);
    #1 check("read 511", 60'hFED_CBA9_8765_4321);

    // test mode blocks writes and reads
    test_mode <= 1'b1;
    write_word(9'd511, 60'h0, {60{1'b1}});
    req <= 1'b1;
    addr <= 9'd5;
    @(posedge clk);
    req <= 1'b0;
    repeat (2) @(posedge clk);
    #1 check("test mode read", 60'hFED_CBA9_8765_4321);
    test_mode <= 1'b0;
    req <= 1'b1;
    addr <= 9'd511;
    @(posedge clk);
    req <= 1'b0;
    repeat (2) @(posedge clk);
    #1 check("test mode write", 60'hFED_CBA9_8765_4321);

    if (errors == 0)
      $display("PASS rdm_sram_512x64_tb");
    else
      $fatal(1, "FAIL rdm_sram_512x64_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "FAIL rdm_sram_512x64_tb: watchdog");
  end

endmodule
