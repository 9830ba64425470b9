// Unit test of the AHB-Lite register file and the fabric ends of the handshakes
module rdm_ahb_regs_tb;

  logic         clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic [8:0]   reg_cell_id;
  logic [3:0]   reg_subframe;
  logic [7:0]   reg_user_en;
  logic [39:0]  reg_nprb;
  logic [15:0]  reg_mod;
  logic [15:0]  reg_rv;
  logic [127:0] reg_rnti;
  logic [87:0]  reg_q_ack;
  logic [15:0]  reg_ack_kind;
  logic [87:0]  reg_q_ri;
  logic [15:0]  reg_ri_kind;
  logic [103:0] reg_k_plus;
  logic [23:0]  reg_c;
  logic [23:0]  reg_c_minus;
  logic [103:0] reg_k_minus;
  logic [47:0]  reg_f;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_accept;
  logic         status_req = 1'b0;
  logic [4:0]   status_events = '0;
  logic         status_ack;

  int           errors = 0;
  int           stalls;
  logic [31:0]  data;
  bit           core_accepts = 1'b1;
  int           core_delay = 20;
  logic [127:0] snapshot;
  bit           snapshot_changed;
  int           discarded = 0;
  int           ended = 0;

  rdm_ahb_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_rst_n    (link_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .reg_cell_id   (reg_cell_id),
    .reg_subframe  (reg_subframe),
    .reg_user_en   (reg_user_en),
    .reg_nprb      (reg_nprb),
    .reg_mod       (reg_mod),
    .reg_rv        (reg_rv),
    .reg_rnti      (reg_rnti),
    .reg_q_ack     (reg_q_ack),
    .reg_ack_kind  (reg_ack_kind),
    .reg_q_ri      (reg_q_ri),
    .reg_ri_kind   (reg_ri_kind),
    .reg_k_plus    (reg_k_plus),
    .reg_c         (reg_c),
    .reg_c_minus   (reg_c_minus),
    .reg_k_minus   (reg_k_minus),
    .reg_f         (reg_f),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_accept    (cfg_accept),
    .status_req    (status_req),
    .status_events (status_events),
    .status_ack    (status_ack)
  );

  always #5 clk = ~clk;
  always #4.3475 core_clk = ~core_clk;

  // core end of the commit handshake: synchronize, wait, answer, and hold the
  // answer a little after the request falls
  logic       link_rst_n;
  logic [1:0] req_sync;
  logic [1:0] core_state;
  int         core_count;

  assign link_rst_n = rst_n & core_rst_n;

  always @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_sync <= '0;
      core_state <= 2'd0;
      core_count <= 0;
      cfg_ack <= 1'b0;
      cfg_accept <= 1'b0;
    end else begin
      req_sync <= {req_sync[0], cfg_req};
      case (core_state)
        2'd0: if (req_sync[1]) begin
          core_state <= 2'd1;
          core_count <= core_delay;
        end
        2'd1: if (core_count == 0) begin
          core_state <= 2'd2;
          cfg_ack <= 1'b1;
          cfg_accept <= core_accepts;
        end else begin
          core_count <= core_count - 1;
        end
        2'd2: if (!req_sync[1]) begin
          core_state <= 2'd3;
          core_count <= 6;
        end
        default: if (core_count == 0) begin
          core_state <= 2'd0;
          cfg_ack <= 1'b0;
        end else begin
          core_count <= core_count - 1;
        end
      endcase
    end
  end

  // configuration must not move while the request is up
  always @(posedge clk) begin
    if (cfg_req && snapshot != reg_rnti) snapshot_changed = 1'b1;
    if (!cfg_req) snapshot = reg_rnti;
  end

  // the commit must not end on the fabric side while the core still answers
  always @(posedge clk) begin
    if (link_rst_n && !dut.commit_open && cfg_ack) begin
      $display("FAIL commit ended before the acknowledge fell at %0t", $time);
      errors++;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string what);
    $display("FAIL %s at %0t", what, $time);
    errors++;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    while (!hreadyout) step();
    step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    stalls = 0;
    while (!hreadyout) begin
      stalls++;
      step();
    end
    step();
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    while (!hreadyout) step();
    step();
    hsel = 1'b0;
    htrans = 2'b00;
    stalls = 0;
    while (!hreadyout) begin
      stalls++;
      step();
    end
    value = hrdata;
    step();
  endtask

  // write then read in back-to-back transfers
  task automatic bus_write_read(input logic [11:0] address, input logic [31:0] value,
                                input logic [11:0] read_address, output logic [31:0] result);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    while (!hreadyout) step();
    step();
    hwdata = value;
    haddr = read_address;
    hwrite = 1'b0;
    while (!hreadyout) step();
    step();
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) step();
    result = hrdata;
    step();
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bus_read(address, value);
    if (value !== expected) begin
      $display("FAIL %s: read %h from %h, expected %h", what, value, address, expected);
      errors++;
    end
  endtask

  task automatic send_status(input logic [4:0] events);
    @(posedge core_clk);
    status_events <= events;
    status_req <= 1'b1;
    repeat (2) @(posedge core_clk);
    wait (status_ack);
    @(posedge core_clk);
    status_req <= 1'b0;
    wait (!status_ack);
    @(posedge core_clk);
    status_events <= '0;
  endtask

  task automatic wait_commit_end();
    int cycles = 0;
    logic [31:0] value;
    do begin
      bus_read(12'h008, value);
      cycles++;
    end while (value[0] && cycles < 200);
    if (value[0]) fail("commit never ended");
  endtask

  initial begin
    logic [31:0] value;

    repeat (3) step();
    if (hreadyout !== 1'b1 || hrdata !== 32'd0 || irq !== 1'b0) fail("outputs in reset");
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    step();

    // reset values and ID
    expect_read("ID", 12'h000, 32'h5244_4D01);
    expect_read("CELL reset", 12'h004, 32'd0);
    expect_read("RESULT reset", 12'h00C, 32'd0);
    expect_read("user reset", 12'h1F4, 32'd0);

    // field masks
    bus_write(12'h004, 32'hFFFF_FFFF);
    expect_read("CELL mask", 12'h004, 32'h000F_01FF);
    bus_write(12'h014, 32'hFFFF_FFFF);
    expect_read("IRQ_ENABLE mask", 12'h014, 32'h0000_00FF);
    bus_write(12'h018, 32'hFFFF_FFFF);
    expect_read("USER_EN mask", 12'h018, 32'h0000_00FF);
    for (int u = 0; u < 8; u++) begin
      bus_write(12'h100 + 12'(u * 32), 32'hFFFF_FFFF);
      bus_write(12'h104 + 12'(u * 32), 32'hFFFF_FFFF);
      bus_write(12'h108 + 12'(u * 32), 32'hFFFF_FFFF);
      bus_write(12'h10C + 12'(u * 32), 32'hFFFF_FFFF);
      bus_write(12'h110 + 12'(u * 32), 32'hFFFF_FFFF);
      bus_write(12'h114 + 12'(u * 32), 32'hFFFF_FFFF);
    end
    expect_read("U_MOD mask", 12'h160, 32'h0000_331F);
    expect_read("U_RNTI mask", 12'h184, 32'h0000_FFFF);
    expect_read("U_ACK mask", 12'h1A8, 32'h0003_07FF);
    expect_read("U_RI mask", 12'h10C, 32'h0003_07FF);
    expect_read("U_CB0 mask", 12'h1F0, 32'h0077_1FFF);
    expect_read("U_CB1 mask", 12'h134, 32'h003F_1FFF);
    if (reg_k_minus !== {8{13'h1FFF}} || reg_f !== {8{6'h3F}} || reg_c_minus !== {8{3'h7}}) fail("register outputs");

    // distinct values per user, read back
    for (int u = 0; u < 8; u++) begin
      bus_write(12'h104 + 12'(u * 32), 32'h1234 + u);
      bus_write(12'h110 + 12'(u * 32), {9'd0, 3'(u), 1'b0, 3'(7 - u), 3'd0, 13'(100 * u)});
    end
    for (int u = 0; u < 8; u++) begin
      expect_read("U_RNTI value", 12'h104 + 12'(u * 32), 32'h1234 + u);
      if (reg_rnti[u*16 +: 16] !== 16'h1234 + 16'(u)) fail("rnti output");
      if (reg_k_plus[u*13 +: 13] !== 13'(100 * u) || reg_c[u*3 +: 3] !== 3'(7 - u)) fail("cb0 output");
    end
    if (reg_cell_id !== 9'h1FF || reg_subframe !== 4'hF || reg_user_en !== 8'hFF) fail("common outputs");

    // unmapped addresses
    bus_write(12'h01C, 32'hFFFF_FFFF);
    expect_read("unmapped 0x01C", 12'h01C, 32'd0);
    bus_write(12'h118, 32'hFFFF_FFFF);
    expect_read("unmapped 0x118", 12'h118, 32'd0);
    expect_read("unmapped 0x200", 12'h200, 32'd0);
    expect_read("unmapped 0x020", 12'h020, 32'd0);
    bus_write(12'h000, 32'd0);
    expect_read("ID read only", 12'h000, 32'h5244_4D01);
    bus_write(12'h00C, 32'd3);
    expect_read("RESULT read only", 12'h00C, 32'd0);
    expect_read("U_RNTI after unmapped writes", 12'h104, 32'h1234);

    // read after write in back-to-back transfers
    bus_write_read(12'h144, 32'h0000_BEEF, 12'h144, value);
    if (value !== 32'h0000_BEEF) fail("bypass U_RNTI");
    bus_write_read(12'h004, 32'hABCD_1234, 12'h004, value);
    if (value !== 32'h000D_0034) fail("bypass CELL");
    bus_write_read(12'h144, 32'h0000_1111, 12'h124, value);
    if (value !== 32'h0000_1235) fail("no bypass to another register");
    bus_write_read(12'h014, 32'h0000_0000, 12'h014, value);
    if (value !== 32'h0) fail("bypass IRQ_ENABLE");

    // status events, W1C and irq
    expect_read("IRQ_STATUS clear", 12'h010, 32'd0);
    send_status(5'b00101);
    repeat (4) step();
    expect_read("status events", 12'h010, 32'h05);
    if (irq !== 1'b0) fail("irq without enable");
    bus_write(12'h014, 32'h04);
    step();
    if (irq !== 1'b1) fail("irq with enable");
    send_status(5'b00100);
    send_status(5'b11000);
    repeat (4) step();
    expect_read("events repeat", 12'h010, 32'h1D);
    bus_write_read(12'h010, 32'h0000_0004, 12'h010, value);
    if (value !== 32'h19) fail("W1C bypass");
    step();
    if (irq !== 1'b0) fail("irq after clear");
    bus_write(12'h010, 32'hFFFF_FFFF);
    expect_read("W1C all", 12'h010, 32'd0);

    // commit accepted, with a stalled configuration write
    bus_write(12'h104, 32'h0000_5555);
    snapshot_changed = 1'b0;
    core_accepts = 1'b1;
    bus_write(12'h008, 32'h1);
    expect_read("COMMIT in flight", 12'h008, 32'h1);
    if (stalls != 0) fail("read held during commit");
    if (cfg_req !== 1'b1) fail("cfg_req");
    bus_write(12'h104, 32'h0000_AAAA);
    if (stalls < 10) fail("configuration write not held");
    if (snapshot_changed) fail("registers changed under the request");
    expect_read("COMMIT ended", 12'h008, 32'h0);
    expect_read("held write landed", 12'h104, 32'h0000_AAAA);
    expect_read("RESULT accepted", 12'h00C, 32'd1);
    expect_read("COMMIT_OK", 12'h010, 32'h20);
    bus_write(12'h010, 32'h20);

    // a second commit write while one is in flight is ignored
    core_accepts = 1'b0;
    bus_write(12'h008, 32'h1);
    bus_write(12'h008, 32'h1);
    bus_write(12'h014, 32'hC0);
    if (stalls != 0) fail("IRQ_ENABLE write held");
    wait_commit_end();
    expect_read("RESULT refused", 12'h00C, 32'd2);
    expect_read("COMMIT_REFUSED once", 12'h010, 32'h40);
    step();
    if (irq !== 1'b1) fail("irq on refused");
    bus_write(12'h010, 32'hFF);
    repeat (10) step();
    if (cfg_req !== 1'b0) fail("extra commit started");

    // writing 0 to COMMIT does nothing
    bus_write(12'h008, 32'h0);
    if (cfg_req !== 1'b0) fail("commit from a 0 write");

    // core reset at every point of a commit
    core_accepts = 1'b1;
    for (int delay = 0; delay < 51; delay += 3) begin
      bus_write(12'h008, 32'h1);
      repeat (delay) step();
      #2.3 core_rst_n = 1'b0;
      repeat (6) step();
      core_rst_n = 1'b1;
      wait_commit_end();
      bus_read(12'h00C, value);
      if (value !== 32'd3 && value !== 32'd1) fail("RESULT after core reset");
      bus_read(12'h010, value);
      if ((value[7] ^ value[5]) !== 1'b1) fail("one of COMMIT_OK and COMMIT_DISCARDED");
      if (value[7]) discarded++;
      else ended++;
      if (cfg_req !== 1'b0) fail("cfg_req after discard");
      bus_write(12'h010, 32'hFF);
      repeat (4) step();
    end

    if (discarded == 0 || ended == 0) fail("core reset sweep missed an outcome");
    $display("core reset sweep: %0d discarded, %0d ended first", discarded, ended);

    // early core reset discards, late one finds the commit ended
    bus_write(12'h008, 32'h1);
    repeat (2) step();
    core_rst_n = 1'b0;
    repeat (6) step();
    core_rst_n = 1'b1;
    wait_commit_end();
    expect_read("RESULT discarded", 12'h00C, 32'd3);
    expect_read("COMMIT_DISCARDED", 12'h010, 32'h80);
    bus_write(12'h010, 32'hFF);

    // a commit written while the core is in reset waits for its end
    core_rst_n = 1'b0;
    repeat (4) step();
    bus_write(12'h008, 32'h1);
    repeat (4) step();
    if (cfg_req !== 1'b0) fail("request during core reset");
    expect_read("COMMIT waits in core reset", 12'h008, 32'd1);
    expect_read("no discard for a waiting commit", 12'h010, 32'h00);
    fork
      begin
        bus_write(12'h104, 32'h0000_7777);
        if (stalls < 20) fail("configuration write not held by a waiting commit");
      end
      begin
        repeat (10) step();
        core_rst_n = 1'b1;
      end
    join
    expect_read("RESULT after the core reset ends", 12'h00C, 32'd1);
    expect_read("COMMIT_OK after the wait", 12'h010, 32'h20);
    expect_read("held write after the wait", 12'h104, 32'h0000_7777);
    bus_write(12'h010, 32'hFF);

    // a commit in the first cycle after a core reset ends
    core_rst_n = 1'b0;
    repeat (5) step();
    core_rst_n = 1'b1;
    bus_write(12'h008, 32'h1);
    wait_commit_end();
    expect_read("RESULT of a commit right after a core reset", 12'h00C, 32'd1);
    bus_write(12'h010, 32'hFF);

    // fabric reset during a commit
    bus_write(12'h014, 32'hFF);
    bus_write(12'h008, 32'h1);
    repeat (5) step();
    #2.1 rst_n = 1'b0;
    #0.5;
    if (cfg_req !== 1'b0 || hreadyout !== 1'b1 || hrdata !== 32'd0 || irq !== 1'b0) fail("outputs at fabric reset");
    repeat (5) step();
    rst_n = 1'b1;
    expect_read("COMMIT after fabric reset", 12'h008, 32'd0);
    expect_read("RESULT after fabric reset", 12'h00C, 32'd0);
    expect_read("RNTI after fabric reset", 12'h104, 32'd0);
    expect_read("IRQ_ENABLE after fabric reset", 12'h014, 32'd0);
    repeat (60) step();
    expect_read("IRQ_STATUS after fabric reset", 12'h010, 32'd0);

    // commit in the first cycle after a fabric reset
    rst_n = 1'b0;
    repeat (5) step();
    rst_n = 1'b1;
    bus_write(12'h008, 32'h1);
    wait_commit_end();
    expect_read("RESULT of first commit", 12'h00C, 32'd1);

    if (hresp !== 1'b0) fail("hresp");

    if (errors == 0)
      $display("PASS rdm_ahb_regs_tb");
    else
      $fatal(1, "FAIL rdm_ahb_regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FAIL rdm_ahb_regs_tb: watchdog");
  end

endmodule
