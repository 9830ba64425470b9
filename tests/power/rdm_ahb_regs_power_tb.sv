// Power copy's rdm_ahb_regs beside the ID copy's, on the released register bench
`timescale 1ns / 1ps
module rdm_ahb_regs_power_tb;

  rdm_ahb_regs_tb u_released ();

  rdm_ahb_regs_id u_id (
    .clk           (u_released.dut.clk),
    .rst_n         (u_released.dut.rst_n),
    .link_rst_n    (u_released.dut.link_rst_n),
    .core_rst_n    (u_released.dut.core_rst_n),
    .scan_en       (u_released.dut.scan_en),
    .hsel          (u_released.dut.hsel),
    .haddr         (u_released.dut.haddr),
    .htrans        (u_released.dut.htrans),
    .hwrite        (u_released.dut.hwrite),
    .hsize         (u_released.dut.hsize),
    .hwdata        (u_released.dut.hwdata),
    .hready        (u_released.dut.hready),
    .cfg_ack       (u_released.dut.cfg_ack),
    .cfg_accept    (u_released.dut.cfg_accept),
    .status_req    (u_released.dut.status_req),
    .status_events (u_released.dut.status_events)
  );

`define CONFIG_REGISTERS(unit) {unit.reg_cell_id, unit.reg_subframe, unit.reg_user_en, unit.irq_enable, \
  unit.reg_nprb, unit.reg_mod, unit.reg_rv, unit.reg_rnti, unit.reg_q_ack, unit.reg_ack_kind, unit.reg_q_ri, \
  unit.reg_ri_kind, unit.reg_k_plus, unit.reg_c, unit.reg_c_minus, unit.reg_k_minus, unit.reg_f}
`define OUTPUTS(unit) {unit.hreadyout, unit.hresp, unit.irq, unit.cfg_req, unit.status_ack}

  // Checks
  // The configuration registers and hrdata differ from the ID copy's in no
  // cycle of functional operation. Each check counts the cycles in which the
  // power copy's change took effect: a D pin kept low outside a write, or
  // hrdata held at zero instead of loading zero.
  typedef enum int {
    CONFIG_REGISTERS,
    HRDATA,
    OUTPUTS,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"config_registers", "hrdata", "outputs"};
  int    checked [CHECK_COUNT] = '{default: 0};
  int    exercised [CHECK_COUNT] = '{default: 0};
  int    failed = 0;

  task automatic check(input check_t which, input logic differs, input logic changed, input string detail);
    checked[which]++;
    exercised[which] += int'(changed);
    if (differs) begin
      $display("FAIL rdm_ahb_regs_power_tb %s: %0t: %s", check_name[which], $time, detail);
      failed++;
    end
  endtask

  // Injected violations
  logic injected = 1'b0;

  task automatic inject();
`ifdef BREAK_CONFIG_REGISTERS
    if (!injected && u_released.rst_n && u_released.dut.write_fire) begin
      force u_released.dut.irq_enable = ~u_id.irq_enable;
      injected = 1'b1;
    end
`elsif BREAK_HRDATA
    if (!injected && u_released.rst_n && u_released.dut.hrdata == 32'd0) begin
      force u_released.dut.hrdata = 32'd1;
      injected = 1'b1;
    end
`elsif BREAK_OUTPUTS
    if (!injected && u_released.rst_n) begin
      force u_released.dut.status_ack = ~u_id.status_ack;
      injected = 1'b1;
    end
`endif
  endtask

  // Sampled 2 ns after each rising edge of the fabric clock
  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  always @(posedge u_released.clk) begin
    #1;
    inject();
    #1;
    if (u_released.rst_n) begin
      check(CONFIG_REGISTERS, `CONFIG_REGISTERS(u_released.dut) != `CONFIG_REGISTERS(u_id),
            u_released.dut.write_data != u_released.dut.hwdata[22:0], "configuration differs from the ID copy's");
      check(HRDATA, u_released.dut.hrdata != u_id.hrdata,
            u_released.dut.hreadyout && !u_released.dut.read_transfer && u_released.dut.hrdata == 32'd0,
            $sformatf("hrdata %h, ID copy %h", u_released.dut.hrdata, u_id.hrdata));
      check(OUTPUTS, `OUTPUTS(u_released.dut) != `OUTPUTS(u_id), 1'b0, "outputs differ from the ID copy's");
    end
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_ahb_regs_power_tb: %0d failures", failed);
    end
  end

  final begin
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("rdm_ahb_regs_power_tb %-16s checked in %0d samples, the change in effect in %0d", check_name[c],
               checked[c], exercised[c]);
      if (c != OUTPUTS && exercised[c] == 0) begin
        $display("FAIL rdm_ahb_regs_power_tb %s: the change never took effect", check_name[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS rdm_ahb_regs_power_tb");
    end
  end

endmodule
