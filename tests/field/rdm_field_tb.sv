// One subframe at the air interface's symbol spacing, for power over one field subframe
module rdm_field_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rdm_model_pkg::*;

  // Symbols start 8,214 core cycles apart, 1 ms / 14 at 115 MHz. The window is
  // one subframe of 14 symbol periods from the first beat, of which this
  // block sees twelve.
  localparam longint SYMBOL_PERIOD = 8214;
  localparam longint WINDOW_CYCLES = 14 * SYMBOL_PERIOD;
  localparam longint COLLECT_LIMIT = 2600;
  localparam int READ_LATENCY = 4;
  localparam int COMMIT_POLLS = 400;
  localparam int AHB_TIMEOUT = 5000;

  // Inputs change this long after the edge that launched them, so that no
  // simulator lets that edge sample them
  localparam real INPUT_DELAY = 1.0;

  // Run settings
  real core_period = 8.695;
  localparam real FAB_PERIOD = 10.0;
  string stop_at = "end";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR @%0.3f ns %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("INFO @%0.3f ns %s", $realtime, message);
  endfunction

  // Clocks
  // The core period is split into whole picoseconds, so that every cycle is
  // exactly one period long. The core clock starts 1.301 ns late: at 8.695 ns
  // no core edge, nor an input change a nanosecond after one, then ever meets
  // a fabric edge (multiples of 5 ns), so crossings resolve the same way in
  // every simulator and in RTL and netlist alike.
  localparam real CORE_PHASE = 1.301;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    #(CORE_PHASE);
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  always begin
    #(FAB_PERIOD / 2.0) fab_clk = 1'b1;
    #(FAB_PERIOD / 2.0) fab_clk = 1'b0;
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Port drivers
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        llr_tvalid_drive = 1'b0;
  logic [19:0] llr_tdata_drive = 20'h0;
  logic [6:0]  llr_tuser_drive = 7'h0;
  logic        llr_tlast_drive = 1'b0;
  logic        uci_tready_drive = 1'b0;
  logic        dec_rd_en_drive = 1'b0;
  logic [9:0]  dec_rd_addr_drive = 10'h0;
  logic        dec_release_drive = 1'b0;
  logic        hsel_drive = 1'b0;
  logic [11:0] haddr_drive = 12'h0;
  logic [1:0]  htrans_drive = 2'b00;
  logic        hwrite_drive = 1'b0;
  logic [31:0] hwdata_drive = 32'h0;

  wire         llr_tvalid;
  wire  [19:0] llr_tdata;
  wire  [6:0]  llr_tuser;
  wire         llr_tlast;
  wire         uci_tready;
  wire         dec_rd_en;
  wire  [9:0]  dec_rd_addr;
  wire         dec_release;
  wire         hsel;
  wire  [11:0] haddr;
  wire  [1:0]  htrans;
  wire         hwrite;
  wire  [31:0] hwdata;

  assign #(INPUT_DELAY) llr_tvalid = llr_tvalid_drive;
  assign #(INPUT_DELAY) llr_tdata = llr_tdata_drive;
  assign #(INPUT_DELAY) llr_tuser = llr_tuser_drive;
  assign #(INPUT_DELAY) llr_tlast = llr_tlast_drive;
  assign #(INPUT_DELAY) uci_tready = uci_tready_drive;
  assign #(INPUT_DELAY) dec_rd_en = dec_rd_en_drive;
  assign #(INPUT_DELAY) dec_rd_addr = dec_rd_addr_drive;
  assign #(INPUT_DELAY) dec_release = dec_release_drive;
  assign #(INPUT_DELAY) hsel = hsel_drive;
  assign #(INPUT_DELAY) haddr = haddr_drive;
  assign #(INPUT_DELAY) htrans = htrans_drive;
  assign #(INPUT_DELAY) hwrite = hwrite_drive;
  assign #(INPUT_DELAY) hwdata = hwdata_drive;

  // Device under test
  wire  [7:0]  scan_out;
  wire         llr_tready;
  wire         uci_tvalid;
  wire  [19:0] uci_tdata;
  wire  [4:0]  uci_tuser;
  wire         uci_tlast;
  wire  [59:0] dec_rd_sys;
  wire  [59:0] dec_rd_par1;
  wire  [59:0] dec_rd_par2;
  wire         dec_ready;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;

  assign hready = hreadyout;

  rdm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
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
    .hsize       (3'b010),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq)
  );

  // Subframe and its expected results
  cell_config_t cfg = '0;
  subframe_model model;
  bit [31:0] noise = 32'h1F3D_5B79;

  function automatic int next_llr();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return int'(noise % 32) - 16;
  endfunction

  function automatic void make_subframe();
    user_config_t user;
    cfg.cell_id = 301;
    cfg.subframe = 0;
    cfg.user_en = 8'h01;
    user = make_user(25, 2, 0, 'h3A7C, 3072, 2, 0, 0, 0);
    user.q_ack = 4;
    user.ack_kind = 1;
    cfg.user[0] = user;
    model = new(cfg);
    for (int i = 0; i < model.llr_in[0].size(); i++)
      model.llr_in[0][i] = byte'(next_llr());
    model.run();
  endfunction

  // Outputs are judged once both resets have acted, since a netlist starts from random values
  bit armed = 1'b0;

  // Window of the power figure
  longint window_start = -1;
  longint window_end = -1;

  // LLR source: each symbol's beats back to back from the symbol's start, the data held between symbols
  int beats_per_symbol;
  int beat_index = 0;
  int beats_taken = 0;
  longint last_beat_cycle = -1;

  always @(posedge core_clk) begin : llr_source
    int symbol;
    int beat;
    if (llr_tvalid === 1'b1 && llr_tready === 1'b1) begin
      beats_taken++;
      if (beats_taken == SYMBOLS * beats_per_symbol)
        last_beat_cycle = core_cycle;
    end
    if (window_start >= 0 && beat_index < SYMBOLS * beats_per_symbol &&
        (!llr_tvalid_drive || llr_tready === 1'b1)) begin
      symbol = beat_index / beats_per_symbol;
      beat = beat_index % beats_per_symbol;
      if (core_cycle >= window_start + longint'(symbol) * SYMBOL_PERIOD) begin
        llr_tvalid_drive <= 1'b1;
        llr_tdata_drive <= model.beat_data(0, symbol, beat);
        llr_tuser_drive <= {4'(symbol), 3'd0};
        llr_tlast_drive <= beat == beats_per_symbol - 1;
        beat_index++;
      end else begin
        llr_tvalid_drive <= 1'b0;
      end
    end else if (llr_tvalid_drive && llr_tready === 1'b1) begin
      llr_tvalid_drive <= 1'b0;
    end
  end

  // ACK/RI sink, always ready
  int uci_index = 0;

  always @(posedge core_clk) begin : uci_sink
    bit [25:0] beat;
    if (armed && uci_tvalid === 1'b1 && uci_tready === 1'b1) begin
      beat = {uci_tlast, uci_tuser, uci_tdata};
      if (uci_index >= model.uci_beats.size())
        fail($sformatf("unexpected ACK/RI beat %h", beat));
      else if (beat !== model.uci_beats[uci_index])
        fail($sformatf("ACK/RI beat %0d: expected %h got %h", uci_index, model.uci_beats[uci_index], beat));
      uci_index++;
    end
  end

  // Decoder side: every word read in order once dec_ready rises, released with the last
  typedef struct {
    bit valid;
    int address;
  } read_slot_t;

  read_slot_t read_pipe[READ_LATENCY];
  longint ready_cycle = -1;
  longint release_cycle = -1;
  int read_address = 0;
  int reads_checked = 0;
  int words_wrong = 0;

  always @(posedge core_clk) begin : decoder
    bit [59:0] got[3];
    read_slot_t due;
    got[0] = dec_rd_sys;
    got[1] = dec_rd_par1;
    got[2] = dec_rd_par2;

    // Data of the read taken READ_LATENCY edges ago
    due = read_pipe[READ_LATENCY - 1];
    for (int i = READ_LATENCY - 1; i > 0; i--)
      read_pipe[i] = read_pipe[i - 1];
    read_pipe[0].valid = armed && dec_rd_en === 1'b1 && dec_ready === 1'b1;
    read_pipe[0].address = int'(dec_rd_addr);
    if (due.valid) begin
      reads_checked++;
      for (int s = 0; s < 3; s++)
        if (got[s] !== model.word(s, due.address)) begin
          words_wrong++;
          if (words_wrong <= 8)
            fail($sformatf("stream %0d word %0d: expected %015h got %015h", s, due.address,
                           model.word(s, due.address), got[s]));
        end
    end

    // Bank ownership
    if (armed && dec_release === 1'b1 && dec_ready === 1'b1)
      release_cycle = core_cycle;
    if (armed && ready_cycle < 0 && dec_ready === 1'b1) begin
      ready_cycle = core_cycle;
      if (last_beat_cycle < 0)
        fail("dec_ready rose before the last beat");
    end
    if (release_cycle >= 0 && release_cycle < core_cycle && dec_ready !== 1'b0)
      fail("dec_ready stayed high after dec_release");

    // Reads, one a cycle
    if (ready_cycle >= 0 && read_address < STREAM_WORDS) begin
      dec_rd_en_drive <= 1'b1;
      dec_rd_addr_drive <= 10'(read_address);
      dec_release_drive <= read_address == STREAM_WORDS - 1;
      read_address++;
    end else begin
      dec_rd_en_drive <= 1'b0;
      dec_release_drive <= 1'b0;
    end
  end

  // AHB-Lite master, one transfer at a time
  // Between transfers the address and data hold their last values, as on a
  // quiet fabric. The workload test drives new random values there every
  // cycle, which costs power in registers that follow hwdata.
  task automatic ahb_transfer(bit write, int address, bit [31:0] data, output bit [31:0] read_data);
    int waits = 0;
    @(posedge fab_clk);
    hsel_drive = 1'b1;
    htrans_drive = 2'b10;
    haddr_drive = 12'(address);
    hwrite_drive = write;
    do
      @(posedge fab_clk);
    while (hready !== 1'b1);
    hsel_drive = 1'b0;
    htrans_drive = 2'b00;
    hwrite_drive = 1'b0;
    if (write)
      hwdata_drive = data;
    do begin
      @(posedge fab_clk);
      if (++waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to %03h never completed", address));
        break;
      end
    end while (hreadyout !== 1'b1);
    if (hresp !== 1'b0)
      fail($sformatf("AHB transfer to %03h answered ERROR", address));
    read_data = hrdata;
  endtask

  task automatic ahb_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(int address, output bit [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  // Writes the set, commits it and clears the commit's status bit
  task automatic commit(bit write_users);
    bit [31:0] value;
    int polls = 0;
    ahb_write(REG_CELL, register_value(cfg, REG_CELL));
    if (write_users) begin
      ahb_write(REG_USER_EN, register_value(cfg, REG_USER_EN));
      for (int offset = 0; offset < 'h18; offset += 4)
        ahb_write(REG_USER_BASE + offset, register_value(cfg, REG_USER_BASE + offset));
    end
    ahb_write(REG_COMMIT, 32'h1);
    do begin
      ahb_read(REG_COMMIT, value);
      polls++;
    end while (value[0] === 1'b1 && polls < COMMIT_POLLS);
    if (value[0] !== 1'b0)
      fail($sformatf("commit still in flight after %0d reads", polls));
    ahb_read(REG_RESULT, value);
    if (value[1:0] !== 2'(RESULT_ACCEPTED))
      fail($sformatf("commit result %0d, expected %0d", value[1:0], RESULT_ACCEPTED));
    ahb_write(REG_IRQ_STATUS, 32'h1 << ST_COMMIT_OK);
  endtask

  // Both resets pulsed twice, so that every synchronizer sees an edge from a
  // random start. Each change lies at least 0.7 ns from every clock edge.
  task automatic reset_block();
    #(120.7);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(100.0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(120.5);
    fab_rst_n = 1'b1;
    #(13.0);
    core_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    armed = 1'b1;
  endtask

  task automatic wait_core_until(longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  // Run
  initial begin
    bit [31:0] value;
    void'($value$plusargs("stop=%s", stop_at));
    void'($value$plusargs("noise=%h", noise));
`ifdef FIELD_SAIF
    begin
      string saif;
      if ($value$plusargs("saif=%s", saif)) begin
        $dumpfile(saif);
        $dumpvars(0, dut);
      end
    end
`endif
    make_subframe();
    beats_per_symbol = beats_per_block(cfg.user[0]);
    reset_block();

    // Identity and configuration
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    ahb_write(REG_IRQ_ENABLE, 32'h1 << ST_DONE);
    commit(1'b1);
    @(posedge core_clk);
    uci_tready_drive = 1'b1;

    // The window opens at the edge that launches the first beat
    @(posedge core_clk);
    window_start = core_cycle;
    window_end = window_start + WINDOW_CYCLES;
    $display("FIELD WINDOW start %0.3f ns, %0d core cycles of %0.3f ns", $realtime, WINDOW_CYCLES, core_period);
    if (stop_at == "start") begin
      $display("FIELD STOP at the window start");
      $finish;
    end

    // The next subframe's set is committed once this one has begun, as software does
    while (beats_taken == 0)
      @(posedge fab_clk);
    cfg.subframe = 1;
    commit(1'b0);

    // Collection, decoder read and the DONE interrupt
    while (last_beat_cycle < 0 || ready_cycle < 0) begin
      @(posedge core_clk);
      if (last_beat_cycle >= 0 && core_cycle > last_beat_cycle + COLLECT_LIMIT + 200) begin
        fail($sformatf("subframe not collected %0d cycles after its last beat", core_cycle - last_beat_cycle));
        break;
      end
      if (core_cycle >= window_end) begin
        fail($sformatf("%0d of %0d beats taken when the window closed", beats_taken, SYMBOLS * beats_per_symbol));
        break;
      end
    end
    if (ready_cycle >= 0) begin
      note($sformatf("subframe collected %0d cycles after its last beat", ready_cycle - last_beat_cycle));
      if (ready_cycle - last_beat_cycle > COLLECT_LIMIT)
        fail($sformatf("collection took %0d cycles, over %0d", ready_cycle - last_beat_cycle, COLLECT_LIMIT));
    end
    for (int i = 0; i < 100 && irq !== 1'b1; i++)
      @(posedge fab_clk);
    if (irq !== 1'b1)
      fail("irq low after the subframe was collected");
    ahb_read(REG_IRQ_STATUS, value);
    if (value[ST_DONE] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h without DONE", value));
    ahb_write(REG_IRQ_STATUS, 32'h1 << ST_DONE);
    repeat (3) @(posedge fab_clk);
    if (irq !== 1'b0)
      fail("irq high after DONE was cleared");

    // Idle to the end of the window
    wait_core_until(window_end);
    if (reads_checked != STREAM_WORDS)
      fail($sformatf("%0d of %0d decoder words read", reads_checked, STREAM_WORDS));
    if (release_cycle < 0)
      fail("the banks were never released");
    if (uci_index != model.uci_beats.size())
      fail($sformatf("%0d of %0d ACK/RI beats received", uci_index, model.uci_beats.size()));
    note($sformatf("beats %0d taken, ACK/RI beats %0d, decoder words %0d read with %0d wrong, last beat at cycle %0d of the window",
                   beats_taken, uci_index, reads_checked, words_wrong, last_beat_cycle - window_start));
    $display("FIELD WINDOW end %0.3f ns", $realtime);
    if (errors == 0) begin
      $display("FIELD PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FIELD FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not end within 2 ms");
    $display("FIELD FAIL");
    $finish;
  end

endmodule
