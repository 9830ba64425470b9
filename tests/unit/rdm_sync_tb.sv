// Unit test of the two-register synchronizer
module rdm_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic d = 1'b0;
  logic q;
  int   errors = 0;

  rdm_sync dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  always #5 clk = ~clk;

  task automatic expect_q(input string what, input logic value);
    if (q !== value) begin
      $display("FAIL %s: q %b", what, q);
      errors++;
    end
  endtask

  initial begin
    d = 1'b1;
    repeat (2) @(posedge clk);
    #1 expect_q("held in reset", 1'b0);
    rst_n = 1'b1;
    @(posedge clk);
    #1 expect_q("after one edge", 1'b0);
    @(posedge clk);
    #1 expect_q("after two edges", 1'b1);
    d = 1'b0;
    @(posedge clk);
    #1 expect_q("fall after one edge", 1'b1);
    @(posedge clk);
    #1 expect_q("fall after two edges", 1'b0);

    // asynchronous clear
    d = 1'b1;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b0;
    #1 expect_q("async reset", 1'b0);

    if (errors == 0)
      $display("PASS rdm_sync_tb");
    else
      $fatal(1, "FAIL rdm_sync_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "FAIL rdm_sync_tb: watchdog");
  end

endmodule
