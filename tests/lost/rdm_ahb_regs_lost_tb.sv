// Revision C1's DONE_LOST and IRQ_ENABLE bit 8 in the AHB slave, cycle by cycle
module rdm_ahb_regs_lost_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [8:0]  DONE = 9'h001;
  localparam logic [8:0]  LOST = 9'h100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic         cfg_req;
  logic         status_req = 1'b0;
  logic [4:0]   status_events = '0;
  logic         status_ack;

  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */

  assign link_rst_n = rst_n & core_rst_n;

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
    .cfg_ack       (1'b0),
    .cfg_accept    (1'b0),
    .status_req    (status_req),
    .status_events (status_events),
    .status_ack    (status_ack)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cases = 0;
  int take_edge = -1;

  // Inputs change 1 ns after an edge, and outputs are read there too
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  function automatic void verdict(string name, bit ok, string detail);
    cases++;
    if (ok) begin
      $display("PASS rdm_ahb_regs_lost_tb %s", name);
    end else begin
      $display("FAIL rdm_ahb_regs_lost_tb %s: %s", name, detail);
      errors++;
    end
  endfunction

  // Bus, one transfer at a time
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic bus_address(logic write, logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] value);
    bus_address(1'b1, address);
    step();
    bus_idle();
    hwdata = value;
    step();
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] value);
    bus_address(1'b0, address);
    step();
    bus_idle();
    value = hrdata;
    step();
  endtask

  // A write and a read of the same register in back-to-back transfers; the
  // write's address phase is placed after the given number of cycles
  task automatic bus_write_read(int delay, logic [11:0] address, logic [31:0] value, output logic [31:0] result);
    step(delay);
    bus_address(1'b1, address);
    step();
    bus_address(1'b0, address);
    hwdata = value;
    step();
    bus_idle();
    result = hrdata;
    step();
  endtask

  // Status handshake from the core, raised at the current step. The request
  // is driven on the fabric clock so that every event takes the same number
  // of cycles to reach the register.
  task automatic raise_event(logic [4:0] events);
    status_events = events;
    status_req = 1'b1;
    fork
      begin
        while (status_ack !== 1'b1)
          step();
        status_req = 1'b0;
        while (status_ack !== 1'b0)
          step();
        status_events = '0;
      end
    join_none
  endtask

  task automatic settle();
    step(12);
  endtask

  task automatic read_status(output logic [31:0] value);
    bus_read(IRQ_STATUS, value);
  endtask

  // Status from a clear register and DONE alone or with DONE_LOST
  task automatic set_status(logic [8:0] wanted);
    logic [31:0] value;
    bus_write(IRQ_STATUS, 32'h1FF);
    repeat (wanted[8] ? 2 : wanted[0] ? 1 : 0) begin
      raise_event(5'b00001);
      settle();
    end
    if (wanted[8] && !wanted[0])
      bus_write(IRQ_STATUS, 32'h001);
    read_status(value);
    if (value !== {23'd0, wanted}) begin
      $display("FAIL rdm_ahb_regs_lost_tb setup: IRQ_STATUS %h, expected %h", value, wanted);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] behind;
    logic [31:0] reads [16];
    logic        irq_seen [16];
    int          first_read;
    int          first_irq;
    logic        irq_early;

    step(3);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    step(4);

    // The cycle in which an event reaches the register, counted from the
    // request. Reads return the register's next state, so the read whose
    // address phase ends at edge n shows the state after edge n.
    bus_write(IRQ_ENABLE, 32'h0);
    bus_write(IRQ_STATUS, 32'h1FF);
    bus_address(1'b0, IRQ_STATUS);
    raise_event(5'b00001);
    for (int n = 1; n <= 12; n++) begin
      step();
      if (take_edge < 0 && hrdata[0] === 1'b1)
        take_edge = n;
    end
    bus_idle();
    settle();
    if (take_edge < 2) begin
      $display("FAIL rdm_ahb_regs_lost_tb setup: DONE reached IRQ_STATUS at edge %0d of the request", take_edge);
      $fatal(1, "FAIL rdm_ahb_regs_lost_tb: no timing for the same-cycle cases");
    end
    $display("an event reaches IRQ_STATUS at edge %0d after its request", take_edge);

    // A second DONE before a clear sets DONE_LOST, a first one does not
    bus_write(IRQ_STATUS, 32'h1FF);
    raise_event(5'b00001);
    settle();
    read_status(value);
    raise_event(5'b00001);
    settle();
    read_status(behind);
    verdict("lost_on_second_done", value[8:0] === DONE && behind[8:0] === (DONE | LOST),
            $sformatf("IRQ_STATUS %h after one DONE and %h after two", value, behind));

    // A DONE in the cycle that a W1C of bit 0 completes: DONE stays, not lost
    set_status(DONE);
    raise_event(5'b00001);
    bus_write_read(take_edge - 2, IRQ_STATUS, 32'h001, behind);
    settle();
    read_status(value);
    verdict("done_during_clear", behind[8:0] === DONE && value[8:0] === DONE,
            $sformatf("IRQ_STATUS %h right behind the clear and %h later, expected DONE alone", behind, value));

    // One cycle earlier the DONE finds bit 0 set and not cleared, so it is lost
    set_status(DONE);
    raise_event(5'b00001);
    bus_write_read(take_edge - 1, IRQ_STATUS, 32'h001, behind);
    settle();
    read_status(value);
    verdict("done_before_clear", behind[8:0] === LOST && value[8:0] === LOST,
            $sformatf("IRQ_STATUS %h right behind the clear and %h later, expected DONE_LOST alone", behind, value));

    // DONE_LOST set in the cycle that its own W1C completes: set wins
    set_status(DONE | LOST);
    raise_event(5'b00001);
    bus_write_read(take_edge - 2, IRQ_STATUS, 32'h100, behind);
    settle();
    verdict("lost_set_wins", behind[8:0] === (DONE | LOST),
            $sformatf("IRQ_STATUS %h right behind the clear of bit 8, expected DONE and DONE_LOST", behind));

    // A read in the set cycle returns bit 8 already, one cycle before irq
    // rises with bit 8 enabled
    set_status(DONE);
    bus_write(IRQ_ENABLE, 32'h100);
    bus_address(1'b0, IRQ_STATUS);
    raise_event(5'b00001);
    for (int n = 1; n < 16; n++) begin
      step();
      reads[n] = hrdata;
      irq_seen[n] = irq;
    end
    bus_idle();
    settle();
    first_read = -1;
    first_irq = -1;
    for (int n = 15; n >= 1; n--) begin
      if (reads[n][8] === 1'b1)
        first_read = n;
      if (irq_seen[n] === 1'b1)
        first_irq = n;
    end
    verdict("read_next_state", first_read == take_edge && first_irq == take_edge + 1,
            $sformatf("bit 8 first read after edge %0d and irq high after edge %0d, expected %0d and %0d",
                      first_read, first_irq, take_edge, take_edge + 1));

    // Enable bit 8 written and read in transfers of their own
    bus_write(IRQ_ENABLE, 32'h100);
    bus_read(IRQ_ENABLE, value);
    bus_write(IRQ_ENABLE, 32'hFFFF_FEFF);
    bus_read(IRQ_ENABLE, behind);
    verdict("enable_write_read", value === 32'h100 && behind === 32'h0FF,
            $sformatf("IRQ_ENABLE reads %h after 100 and %h after FFFFFEFF", value, behind));

    // and through the read bypass, a read right behind the write
    bus_write_read(0, IRQ_ENABLE, 32'hFFFF_FFFF, value);
    bus_write_read(0, IRQ_ENABLE, 32'h0000_0100, behind);
    verdict("enable_bypass", value === 32'h1FF && behind === 32'h100,
            $sformatf("IRQ_ENABLE reads %h right behind FFFFFFFF and %h right behind 100", value, behind));

    // irq with DONE_LOST alone follows enable bit 8 alone
    set_status(LOST);
    bus_write(IRQ_ENABLE, 32'h0FF);
    step(3);
    irq_early = irq;
    bus_write(IRQ_ENABLE, 32'h100);
    step(3);
    verdict("irq_enable_8", irq_early === 1'b0 && irq === 1'b1,
            $sformatf("irq %b with enables 0FF and %b with enable 100", irq_early, irq));

    // A core reset alone leaves both registers and irq
    set_status(DONE | LOST);
    bus_write(IRQ_ENABLE, 32'h100);
    #2.3 core_rst_n = 1'b0;
    step(6);
    core_rst_n = 1'b1;
    step(6);
    irq_early = irq;
    read_status(value);
    bus_read(IRQ_ENABLE, behind);
    verdict("core_reset_keeps", value[8:0] === (DONE | LOST) && behind === 32'h100 && irq_early === 1'b1,
            $sformatf("after a core reset IRQ_STATUS %h, IRQ_ENABLE %h, irq %b", value, behind, irq_early));

    // A fabric reset clears both, and irq falls with them
    #2.3 rst_n = 1'b0;
    #0.5;
    irq_early = irq;
    step(6);
    rst_n = 1'b1;
    step(3);
    read_status(value);
    bus_read(IRQ_ENABLE, behind);
    verdict("fabric_reset_clears", value === 32'h0 && behind === 32'h0 && irq_early === 1'b0 && irq === 1'b0,
            $sformatf("irq %b in a fabric reset, then IRQ_STATUS %h, IRQ_ENABLE %h, irq %b", irq_early, value,
                      behind, irq));

    if (errors == 0 && cases == 10)
      $display("PASS rdm_ahb_regs_lost_tb");
    else
      $display("FAIL rdm_ahb_regs_lost_tb: %0d of %0d cases failed", errors, cases);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL rdm_ahb_regs_lost_tb watchdog: the run did not end within 100 us");
    $finish;
  end

endmodule
