// Unit test of the clock gate wrapper: enable, scan enable, glitch-free gating
module rdm_clock_gate_tb;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int   pulses = 0;
  int   errors = 0;

  rdm_clock_gate dut (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always #5 clk = ~clk;

  always @(posedge gclk)
    pulses++;

  // gclk must never rise or fall while clk is low
  always @(gclk)
    if (!clk && gclk) begin
      $display("FAIL glitch at %0t", $time);
      errors++;
    end

  task automatic count(input string what, input int cycles, input int expected);
    pulses = 0;
    repeat (cycles) @(posedge clk);
    #1;
    if (pulses != expected) begin
      $display("FAIL %s: %0d pulses, expected %0d", what, pulses, expected);
      errors++;
    end
  endtask

  initial begin
    @(posedge clk);
    #1 count("disabled", 5, 0);
    en = 1'b1;
    count("enabled", 5, 5);
    en = 1'b0;
    test_en = 1'b1;
    count("scan", 5, 5);
    test_en = 1'b0;
    count("disabled again", 5, 0);

    // enable changing while clk is high takes effect from the next period
    @(posedge clk);
    #2 en = 1'b1;
    #1;
    if (gclk !== 1'b0) begin
      $display("FAIL enable in high phase passed through");
      errors++;
    end
    @(posedge clk);
    #1;
    if (gclk !== 1'b1) begin
      $display("FAIL enable not taken at next edge");
      errors++;
    end
    #1 en = 1'b0;
    #1;
    if (gclk !== 1'b1) begin
      $display("FAIL pulse cut short");
      errors++;
    end

    if (errors == 0)
      $display("PASS rdm_clock_gate_tb");
    else
      $fatal(1, "FAIL rdm_clock_gate_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "FAIL rdm_clock_gate_tb: watchdog");
  end

endmodule
