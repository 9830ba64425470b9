// Power copy's SRAM wrapper against an array model and the ID copy's wrapper
`timescale 1ns / 1ps
module rdm_sram_power_tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [59:0] wdata = '0;
  logic [59:0] wmask = '0;
  logic [59:0] rdata;
  logic [59:0] id_rdata;

  rdm_sram_512x64 dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata)
  );

  // The ID copy's wrapper, renamed by the runner
  rdm_sram_512x64_id u_id (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (id_rdata)
  );

  always #5 clk = !clk;

  initial begin
    #50ms;
    $display("FAIL rdm_sram_power_tb: time-out");
    $fatal(1, "time-out");
  end

  // Seed
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
  end

  function automatic logic [59:0] random_word();
    return {28'($urandom), 32'($urandom)};
  endfunction

  // Failure report, per check
  typedef enum int {
    WE_LAUNCH,
    ADDR_LAUNCH,
    WDATA_LAUNCH,
    WMASK_LAUNCH,
    RDATA,
    DOUT_STABLE,
    RDATA_AFTER_READ,
    TEST_MODE_ACCESS,
    READ_DATA,
    SCAN_OPEN,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{
    "we_launch", "addr_launch", "wdata_launch", "wmask_launch", "rdata",
    "dout_stable", "rdata_after_read", "test_mode_access", "read_data", "scan_open"
  };
  int attempts [CHECK_COUNT] = '{default: 0};
  int failures [CHECK_COUNT] = '{default: 0};
  string case_name = "start";

  task automatic check(input check_t which, input logic applies, input logic ok, input string detail);
    if (!applies) begin
      return;
    end
    attempts[which]++;
    if (!ok) begin
      failures[which]++;
      if (failures[which] <= 5) begin
        $display("FAIL rdm_sram_power_tb %s: %0t, case %s: %s", check_name[which], $time, case_name, detail);
      end
    end
  endtask

  // Array model
  // Only bits written since time zero are compared, because the macro's
  // initial contents are undefined.
  logic [59:0] model_memory [512];
  logic [59:0] model_known [512];
  logic [59:0] model_word [2];
  logic [59:0] model_word_known [2];
  logic [59:0] model_rdata;
  logic [59:0] model_rdata_known = '0;

  initial begin
    for (int i = 0; i < 512; i++) begin
      model_known[i] = '0;
    end
  end

  // Monitor
  // We sample once a cycle, 2 ns after the falling edge: rdata and A_DOUT
  // then hold what the last rising edge gave them, and the launch registers
  // hold what the macro reads at the next rising edge.
  logic        paused = 1'b0;
  logic        read_now;
  logic        read_last = 1'b0;
  logic        read_before = 1'b0;
  logic        scan_last = 1'b0;
  logic [63:0] dout_last;
  logic [59:0] rdata_last;
  int          samples = 0;
  int          primed = 0;
  int          primed_last = 0;
  int          reads = 0;
  int          writes = 0;

  always @(negedge clk) begin
    #2;
    read_now = req && !we && !test_mode;

    // Model: this cycle's request reaches the array at the coming rising
    // edge and rdata two rising edges later
    if (read_before) begin
      model_rdata = model_word[1];
      model_rdata_known = model_word_known[1];
    end
    model_word[1] = model_word[0];
    model_word_known[1] = model_word_known[0];
    if (req && !test_mode && we) begin
      model_memory[addr] = (model_memory[addr] & ~wmask) | (wdata & wmask);
      model_known[addr] = model_known[addr] | wmask;
    end else if (read_now) begin
      model_word[0] = model_memory[addr];
      model_word_known[0] = model_known[addr];
    end

    if (read_before && !paused) begin
      primed++;
    end

    // Launch registers: where they differ from the ID copy's, the macro must
    // not be enabled at the coming rising edge
    check(WE_LAUNCH, dut.u_mem.A_MEN, dut.we_launch == u_id.we_launch,
          $sformatf("macro enabled with we_launch %b, ID copy %b", dut.we_launch, u_id.we_launch));
    check(ADDR_LAUNCH, dut.u_mem.A_MEN, dut.addr_launch == u_id.addr_launch,
          $sformatf("macro enabled with addr_launch %h, ID copy %h", dut.addr_launch, u_id.addr_launch));
    check(WDATA_LAUNCH, dut.u_mem.A_MEN, dut.wdata_launch == u_id.wdata_launch,
          $sformatf("macro enabled with wdata_launch %h, ID copy %h", dut.wdata_launch, u_id.wdata_launch));
    check(WMASK_LAUNCH, dut.u_mem.A_MEN, dut.wmask_launch == u_id.wmask_launch,
          $sformatf("macro enabled with wmask_launch %h, ID copy %h", dut.wmask_launch, u_id.wmask_launch));
    check(TEST_MODE_ACCESS, test_mode, !dut.u_mem.A_MEN, "macro enabled in test mode");

    // Output register and macro output
    // The free-running registers have no reset and settle in two edges
    if (!paused && samples > 1) begin
      check(DOUT_STABLE, !read_last, dut.u_mem.A_DOUT === dout_last,
            $sformatf("A_DOUT %h after %h without a read", dut.u_mem.A_DOUT, dout_last));
      check(RDATA_AFTER_READ, !read_before, rdata === rdata_last,
            $sformatf("rdata %h after %h without a read the cycle before", rdata, rdata_last));
      check(RDATA, primed_last > 0 && !read_before && !scan_last, dout_last[59:0] === rdata_last,
            $sformatf("output register held %h while A_DOUT was %h", rdata_last, dout_last[59:0]));

      // Read data
      check(READ_DATA, primed > 0, rdata === id_rdata, $sformatf("rdata %h, ID copy %h", rdata, id_rdata));
      check(READ_DATA, primed > 0, ((rdata ^ model_rdata) & model_rdata_known) == '0,
            $sformatf("rdata %h, model %h (known bits %h)", rdata, model_rdata, model_rdata_known));
    end

    samples++;
    primed_last = primed;
    reads += int'(read_now);
    writes += int'(req && we && !test_mode);
    read_before = read_last;
    read_last = read_now;
    scan_last = scan_en;
    dout_last = dut.u_mem.A_DOUT;
    rdata_last = rdata;
  end

  // Drivers
  // Requests change just after the rising edge, as from core registers. In
  // idle cycles the other inputs wander, as on the banks' shared write buses.
  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      req <= 1'b0;
      we <= 1'($urandom);
      addr <= 9'($urandom);
      wdata <= random_word();
      wmask <= random_word();
      @(posedge clk);
    end
  endtask

  task automatic drive_write(input logic [8:0] address, input logic [59:0] data, input logic [59:0] mask);
    req <= 1'b1;
    we <= 1'b1;
    addr <= address;
    wdata <= data;
    wmask <= mask;
    @(posedge clk);
  endtask

  task automatic drive_read(input logic [8:0] address);
    req <= 1'b1;
    we <= 1'b0;
    addr <= address;
    wdata <= random_word();
    wmask <= random_word();
    @(posedge clk);
  endtask

  // Bank clear as the lane crossbar drives it: zero with a full mask to
  // every address in turn, one a cycle
  task automatic drive_clear();
    for (int a = 0; a < 512; a++) begin
      drive_write(9'(a), '0, '1);
    end
  endtask

  // Injected violations
  // Each break run forces one bad value over one rising edge, so that its
  // check is seen to fail; without a BREAK_ define these tasks do nothing.
  task automatic inject_at_write();
    @(negedge clk);
    #1;
`ifdef BREAK_WE_LAUNCH
    force dut.we_launch = 1'b0;
`elsif BREAK_ADDR_LAUNCH
    force dut.addr_launch = ~u_id.addr_launch;
`elsif BREAK_WDATA_LAUNCH
    force dut.wdata_launch = ~u_id.wdata_launch;
`elsif BREAK_WMASK_LAUNCH
    force dut.wmask_launch = ~u_id.wmask_launch;
`elsif BREAK_DOUT_STABLE
    force dut.u_mem.A_REN = 1'b1;
`endif
    @(posedge clk);
    #1;
    release dut.we_launch;
    release dut.addr_launch;
    release dut.wdata_launch;
    release dut.wmask_launch;
    release dut.u_mem.A_REN;
  endtask

  task automatic inject_at_idle();
    @(posedge clk);
    #1;
`ifdef BREAK_RDATA
    force dut.u_mem.A_DOUT = ~u_id.u_mem.A_DOUT;
`elsif BREAK_RDATA_AFTER_READ
    force dut.rdata = ~id_rdata;
`endif
    @(posedge clk);
    #1;
    release dut.u_mem.A_DOUT;
    release dut.rdata;
  endtask

  task automatic inject_at_read_data();
`ifdef BREAK_READ_DATA
    @(posedge clk);
    #1;
    force dut.rdata = id_rdata ^ 60'd1;
    @(posedge clk);
    #1;
    release dut.rdata;
`endif
  endtask

  task automatic inject_in_test_mode();
`ifdef BREAK_TEST_MODE_ACCESS
    @(negedge clk);
    #1;
    force dut.u_mem.A_MEN = 1'b1;
    @(posedge clk);
    #1;
    release dut.u_mem.A_MEN;
`endif
  endtask

  // Scan shift: every launch register follows its input at every falling
  // edge and the output register follows A_DOUT at every rising edge, with
  // or without a request. A_DOUT is forced to new values to see the latter,
  // so the other checks pause.
  task automatic scan_cycles(input int cycles);
    logic [63:0] forced;
    paused = 1'b1;
`ifndef BREAK_SCAN_OPEN
    scan_en <= 1'b1;
`endif
    test_mode <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < cycles; i++) begin
      req <= 1'($urandom);
      we <= 1'($urandom);
      addr <= 9'($urandom);
      wdata <= random_word();
      wmask <= random_word();
      forced = {4'd0, random_word()};
      force dut.u_mem.A_DOUT = forced;
      @(negedge clk);
      #1;
      check(SCAN_OPEN, 1'b1, dut.we_launch == we && dut.addr_launch == addr && dut.wdata_launch == wdata
            && dut.wmask_launch == wmask, "launch registers did not load in shift");
      @(posedge clk);
      #1;
      check(SCAN_OPEN, 1'b1, rdata == forced[59:0], "output register did not load in shift");
    end
    release dut.u_mem.A_DOUT;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    drive_idle(2);
  endtask

  // With the gates closed, a forced A_DOUT must not reach rdata
  task automatic closed_output_gate(input int cycles);
    logic [59:0] held;
    paused = 1'b1;
    drive_idle(2);
    held = rdata;
    for (int i = 0; i < cycles; i++) begin
      force dut.u_mem.A_DOUT = {4'd0, random_word()};
      @(posedge clk);
      #1;
      check(RDATA_AFTER_READ, 1'b1, rdata == held, "output register loaded A_DOUT without a read");
    end
    release dut.u_mem.A_DOUT;
  endtask

  // The monitor starts again only after a read has refreshed rdata
  task automatic resume(input logic [8:0] address);
    drive_read(address);
    drive_idle(3);
    primed = 0;
    paused = 1'b0;
  endtask

  logic [8:0] address;
  logic [8:0] base;
  int         gap;
  int         length;

  initial begin
    // First request after power-up: a lone write after a long idle, then
    // read back. The launch gate's enable is the request itself.
    case_name = "write after power-up";
    drive_idle(200);
    address = 9'($urandom);
    drive_write(address, random_word(), '1);
    drive_idle(40);
    drive_read(address);
    drive_idle(4);

    // Clear as after reset, then data at once
    case_name = "write after clear";
    drive_clear();
    address = 9'($urandom);
    drive_write(address, random_word(), random_word());
    drive_read(address);
    drive_idle(3);

    case_name = "read after clear";
    drive_clear();
    drive_read(9'($urandom));
    drive_read(9'($urandom));
    drive_idle(3);

    case_name = "read-modify-write after clear";
    drive_clear();
    address = 9'($urandom);
    drive_read(address);
    drive_idle(2);
    drive_write(address, random_word(), random_word());
    drive_read(address);
    drive_idle(3);

    // Lone requests after idle runs of growing length
    case_name = "lone write and read after idle";
    for (int i = 0; i < 12; i++) begin
      gap = 1 << i;
      address = 9'($urandom);
      drive_idle(gap);
      if (i == 6) begin
        fork
          drive_write(address, random_word(), random_word());
          inject_at_write();
        join
      end else begin
        drive_write(address, random_word(), random_word());
      end
      drive_idle(gap);
      drive_read(address);
      drive_idle(3);
      if (i == 6) begin
        inject_at_read_data();
        inject_at_idle();
      end
    end

    case_name = "back-to-back writes then reads";
    base = 9'($urandom);
    for (int i = 0; i < 64; i++) begin
      drive_write(base + 9'(i), random_word(), random_word());
    end
    for (int i = 0; i < 64; i++) begin
      drive_read(base + 9'(i));
    end
    drive_idle(5);

    case_name = "alternating write and read";
    for (int i = 0; i < 64; i++) begin
      address = base + 9'($urandom_range(0, 7));
      drive_write(address, random_word(), random_word());
      drive_read(address);
    end
    drive_idle(5);

    case_name = "alternating with an idle cycle";
    for (int i = 0; i < 64; i++) begin
      address = base + 9'($urandom_range(0, 7));
      drive_write(address, random_word(), random_word());
      drive_idle(1);
      drive_read(address);
      drive_idle(1);
    end
    drive_idle(5);

    case_name = "read in the first cycle after idle";
    for (int i = 0; i < 32; i++) begin
      drive_idle($urandom_range(20, 300));
      drive_read(base + 9'($urandom_range(0, 7)));
    end
    drive_idle(5);

    // Random traffic on a few addresses, mostly back to back with idle gaps
    // of random length
    case_name = "random traffic";
    base = 9'($urandom);
    for (int i = 0; i < 20000; i++) begin
      address = base + 9'($urandom_range(0, 15));
      length = $urandom_range(1, 8);
      for (int j = 0; j < length; j++) begin
        if ($urandom_range(0, 1) == 1) begin
          drive_write(address + 9'(j), random_word(), $urandom_range(0, 3) == 0 ? '1 : random_word());
        end else begin
          drive_read(address + 9'(j));
        end
      end
      case ($urandom_range(0, 9))
        0, 1, 2, 3: gap = 0;
        4, 5, 6: gap = $urandom_range(1, 3);
        7, 8: gap = $urandom_range(4, 40);
        default: gap = $urandom_range(41, 400);
      endcase
      drive_idle(gap);
    end
    drive_idle(5);

    // Test mode: no access, so neither the array nor rdata changes
    case_name = "test mode";
    address = 9'($urandom);
    drive_write(address, random_word(), '1);
    drive_read(address);
    drive_idle(3);
    test_mode <= 1'b1;
    for (int i = 0; i < 16; i++) begin
      drive_write(address, random_word(), '1);
      drive_read(address);
    end
    fork
      drive_read(address);
      inject_in_test_mode();
    join
    drive_idle(2);
    test_mode <= 1'b0;
    drive_idle(2);
    drive_read(address);
    drive_idle(3);

    case_name = "closed output gate";
    closed_output_gate(16);
    resume(address);

    case_name = "scan shift";
    scan_cycles(64);
    resume(address);

    case_name = "random traffic after shift";
    for (int i = 0; i < 200; i++) begin
      address = base + 9'($urandom_range(0, 15));
      if ($urandom_range(0, 1) == 1) begin
        drive_write(address, random_word(), random_word());
      end else begin
        drive_read(address);
      end
      drive_idle($urandom_range(0, 3));
    end
    drive_idle(5);

    // Summary
    $display("rdm_sram_power_tb: seed %0d, %0d writes, %0d reads", seed, writes, reads);
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("  %-18s checked %0d, failed %0d", check_name[c], attempts[c], failures[c]);
      if (attempts[c] == 0) begin
        $display("FAIL rdm_sram_power_tb %s: never checked", check_name[c]);
        failures[c]++;
      end
    end
    if (failures.sum() == 0) begin
      $display("PASS rdm_sram_power_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL rdm_sram_power_tb: %0d failures", failures.sum());
    end
  end

endmodule
