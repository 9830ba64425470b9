// Smoke test of the top: resets, register access, a commit and one small
// subframe through to the decoder port
module rdm_top_tb;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_out;

  logic        llr_tvalid = 1'b0;
  logic        llr_tready;
  logic [19:0] llr_tdata = '0;
  logic [6:0]  llr_tuser = '0;
  logic        llr_tlast = 1'b0;
  logic        uci_tvalid;
  logic [19:0] uci_tdata;
  logic [4:0]  uci_tuser;
  logic        uci_tlast;
  logic        dec_rd_en = 1'b0;
  logic [9:0]  dec_rd_addr = '0;
  logic        dec_release = 1'b0;
  logic [59:0] dec_rd_sys;
  logic [59:0] dec_rd_par1;
  logic [59:0] dec_rd_par2;
  logic        dec_ready;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  int          errors = 0;
  int          beats = 0;
  int          uci_beats = 0;
  int          cycles_not_ready = 0;

  rdm #(.LANES(8)) dut (
    .scan_in    (8'd0),
    .uci_tready (1'b1),
    .hsize      (3'd2),
    .hready     (hreadyout),
    .*
  );

  always #4.3475 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  bit          reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (reset_seen && uci_tvalid) uci_beats++;
    if (reset_seen && core_rst_n && !dec_ready) cycles_not_ready++;
  end

  task automatic fail(input string what);
    $display("FAIL %s at %0t", what, $time);
    errors++;
  endtask

  task automatic fab_step(input int cycles = 1);
    repeat (cycles) @(posedge fab_clk);
    #1;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    while (!hreadyout) fab_step();
    fab_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    while (!hreadyout) fab_step();
    fab_step();
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    while (!hreadyout) fab_step();
    fab_step();
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) fab_step();
    value = hrdata;
    fab_step();
  endtask

  // one beat, held until taken
  task automatic send_beat(input int user, input int symbol, input bit last, input logic [19:0] data);
    @(posedge core_clk);
    #1;
    llr_tvalid = 1'b1;
    llr_tdata = data;
    llr_tuser = {4'(symbol), 3'(user)};
    llr_tlast = last;
    @(posedge core_clk iff llr_tready);
    #1;
    llr_tvalid = 1'b0;
    beats++;
  endtask

  initial begin
    logic [31:0] value;
    int wait_cycles;

    // Resets are low from time 0, with no falling edge, as after power-up,
    // and outputs count once the reset has acted
    // outputs while both domains are in reset
    #40;
    if (llr_tready !== 1'b0 || hreadyout !== 1'b1 || hrdata !== 32'd0 || irq !== 1'b0) fail("outputs in reset");
    if (uci_tvalid !== 1'b0 || dec_ready !== 1'b0 || scan_out !== 8'd0) fail("core outputs in reset");
    reset_seen = 1'b1;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fab_step(3);

    bus_read(12'h000, value);
    if (value !== 32'h5244_4D01) fail("ID");

    // one QPSK user on one PRB with one block of 40 bits
    bus_write(12'h004, 32'h0003_0011);
    bus_write(12'h018, 32'h0000_0001);
    bus_write(12'h100, 32'h0000_0101);
    bus_write(12'h104, 32'h0000_1234);
    bus_write(12'h110, 32'h0001_0028);
    bus_write(12'h014, 32'h0000_00FF);
    bus_write(12'h008, 32'h1);
    do bus_read(12'h008, value); while (value[0]);
    bus_read(12'h00C, value);
    if (value !== 32'd1) fail("commit not accepted");
    bus_write(12'h010, 32'hFF);

    // the banks are cleared after the core reset before anything is collected
    wait_cycles = 0;
    while (cycles_not_ready < 520 && wait_cycles < 2000) begin
      @(posedge core_clk);
      wait_cycles++;
    end

    // twelve symbols of six beats each
    for (int symbol = 0; symbol < 12; symbol++) begin
      for (int beat = 0; beat < 6; beat++) begin
        send_beat(0, symbol, beat == 5, {5'd3, 5'd29, 5'd7, 5'd1});
      end
    end

    wait_cycles = 0;
    while (!dec_ready && wait_cycles < 5000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (!dec_ready) fail("no dec_ready");
    $display("collected %0d cycles after the last beat", wait_cycles);
    fab_step(10);
    bus_read(12'h010, value);
    if (value[0] !== 1'b1 || value[4:1] !== 4'd0) fail($sformatf("status %h", value));
    if (irq !== 1'b1) fail("irq on DONE");
    if (uci_beats != 0) fail("ACK/RI beats without ACK or RI");

    // a decoder read and the release
    @(posedge core_clk);
    #1;
    dec_rd_en = 1'b1;
    dec_rd_addr = 10'd3;
    @(posedge core_clk);
    #1;
    dec_rd_en = 1'b0;
    dec_release = 1'b1;
    @(posedge core_clk);
    #1;
    dec_release = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    if (dec_ready !== 1'b0) fail("dec_ready after release");
    if (dec_rd_sys === 60'd0 || $isunknown({dec_rd_sys, dec_rd_par1, dec_rd_par2})) fail("decoder read data");

    // a core reset alone keeps the fabric registers
    core_rst_n = 1'b0;
    #50;
    if (llr_tready !== 1'b0) fail("llr_tready in core reset");
    core_rst_n = 1'b1;
    bus_read(12'h104, value);
    if (value !== 32'h1234) fail("register lost to a core reset");

    // test mode bypasses the reset synchronizers
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b0;
    #1;
    if (dut.core_reset_n !== 1'b0) fail("reset bypass");
    core_rst_n = 1'b1;
    #1;
    if (dut.core_reset_n !== 1'b1 || scan_out !== 8'd0) fail("reset bypass release");

    if (errors == 0)
      $display("PASS rdm_top_tb");
    else
      $fatal(1, "FAIL rdm_top_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL rdm_top_tb: watchdog");
  end

endmodule
