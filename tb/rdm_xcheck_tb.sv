// Four-state check: no control output of rdm is unknown once both resets have acted
module rdm_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n;
  logic        fab_rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  logic        llr_tvalid = 1'b0;
  logic [19:0] llr_tdata = 20'h0;
  logic [6:0]  llr_tuser = 7'h0;
  logic        llr_tlast = 1'b0;
  wire         llr_tready;
  wire         uci_tvalid;
  wire  [19:0] uci_tdata;
  wire  [4:0]  uci_tuser;
  wire         uci_tlast;
  logic        uci_tready = 1'b1;
  logic        dec_rd_en = 1'b0;
  logic [9:0]  dec_rd_addr = 10'h0;
  wire  [59:0] dec_rd_sys;
  wire  [59:0] dec_rd_par1;
  wire  [59:0] dec_rd_par2;
  wire         dec_ready;
  logic        dec_release = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'h0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;

  int errors = 0;
  bit core_checks_on = 1'b0;
  bit fab_checks_on = 1'b0;

  always #4.3475 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5.0 fab_clk = ~fab_clk;
  end

  rdm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .llr_tvalid  (llr_tvalid),
    .llr_tdata   (llr_tdata),
    .llr_tuser   (llr_tuser),
    .llr_tlast   (llr_tlast),
    .llr_tready  (llr_tready),
    .uci_tvalid  (uci_tvalid),
    .uci_tdata   (uci_tdata),
    .uci_tuser   (uci_tuser),
    .uci_tlast   (uci_tlast),
    .uci_tready  (uci_tready),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_sys  (dec_rd_sys),
    .dec_rd_par1 (dec_rd_par1),
    .dec_rd_par2 (dec_rd_par2),
    .dec_ready   (dec_ready),
    .dec_release (dec_release),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq)
  );

  // Checks from the first edge after each reset has acted
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_checks_on <= 1'b1;
    if (core_checks_on && $isunknown({llr_tready, uci_tvalid, uci_tlast, uci_tuser, dec_ready, scan_out})) begin
      errors++;
      if (errors <= 10)
        $display("X CHECK: unknown core output at %0.3f ns: llr_tready %b uci_tvalid %b uci_tlast %b uci_tuser %b dec_ready %b scan_out %b",
                 $realtime, llr_tready, uci_tvalid, uci_tlast, uci_tuser, dec_ready, scan_out);
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0)
      fab_checks_on <= 1'b1;
    if (fab_checks_on && $isunknown({hreadyout, hresp, irq})) begin
      errors++;
      if (errors <= 10)
        $display("X CHECK: unknown fabric output at %0.3f ns: hreadyout %b hresp %b irq %b", $realtime, hreadyout,
                 hresp, irq);
    end
  end

  task automatic ahb_write(int address, bit [31:0] data);
    @(posedge fab_clk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    haddr <= address[11:0];
    @(posedge fab_clk);
    for (int i = 0; i < 1000 && hreadyout !== 1'b1; i++)
      @(posedge fab_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge fab_clk);
    for (int i = 0; i < 1000 && hreadyout !== 1'b1; i++)
      @(posedge fab_clk);
  endtask

  task automatic send_block(int symbol);
    for (int beat = 0; beat < 6; beat++) begin
      @(posedge core_clk);
      llr_tvalid <= 1'b1;
      llr_tdata <= 20'h8_4210 + beat;
      llr_tuser <= {symbol[3:0], 3'd0};
      llr_tlast <= beat == 5;
      @(posedge core_clk);
      for (int i = 0; i < 1000 && llr_tready !== 1'b1; i++)
        @(posedge core_clk);
      llr_tvalid <= 1'b0;
    end
  endtask

  initial begin
    // Resets go from unknown to asserted, then are released
    #2.0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #100.0;
    fab_rst_n = 1'b1;
    #7.0;
    core_rst_n = 1'b1;

    // Idle through the bank clear
    repeat (700) @(posedge core_clk);

    // One QPSK user on one PRB with K = 40, a short ACK, then one subframe
    ahb_write('h004, 32'h0003_0061);
    ahb_write('h018, 32'h0000_0001);
    ahb_write('h100, 32'h0000_0101);
    ahb_write('h104, 32'h0000_1234);
    ahb_write('h108, 32'h0001_0004);
    ahb_write('h110, 32'h0001_0028);
    ahb_write('h014, 32'h0000_00FF);
    ahb_write('h008, 32'h0000_0001);
    repeat (100) @(posedge fab_clk);
    for (int symbol = 0; symbol < 12; symbol++)
      send_block(symbol);
    repeat (1500) @(posedge core_clk);
    if (dec_ready !== 1'b1) begin
      errors++;
      $display("X CHECK: the subframe was not collected");
    end
    @(posedge core_clk);
    dec_rd_en <= 1'b1;
    dec_release <= 1'b1;
    @(posedge core_clk);
    dec_rd_en <= 1'b0;
    dec_release <= 1'b0;
    repeat (700) @(posedge core_clk);

    finish();
  end

  task automatic finish();
    if (errors == 0) begin
      $display("X CHECK PASS");
    end else begin
      $error("%0d unknown control outputs", errors);
      $display("X CHECK FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1_000_000.0;
    errors++;
    $display("X CHECK: the run did not end within 1 ms");
    finish();
  end

endmodule
