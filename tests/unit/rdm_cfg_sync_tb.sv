// Unit test of the configuration crossing: register file, core ends of both
// handshakes and the control unit's sets, with each reset at each phase
module rdm_cfg_sync_tb;

  logic         fab_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         fab_rst_n_fab;
  logic         core_rst_n_fab;
  logic         core_rst_n_core;
  logic         link_rst_n_core;
  logic         link_rst_n_fab;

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
  logic         status_req;
  logic [4:0]   status_events;
  logic         status_ack;

  logic [8:0]   hold_cell_id;
  logic [3:0]   hold_subframe;
  logic [7:0]   hold_user_en;
  logic [39:0]  hold_nprb;
  logic [15:0]  hold_mod;
  logic [15:0]  hold_rv;
  logic [127:0] hold_rnti;
  logic [87:0]  hold_q_ack;
  logic [15:0]  hold_ack_kind;
  logic [87:0]  hold_q_ri;
  logic [15:0]  hold_ri_kind;
  logic [103:0] hold_k_plus;
  logic [23:0]  hold_c;
  logic [23:0]  hold_c_minus;
  logic [103:0] hold_k_minus;
  logic [47:0]  hold_f;
  logic         check_start;
  logic         check_done;
  logic         check_ok;
  logic         commit_move;

  logic         cfg_valid;
  logic [8:0]   cfg_cell_id;
  logic [3:0]   cfg_subframe;
  logic [7:0]   cfg_en;
  logic [23:0]  cfg_qm;
  logic [39:0]  cfg_nprb;
  logic [15:0]  cfg_rv;
  logic [127:0] cfg_rnti;
  logic [87:0]  cfg_q_ack;
  logic [15:0]  cfg_ack_kind;
  logic [87:0]  cfg_q_ri;
  logic [15:0]  cfg_ri_kind;
  logic [103:0] cfg_k_plus;
  logic [103:0] cfg_k_minus;
  logic [23:0]  cfg_c;
  logic [23:0]  cfg_c_minus;
  logic [47:0]  cfg_f;
  logic [87:0]  cfg_store_base;

  logic         sf_start = 1'b0;
  logic         ev_drop = 1'b0;
  logic         sf_failed = 1'b0;
  logic [4:0]   sf_events;

  int           errors = 0;
  int           moved_early = 0;
  int           moved_in_window = 0;
  int           commit_cycles;
  bit           request_up;
  bit           commit_ended;
  bit           commit_answered;
  int           answered = 0;
  int           discarded = 0;

  always #5 fab_clk = ~fab_clk;
  always #4.3475 core_clk = ~core_clk;

  rdm_reset_sync u_fab_reset (.clk(fab_clk), .rst_n_in(fab_rst_n), .test_mode(1'b0), .rst_n_out(fab_rst_n_fab));
  rdm_reset_sync u_core_in_fab (.clk(fab_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n_fab));
  rdm_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n_core));
  rdm_reset_sync u_link_core (.clk(core_clk), .rst_n_in(fab_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(link_rst_n_core));
  rdm_reset_sync u_link_fab (.clk(fab_clk), .rst_n_in(fab_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(link_rst_n_fab));

  rdm_ahb_regs u_ahb (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n_fab),
    .link_rst_n (link_rst_n_fab),
    .core_rst_n (core_rst_n_fab),
    .scan_en    (1'b0),
    .hsize      (3'd2),
    .hready     (hreadyout),
    .*
  );

  rdm_cfg_sync u_cfg_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n_core),
    .link_rst_n (link_rst_n_core),
    .scan_en   (1'b0),
    .*
  );

  rdm_ctrl u_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .scan_en           (1'b0),
    .sym10_done        (1'b0),
    .input_done        (1'b0),
    .uci_start         (),
    .data_start        (),
    .uci_pass_done     (1'b0),
    .data_pass_done    (1'b0),
    .abandon           (),
    .bank_free         (1'b1),
    .bank_wait_release (1'b0),
    .collect_done      (1'b0),
    .publish           (),
    .*
  );

  // whether the core moved a set since the marker was cleared
  bit move_seen;
  always @(posedge core_clk) if (commit_move) move_seen = 1'b1;

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge fab_clk);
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
    while (!hreadyout) step();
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
    while (!hreadyout) step();
    value = hrdata;
    step();
  endtask

  task automatic wait_commit_end();
    logic [31:0] value;
    int polls = 0;
    do begin
      bus_read(12'h008, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) fail("commit never ended");
  endtask

  // a good set that names itself through the cell id and user 0's RNTI
  task automatic write_set(input int tag, input bit good);
    bus_write(12'h004, 32'(tag));
    bus_write(12'h018, 32'h0000_0001);
    bus_write(12'h100, good ? 32'h0000_0203 : 32'h0000_0003);
    bus_write(12'h104, 32'(tag) ^ 32'h0000_A5A5);
    bus_write(12'h110, 32'h0001_0400);
  endtask

  task automatic core_start();
    @(posedge core_clk);
    sf_start <= 1'b1;
    @(posedge core_clk);
    sf_start <= 1'b0;
    @(posedge core_clk);
    #1;
  endtask

  task automatic expect_active(input string what, input bit valid, input int tag);
    core_start();
    if (cfg_valid !== valid) begin
      $display("FAIL %s: cfg_valid %b", what, cfg_valid);
      errors++;
    end else if (valid && (cfg_cell_id !== 9'(tag) || cfg_rnti[15:0] !== (16'(tag) ^ 16'hA5A5))) begin
      $display("FAIL %s: active set %0d, expected %0d", what, cfg_cell_id, tag);
      errors++;
    end
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bus_read(address, value);
    if (value !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int tag;
    int pending_tag;
    logic [31:0] result_value;

    step(3);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    step(4);

    // accepted, then refused: the pending set keeps the accepted one
    write_set(11, 1'b1);
    bus_write(12'h008, 32'h1);
    wait_commit_end();
    expect_read("RESULT accepted", 12'h00C, 32'd1);
    expect_active("accepted set", 1'b1, 11);
    write_set(12, 1'b0);
    bus_write(12'h008, 32'h1);
    wait_commit_end();
    expect_read("RESULT refused", 12'h00C, 32'd2);
    expect_read("status", 12'h010, 32'h60);
    expect_active("refused set left out", 1'b1, 11);

    // the longest check, eight users of four blocks, ends within 60 fabric cycles
    bus_write(12'h018, 32'h0000_00FF);
    for (int u = 0; u < 8; u++) begin
      bus_write(12'h100 + 12'(u * 32), 32'h0000_0101);
      bus_write(12'h110 + 12'(u * 32), 32'h0024_0028);
      bus_write(12'h114 + 12'(u * 32), 32'h0000_0030);
    end
    bus_write(12'h008, 32'h1);
    commit_cycles = 1;
    while (u_ahb.commit_open) begin
      step();
      commit_cycles++;
    end
    $display("longest commit: %0d fabric cycles", commit_cycles);
    if (commit_cycles > 60) fail("longest commit over 60 fabric cycles");
    expect_read("RESULT of the longest check", 12'h00C, 32'd1);
    expect_active("longest check", 1'b1, 12);

    // fabric reset at every cycle of a commit
    pending_tag = 12;
    tag = 100;
    for (int delay = 0; delay < 40; delay++) begin
      write_set(tag, 1'b1);
      move_seen = 1'b0;
      bus_write(12'h008, 32'h1);
      step(delay);
      #(0.37 * delay);
      request_up = cfg_req;
      commit_ended = !u_ahb.commit_open;
      fab_rst_n = 1'b0;
      step(5);
      fab_rst_n = 1'b1;
      step(3);
      expect_read("RESULT after fabric reset", 12'h00C, 32'd0);
      expect_read("COMMIT after fabric reset", 12'h008, 32'd0);
      if (request_up && move_seen) fail("set moved while the request was up");
      if (commit_ended && !move_seen) fail("ended commit lost");
      if (move_seen) begin
        pending_tag = tag;
        moved_early++;
        if (!commit_ended) moved_in_window++;
      end
      expect_active("pending set after a fabric reset", 1'b1, pending_tag);
      tag++;

      // the next commit goes through normally
      write_set(tag, 1'b1);
      bus_write(12'h008, 32'h1);
      wait_commit_end();
      expect_read("RESULT after a fabric reset", 12'h00C, 32'd1);
      expect_active("commit after a fabric reset", 1'b1, tag);
      pending_tag = tag;
      tag++;
    end
    $display("fabric reset sweep: %0d of 40 found the set moved, %0d of them before COMMIT read 0", moved_early, moved_in_window);
    if (moved_early == 0 || moved_early == 40) fail("fabric reset sweep one-sided");

    // core reset at every cycle of a commit
    for (int delay = 0; delay < 40; delay++) begin
      write_set(tag, 1'b1);
      bus_write(12'h010, 32'hFF);
      bus_write(12'h008, 32'h1);
      step(delay);
      #(0.41 * delay);
      commit_ended = !u_ahb.commit_open || u_ahb.commit_end;
      commit_answered = u_ahb.commit_wait_low;
      core_rst_n = 1'b0;
      step(5);
      core_rst_n = 1'b1;
      wait_commit_end();
      bus_read(12'h00C, value);
      if (commit_ended || commit_answered) begin
        if (value !== 32'd1) fail("RESULT of a commit answered before the core reset");
        answered += !commit_ended;
      end else begin
        if (value !== 32'd3) fail("RESULT of a commit lost to the core reset");
        discarded++;
      end
      expect_active("sets cleared by the core reset", 1'b0, 0);
      result_value = value;
      bus_read(12'h010, value);
      if (value[7] !== (result_value == 32'd3) || value[5] !== (result_value == 32'd1)) fail("COMMIT_OK or COMMIT_DISCARDED");
      tag++;
      write_set(tag, 1'b1);
      bus_write(12'h008, 32'h1);
      wait_commit_end();
      expect_read("RESULT after a core reset", 12'h00C, 32'd1);
      expect_active("commit after a core reset", 1'b1, tag);
      tag++;
    end
    $display("core reset sweep: %0d of 40 discarded, %0d answered but not ended", discarded, answered);
    if (discarded == 0 || discarded == 40 || answered == 0) fail("core reset sweep one-sided");

    // both resets together
    write_set(tag, 1'b1);
    bus_write(12'h008, 32'h1);
    step(8);
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    step(5);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    step(3);
    expect_read("RESULT after both resets", 12'h00C, 32'd0);
    expect_active("no set after both resets", 1'b0, 0);

    // status events cross, with either reset during a transfer
    bus_write(12'h010, 32'hFF);
    @(posedge core_clk);
    ev_drop <= 1'b1;
    sf_failed <= 1'b1;
    @(posedge core_clk);
    ev_drop <= 1'b0;
    sf_failed <= 1'b0;
    step(12);
    expect_read("events crossed", 12'h010, 32'h18);
    for (int delay = 0; delay < 16; delay++) begin
      bus_write(12'h010, 32'hFF);
      @(posedge core_clk);
      ev_drop <= 1'b1;
      @(posedge core_clk);
      ev_drop <= 1'b0;
      step(delay / 2);
      if (delay % 2 == 0) core_rst_n = 1'b0;
      else fab_rst_n = 1'b0;
      step(5);
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      step(4);
      bus_write(12'h010, 32'hFF);
      @(posedge core_clk);
      sf_failed <= 1'b1;
      @(posedge core_clk);
      sf_failed <= 1'b0;
      step(12);
      bus_read(12'h010, value);
      if (value[4:0] !== 5'b10000) begin
        $display("FAIL status after reset at %0d: %b", delay, value[4:0]);
        errors++;
      end
    end

    // a second event at every distance behind the first
    for (int gap = 1; gap < 24; gap++) begin
      bus_write(12'h010, 32'hFF);
      @(posedge core_clk);
      ev_drop <= 1'b1;
      @(posedge core_clk);
      ev_drop <= 1'b0;
      repeat (gap - 1) @(posedge core_clk);
      sf_failed <= 1'b1;
      @(posedge core_clk);
      sf_failed <= 1'b0;
      step(16);
      bus_read(12'h010, value);
      if (value[4:0] !== 5'b11000) begin
        $display("FAIL second event %0d cycles behind: %b", gap, value[4:0]);
        errors++;
      end
    end

    if (errors == 0)
      $display("PASS rdm_cfg_sync_tb");
    else
      $fatal(1, "FAIL rdm_cfg_sync_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL rdm_cfg_sync_tb: watchdog");
  end

endmodule
