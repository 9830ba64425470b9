// Unit test of the reset synchronizer: async assert, release after two edges, test bypass
module rdm_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;
  int   errors = 0;

  rdm_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  always #5 clk = ~clk;

  task automatic expect_out(input string what, input logic value);
    if (rst_n_out !== value) begin
      $display("FAIL %s: rst_n_out %b", what, rst_n_out);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #1 expect_out("asserted", 1'b0);
    rst_n_in = 1'b1;
    @(posedge clk);
    #1 expect_out("one edge after release", 1'b0);
    @(posedge clk);
    #1 expect_out("two edges after release", 1'b1);

    // assertion does not wait for the clock
    #2 rst_n_in = 1'b0;
    #0.1 expect_out("async assert", 1'b0);
    #3 rst_n_in = 1'b1;

    // bypass in test mode
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #1 expect_out("test mode low", 1'b0);
    rst_n_in = 1'b1;
    #1 expect_out("test mode high", 1'b1);

    if (errors == 0)
      $display("PASS rdm_reset_sync_tb");
    else
      $fatal(1, "FAIL rdm_reset_sync_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "FAIL rdm_reset_sync_tb: watchdog");
  end

endmodule
