// Self-checking top-level testbench of rdm
module rdm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rdm_model_pkg::*;

  localparam int UCI_NONE = 0;
  localparam int UCI_FULL = 1;
  localparam int UCI_ABORTABLE = 2;

  localparam int LLR_UNIFORM = 0;
  localparam int LLR_SMALL = 1;
  localparam int LLR_STRONG = 2;

  localparam int SETTLE_FAB = 40;

  // Random numbers that repeat in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [31:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One subframe as sent and as expected
  class sf_record;
    int id;
    subframe_model model;
    subframe_model alternative;
    bit [1:0] allowed;
    int outcome;
    bit uci_abortable;
    bit uci_aborted;
    int collect_limit;
    int beats_total;
    int beats_taken;
    int symbol10_beats;
    longint symbol10_cycle;
    longint last_cycle;
    longint ready_cycle;
    int mismatches[2];
    int reads;
    int uci_received;
    longint uci_last_cycle;

    function new(int id);
      this.id = id;
      allowed = 2'b01;
      outcome = -1;
      collect_limit = 8200;
      symbol10_cycle = -1;
      last_cycle = -1;
      ready_cycle = -1;
      uci_last_cycle = -1;
    endfunction
  endclass

  typedef struct {
    bit [19:0] data;
    bit [2:0]  user;
    bit [3:0]  symbol;
    bit        last;
    int        gap;
    int        subframe;
    bit        rate_check;
  } llr_beat_t;

  typedef llr_beat_t beat_list_t[$];

  typedef struct {
    bit [25:0] beat;
    int        subframe;
    int        vector;
    int        index;
  } uci_expect_t;

  typedef struct {
    bit        write;
    bit        select;
    bit [2:0]  size;
    int        address;
    bit [31:0] data;
    int        id;
  } ahb_request_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.695;
  real fab_period = 10.0;
  int errors = 0;
  longint max_collect_cycles = -1;

  random_source rng_test = new(64'd1);
  random_source rng_source = new(64'd2);
  random_source rng_sink = new(64'd3);
  random_source rng_loader = new(64'd4);
  random_source rng_bus = new(64'd5);

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR @%0.3f ns [%s] %s", $realtime, test_name, message);
    else if (errors == 61)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("INFO @%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime fab_edge_time = 0.0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(negedge core_clk)
    core_edge_time = $realtime;

  always @(posedge fab_clk)
    fab_edge_time = $realtime;

  always @(negedge fab_clk)
    fab_edge_time = $realtime;

  // Device under test
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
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
  logic        uci_tready = 1'b0;
  logic        dec_rd_en;
  logic        dec_rd_en_drive = 1'b0;
  logic [9:0]  dec_rd_addr;
  logic [9:0]  dec_rd_addr_drive = 10'h0;
  wire  [59:0] dec_rd_sys;
  wire  [59:0] dec_rd_par1;
  wire  [59:0] dec_rd_par2;
  wire         dec_ready;
  logic        dec_release;
  logic        dec_release_drive = 1'b0;

  // The loader's inputs change a little after the edge that wrote them, so that no simulator
  // lets that edge sample them too.
  assign #0.1 dec_rd_en = dec_rd_en_drive;
  assign #0.1 dec_rd_addr = dec_rd_addr_drive;
  assign #0.1 dec_release = dec_release_drive;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'h0;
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
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq)
  );

  // Reset bookkeeping: nothing is judged before a reset has acted
  bit reset_armed = 1'b0;
  bit core_checks_on = 1'b0;
  bit fab_checks_on = 1'b0;
  int core_release_edges = 0;
  int fab_release_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && reset_armed)
      core_checks_on <= 1'b1;
    core_release_edges <= (core_rst_n === 1'b1) ? core_release_edges + 1 : 0;
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1 && reset_armed)
      fab_checks_on <= 1'b1;
    fab_release_edges <= (fab_rst_n === 1'b1) ? fab_release_edges + 1 : 0;
  end

  // A stuck wait ends the run through the finishing process
  bit abort_request = 1'b0;

  // Control outputs are never unknown once reset has acted
  always @(posedge core_clk) begin
    if (core_checks_on && $isunknown({llr_tready, uci_tvalid, uci_tlast, uci_tuser, dec_ready, scan_out}))
      fail($sformatf("unknown core control output: llr_tready %b uci_tvalid %b uci_tlast %b uci_tuser %b dec_ready %b scan_out %b",
                     llr_tready, uci_tvalid, uci_tlast, uci_tuser, dec_ready, scan_out));
  end

  always @(posedge fab_clk) begin
    if (fab_checks_on && $isunknown({hreadyout, hresp, irq}))
      fail($sformatf("unknown fabric control output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
  end

  // Ports held while a domain is in reset or synchronizing its release. Test mode has no
  // synchronization, so there the reset alone holds them.
  always @(posedge core_clk) begin
    if (core_checks_on && (core_rst_n !== 1'b1 || (core_release_edges < 2 && test_mode !== 1'b1))) begin
      if (llr_tready !== 1'b0)
        fail("llr_tready high during a core reset or its synchronization");
      if (uci_tvalid !== 1'b0)
        fail("uci_tvalid high during a core reset or its synchronization");
    end
    if (core_checks_on && (core_rst_n !== 1'b1 || core_release_edges < 512) && dec_ready !== 1'b0)
      fail($sformatf("dec_ready high %0d cycles after a core reset, before the bank clear", core_release_edges));
  end

  always @(posedge fab_clk) begin
    if (fab_checks_on && fab_rst_n !== 1'b1) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low during a fabric reset");
      if (hrdata !== 32'h0)
        fail($sformatf("hrdata %h during a fabric reset", hrdata));
      if (irq !== 1'b0)
        fail("irq high during a fabric reset");
    end
    if (fab_checks_on && hresp !== 1'b0)
      fail("hresp is not OKAY");
  end

  // Subframes
  sf_record subframes[int];
  int next_subframe = 0;
  sf_record collect_queue[$];
  sf_record decoder_subframe = null;

  // Active and pending sets as the bench knows them
  cell_config_t bench_pending = '0;
  bit bench_pending_valid = 1'b0;

  // LLR source
  llr_beat_t llr_queue[$];
  llr_beat_t llr_current;
  bit llr_loaded = 1'b0;
  int llr_wait = 0;
  int llr_beats_sent = 0;
  int llr_beats_taken = 0;
  int llr_stall = 0;
  int llr_max_stall = 0;
  realtime last_beat_time = 0.0;
  bit stray_decoder = 1'b0;

  // With symbol_period set, each symbol of a subframe starts that many cycles after the one
  // before, as the demodulator delivers them over the air interface's symbol period
  int symbol_period = 0;
  longint symbol_start_cycle = 0;
  int shown_symbol = -1;
  int shown_subframe = -1;

  function automatic void beat_taken(llr_beat_t beat);
    sf_record sf;
    last_beat_time = $realtime;
    if (!subframes.exists(beat.subframe))
      return;
    sf = subframes[beat.subframe];
    sf.beats_taken++;
    if (sf.beats_taken == sf.symbol10_beats)
      sf.symbol10_cycle = core_cycle;
    if (sf.beats_taken == sf.beats_total) begin
      sf.last_cycle = core_cycle;
      stray_decoder = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin : llr_source
    bit showing;
    showing = llr_tvalid;

    // At least one beat every two cycles where no row read can hold the input off
    if (showing && llr_tready !== 1'b1 && llr_current.rate_check && core_rst_n === 1'b1) begin
      llr_stall++;
      if (llr_stall > llr_max_stall)
        llr_max_stall = llr_stall;
      if (llr_stall == 2)
        fail($sformatf("llr_tready low at two edges in a row while a beat waits (subframe %0d symbol %0d)",
                       llr_current.subframe, llr_current.symbol));
    end else begin
      llr_stall = 0;
    end

    if (showing && llr_tready === 1'b1) begin
      llr_beats_taken++;
      beat_taken(llr_current);
      showing = 1'b0;
      llr_loaded = 1'b0;
    end

    if (!llr_loaded && llr_queue.size() != 0) begin
      llr_current = llr_queue.pop_front();
      llr_loaded = 1'b1;
      llr_wait = llr_current.gap;
      if (symbol_period > 0 && llr_current.subframe == shown_subframe && llr_current.symbol != shown_symbol &&
          symbol_start_cycle + symbol_period - core_cycle > llr_wait)
        llr_wait = int'(symbol_start_cycle + symbol_period - core_cycle);
    end
    if (llr_loaded && !showing) begin
      if (llr_wait == 0) begin
        showing = 1'b1;
        llr_beats_sent++;
        if (llr_current.subframe != shown_subframe || llr_current.symbol != shown_symbol) begin
          symbol_start_cycle = core_cycle;
          shown_symbol = llr_current.symbol;
          shown_subframe = llr_current.subframe;
        end
      end else begin
        llr_wait--;
      end
    end

    llr_tvalid <= showing;
    if (showing) begin
      llr_tdata <= llr_current.data;
      llr_tuser <= {llr_current.symbol, llr_current.user};
      llr_tlast <= llr_current.last;
    end else begin
      llr_tdata <= rng_source.next();
      llr_tuser <= rng_source.next();
      llr_tlast <= rng_source.next();
    end
  end

  // ACK/RI sink
  uci_expect_t uci_expected[$];
  int uci_ready_percent = 100;
  bit uci_hold = 1'b0;
  int uci_received = 0;
  int uci_pushed = 0;
  int uci_discarded = 0;
  int uci_aborts = 0;
  bit uci_open = 1'b0;
  bit [3:0] uci_open_tag = 4'h0;

  function automatic string uci_describe(uci_expect_t entry);
    string kind = entry.beat[23] ? "RI" : "ACK";
    return $sformatf("subframe %0d %s of user %0d, vector %0d beat %0d", entry.subframe, kind, entry.beat[22:20],
                     entry.vector, entry.index);
  endfunction

  function automatic void uci_drop_subframe(int id);
    while (uci_expected.size() != 0 && uci_expected[0].subframe == id) begin
      void'(uci_expected.pop_front());
      uci_discarded++;
    end
  endfunction

  function automatic void uci_receive(bit [25:0] beat);
    uci_expect_t head;
    uci_received++;

    if (uci_open && beat[23:20] != uci_open_tag)
      fail($sformatf("uci_tuser changed inside a vector: %h after %h", beat[23:20], uci_open_tag));

    // Abort beat of an abandoned subframe
    if (beat[24]) begin
      uci_aborts++;
      if (!uci_open)
        fail("abort beat outside an open vector");
      if (!beat[25])
        fail("abort beat without uci_tlast");
      if (beat[19:0] != 20'h0)
        fail($sformatf("abort beat with data %h", beat[19:0]));
      if (uci_expected.size() == 0 || !subframes[uci_expected[0].subframe].uci_abortable) begin
        fail($sformatf("unexpected abort beat, tuser %h", beat[24:20]));
      end else begin
        head = uci_expected[0];
        if (head.index == 0)
          fail("abort beat at a vector boundary");
        if (beat[23:20] != head.beat[23:20])
          fail($sformatf("abort beat tuser %h, the open vector has %h", beat[23:20], head.beat[23:20]));
        subframes[head.subframe].uci_aborted = 1'b1;
        uci_drop_subframe(head.subframe);
      end
      uci_open = 1'b0;
      return;
    end

    // An abandoned subframe may also stop between two vectors, when the beat opens the next subframe
    if (!uci_open && uci_expected.size() != 0 && uci_expected[0].beat != beat &&
        subframes[uci_expected[0].subframe].uci_abortable && uci_expected[0].index == 0) begin
      int next = 0;
      while (next < uci_expected.size() && uci_expected[next].subframe == uci_expected[0].subframe)
        next++;
      if (next < uci_expected.size() && uci_expected[next].beat == beat) begin
        subframes[uci_expected[0].subframe].uci_aborted = 1'b1;
        uci_drop_subframe(uci_expected[0].subframe);
      end
    end

    if (uci_expected.size() == 0) begin
      fail($sformatf("unexpected ACK/RI beat %h", beat));
    end else begin
      head = uci_expected.pop_front();
      subframes[head.subframe].uci_received++;
      subframes[head.subframe].uci_last_cycle = core_cycle;
      if (head.beat != beat)
        fail($sformatf("ACK/RI mismatch in %s: expected tlast %b tuser %h data %h, got tlast %b tuser %h data %h",
                       uci_describe(head), head.beat[25], head.beat[24:20], head.beat[19:0],
                       beat[25], beat[24:20], beat[19:0]));
      if (subframes[head.subframe].symbol10_cycle < 0)
        fail($sformatf("ACK/RI beat of subframe %0d before its symbol 10 was complete", head.subframe));
    end
    uci_open = !beat[25];
    uci_open_tag = beat[23:20];
  endfunction

  always @(posedge core_clk) begin : uci_sink
    if (core_checks_on && core_rst_n === 1'b1 && uci_tvalid === 1'b1 && uci_tready === 1'b1)
      uci_receive({uci_tlast, uci_tuser, uci_tdata});
    uci_tready <= !uci_hold && rng_sink.chance(uci_ready_percent);
  end

  // Transfer counts: beats taken never exceed beats sent, ACK/RI beats received never exceed those
  // expected, and every decoder read returns its data four edges after it is taken
  llr_count: assert property (@(posedge core_clk) llr_beats_taken <= llr_beats_sent)
    else fail($sformatf("LLR beats taken %0d, sent %0d", llr_beats_taken, llr_beats_sent));

  uci_count: assert property (@(posedge core_clk) uci_received <= uci_pushed + uci_aborts)
    else fail($sformatf("ACK/RI beats received %0d, expected %0d", uci_received, uci_pushed));

  decoder_count: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !core_checks_on)
                                  reads_issued >= reads_checked + reads_lost &&
                                  reads_issued <= reads_checked + reads_lost + 4)
    else fail($sformatf("decoder reads issued %0d, returned %0d", reads_issued, reads_checked + reads_lost));

  uci_stable: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !core_checks_on)
                               uci_tvalid && !uci_tready |=> uci_tvalid && $stable(uci_tdata) &&
                                                             $stable(uci_tuser) && $stable(uci_tlast))
    else fail("uci_tvalid fell or the beat changed before uci_tready took it");

  llr_stable: assert property (@(posedge core_clk) disable iff (!core_checks_on)
                               llr_tvalid && !llr_tready |=> llr_tvalid && $stable(llr_tdata) &&
                                                             $stable(llr_tuser) && $stable(llr_tlast))
    else fail("LLR source broke the stream rules");

  // Decoder port monitor
  typedef struct {
    bit valid;
    int address;
    int subframe;
  } read_slot_t;

  read_slot_t read_pipe[8];
  bit [59:0] dec_last[3];
  bit dec_hold_armed = 1'b0;
  bit dec_ready_prev = 1'b0;
  bit dec_release_prev = 1'b0;
  longint dec_release_edge = -100000;
  int reads_issued = 0;
  int reads_checked = 0;
  int reads_lost = 0;
  int word_reports = 0;
  bit loader_request = 1'b0;

  function automatic void report_word(sf_record sf, int stream, int address, bit [59:0] got, bit [59:0] expected);
    string names[3] = '{"sys", "par1", "par2"};
    string text;
    word_reports++;
    if (word_reports > 12) begin
      errors++;
      return;
    end
    text = $sformatf("bank mismatch: subframe %0d stream %s word %0d: expected %015h got %015h", sf.id,
                     names[stream], address, expected, got);
    for (int s = 0; s < WORD_LLRS; s++) begin
      if (got[5*s +: 5] !== expected[5*s +: 5])
        text = {text, $sformatf("\n    LLR %0d: expected %0d got %0d, %s", s, llr_value(expected[5*s +: 5]),
                                llr_value(got[5*s +: 5]), sf.model.describe(address, s))};
    end
    fail(text);
  endfunction

  function automatic void check_read(int id, int address, bit [59:0] got[3]);
    sf_record sf;
    bit [59:0] expected;
    if (!subframes.exists(id)) begin
      fail($sformatf("decoder read of word %0d returned data with no collected subframe", address));
      return;
    end
    sf = subframes[id];
    sf.reads++;
    for (int s = 0; s < 3; s++) begin
      expected = sf.model.word(s, address);
      if (got[s] !== expected) begin
        sf.mismatches[0]++;
        if (sf.alternative == null)
          report_word(sf, s, address, got[s], expected);
      end
      if (sf.alternative != null && got[s] !== sf.alternative.word(s, address))
        sf.mismatches[1]++;
    end
  endfunction

  function automatic void ready_rise(longint tick);
    sf_record sf;
    longint cycles;
    if (decoder_subframe != null)
      fail("dec_ready rose while the decoder holds the banks");
    if (tick - 1 - dec_release_edge < 512)
      fail($sformatf("dec_ready rose %0d cycles after a release, before the bank clear", tick - 1 - dec_release_edge));
    if (collect_queue.size() == 0) begin
      fail("dec_ready rose with no subframe expected");
      return;
    end
    sf = collect_queue.pop_front();
    if (sf.beats_taken != sf.beats_total)
      fail($sformatf("dec_ready rose for subframe %0d before its last beat", sf.id));
    sf.ready_cycle = tick - 1;
    cycles = tick - 1 - sf.last_cycle;
    note($sformatf("subframe %0d collected, %0d cycles after its last beat", sf.id, cycles));
    if (cycles > max_collect_cycles)
      max_collect_cycles = cycles;
    if (cycles > sf.collect_limit)
      fail($sformatf("subframe %0d collected %0d cycles after its last beat, over %0d", sf.id, cycles,
                     sf.collect_limit));
    decoder_subframe = sf;
    loader_request = 1'b1;
  endfunction

  always @(posedge core_clk) begin : decoder_monitor
    read_slot_t slot;
    bit [59:0] now[3];
    longint tick;
    tick = core_cycle;
    now[0] = dec_rd_sys;
    now[1] = dec_rd_par1;
    now[2] = dec_rd_par2;

    if (core_rst_n !== 1'b1 || !core_checks_on) begin
      for (int i = 0; i < 8; i++) begin
        if (read_pipe[i].valid)
          reads_lost++;
        read_pipe[i].valid = 1'b0;
      end
      dec_hold_armed = 1'b0;
      dec_ready_prev = 1'b0;
      dec_release_prev = 1'b0;
    end else begin
      // Data of the read taken four edges ago, or the held word
      slot = read_pipe[(tick + 4) % 8];
      if (slot.valid) begin
        check_read(slot.subframe, slot.address, now);
        reads_checked++;
        read_pipe[(tick + 4) % 8].valid = 1'b0;
      end else if (dec_hold_armed && (now[0] !== dec_last[0] || now[1] !== dec_last[1] || now[2] !== dec_last[2])) begin
        fail("decoder read data changed without a read");
      end
      dec_last = now;
      dec_hold_armed = core_release_edges > 8;

      // Ownership of the banks
      if (dec_ready === 1'b1 && !dec_ready_prev)
        ready_rise(tick);
      if (dec_ready_prev && dec_release_prev) begin
        if (dec_ready !== 1'b0)
          fail("dec_ready stayed high after dec_release");
        dec_release_edge = tick - 1;
        decoder_subframe = null;
      end else if (dec_ready_prev && dec_ready !== 1'b1) begin
        fail("dec_ready fell without dec_release");
        decoder_subframe = null;
      end

      // Read taken at this edge
      read_pipe[tick % 8].valid = dec_rd_en && dec_ready === 1'b1;
      read_pipe[tick % 8].address = dec_rd_addr;
      read_pipe[tick % 8].subframe = (decoder_subframe != null) ? decoder_subframe.id : -1;
      if (read_pipe[tick % 8].valid)
        reads_issued++;
      dec_ready_prev = dec_ready === 1'b1;
      dec_release_prev = dec_release;
    end
  end

  // Decoder loader
  int loader_words = 1024;
  int loader_order = 0;
  int loader_gap_percent = 0;
  int loader_release = 2;
  int loader_release_delay = 0;
  int loader_poke = 0;
  bit loader_busy = 1'b0;
  bit decoder_manual = 1'b0;

  task automatic decoder_read(int words, int order, int gap_percent, bit release_with_last);
    int addresses[$];
    for (int a = 0; a < words; a++)
      addresses.push_back(order == 2 ? words - 1 - a : a);
    if (order == 1) begin
      for (int i = words - 1; i > 0; i--) begin
        int j = rng_loader.range(0, i);
        int swap = addresses[i];
        addresses[i] = addresses[j];
        addresses[j] = swap;
      end
    end
    foreach (addresses[i]) begin
      while (rng_loader.chance(gap_percent)) begin
        dec_rd_en_drive <= 1'b0;
        dec_rd_addr_drive <= rng_loader.next();
        @(posedge core_clk);
      end
      dec_rd_en_drive <= 1'b1;
      dec_rd_addr_drive <= addresses[i];
      dec_release_drive <= release_with_last && i == addresses.size() - 1;
      @(posedge core_clk);
    end
    dec_rd_en_drive <= 1'b0;
    dec_release_drive <= 1'b0;
  endtask

  task automatic decoder_release();
    dec_release_drive <= 1'b1;
    @(posedge core_clk);
    dec_release_drive <= 1'b0;
  endtask

  function automatic int loader_word_count();
    if (loader_words > 0 || decoder_subframe == null)
      return (loader_words > 0) ? loader_words : STREAM_WORDS;
    if (decoder_subframe.model.used_words + 2 > STREAM_WORDS)
      return STREAM_WORDS;
    return decoder_subframe.model.used_words + 2;
  endfunction

  initial begin : decoder_loader
    forever begin
      @(posedge core_clk);
      if (loader_request && !loader_busy) begin
        loader_request = 1'b0;
        loader_busy = 1'b1;
        repeat (loader_release_delay / 2) @(posedge core_clk);
        decoder_read(loader_word_count(), loader_order, loader_gap_percent, loader_release == 2);
        if (loader_release == 1) begin
          repeat (loader_release_delay / 2) @(posedge core_clk);
          decoder_release();
        end
        loader_busy = 1'b0;
      end else if (!loader_busy && !decoder_manual) begin
        // Requests that dec_ready low must ignore
        if (loader_poke > 0) begin
          loader_poke--;
          dec_rd_en_drive <= 1'b1;
          dec_release_drive <= 1'b1;
          dec_rd_addr_drive <= rng_loader.next();
        end else if (stray_decoder) begin
          dec_rd_en_drive <= rng_loader.chance(20);
          dec_release_drive <= rng_loader.chance(10);
          dec_rd_addr_drive <= rng_loader.next();
        end else begin
          dec_rd_en_drive <= 1'b0;
          dec_release_drive <= 1'b0;
        end
      end
    end
  end

  // AHB-Lite master and register shadow
  ahb_request_t ahb_queue[$];
  int ahb_next_id = 0;
  int ahb_completed = 0;
  bit [31:0] ahb_read_data[int];
  int ahb_wait_states[int];
  realtime ahb_done_time[int];
  bit ahb_address_valid = 1'b0;
  bit ahb_data_valid = 1'b0;
  ahb_request_t ahb_address_phase;
  ahb_request_t ahb_data_phase;
  int ahb_data_waits = 0;

  cell_config_t shadow_cfg = '0;
  bit [7:0] shadow_irq_enable = 8'h0;
  bit [31:0] shadow_alternative[int];
  int result_expected = RESULT_NONE;
  bit result_known = 1'b1;
  bit commit_in_flight = 1'b0;
  cell_config_t commit_snapshot = '0;
  bit [7:0] status_allowed = 8'h0;
  bit [7:0] last_status = 8'h0;

  function automatic bit [31:0] shadow_value(int address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_IRQ_ENABLE)
      return {24'h0, shadow_irq_enable};
    return register_value(shadow_cfg, address);
  endfunction

  function automatic void shadow_write(int address, bit [31:0] data);
    if (address == REG_IRQ_ENABLE)
      shadow_irq_enable = data[7:0];
    else if (is_config_register(address))
      shadow_cfg = apply_register(shadow_cfg, address, data);
  endfunction

  function automatic void check_register_read(int address, bit [31:0] data, bit in_reset, bit uncertain);
    bit [31:0] expected;
    if (in_reset) begin
      if (data !== 32'h0)
        fail($sformatf("read of %03h during a fabric reset returned %h", address, data));
      return;
    end
    case (address)
      REG_COMMIT: begin
        if (data[31:1] !== 31'h0)
          fail($sformatf("COMMIT reads %h", data));
        else if (data[0] !== 1'b0 && !commit_in_flight && !uncertain)
          fail("COMMIT reads 1 with no commit in flight");
      end
      REG_RESULT: begin
        if (data[31:2] !== 30'h0)
          fail($sformatf("RESULT reads %h", data));
        else if (result_known && data[1:0] != result_expected[1:0] && !(uncertain && data == 0))
          fail($sformatf("RESULT reads %0d, expected %0d", data[1:0], result_expected));
      end
      REG_IRQ_STATUS: begin
        last_status = data[7:0];
        if (data[31:8] !== 24'h0 || (data[7:0] & ~status_allowed) != 8'h0)
          fail($sformatf("IRQ_STATUS reads %h, only %h may be set", data, status_allowed));
      end
      default: begin
        expected = shadow_value(address);
        if (data !== expected && !(uncertain && data == 0)) begin
          if (shadow_alternative.exists(address) && data == shadow_alternative[address])
            shadow_write(address, data);
          else
            fail($sformatf("register %03h reads %h, expected %h", address, data, expected));
        end
        shadow_alternative.delete(address);
      end
    endcase
  endfunction

  function automatic void ahb_complete(ahb_request_t request, bit [31:0] data, int waits);
    bit in_reset = fab_rst_n !== 1'b1;
    bit uncertain = fab_release_edges < ((test_mode === 1'b1) ? 1 : 4);
    int address = request.address & 'hFFC;
    ahb_wait_states[request.id] = waits;
    ahb_read_data[request.id] = data;
    ahb_done_time[request.id] = $realtime;
    ahb_completed++;
    if (!request.select)
      return;
    if (!request.write) begin
      if (waits != 0)
        fail($sformatf("read of %03h held for %0d wait states", address, waits));
      check_register_read(address, data, in_reset, uncertain);
      return;
    end
    if (in_reset)
      return;
    if (uncertain) begin
      if (address != REG_COMMIT && address != REG_IRQ_STATUS)
        shadow_alternative[address] = register_mask(address) & request.data;
      return;
    end
    if (address == REG_COMMIT && request.data[0] && !commit_in_flight) begin
      commit_in_flight = 1'b1;
      commit_snapshot = shadow_cfg;
      result_known = 1'b0;
    end
    shadow_write(address, request.data);
  endfunction

  always @(posedge fab_clk) begin : ahb_master
    if (hreadyout !== 1'b1) begin
      if (ahb_data_valid)
        ahb_data_waits++;
      else if (fab_checks_on && fab_rst_n === 1'b1)
        fail("hreadyout low with no transfer in its data phase");
    end else begin
      if (ahb_data_valid)
        ahb_complete(ahb_data_phase, hrdata, ahb_data_waits);
      ahb_data_valid = ahb_address_valid;
      ahb_data_phase = ahb_address_phase;
      ahb_data_waits = 0;
      ahb_address_valid = 1'b0;
      if (ahb_queue.size() != 0) begin
        ahb_address_phase = ahb_queue.pop_front();
        ahb_address_valid = 1'b1;
      end
      hsel <= ahb_address_valid && ahb_address_phase.select;
      htrans <= ahb_address_valid ? 2'b10 : 2'b00;
      haddr <= ahb_address_valid ? ahb_address_phase.address[11:0] : 12'(rng_bus.next());
      hwrite <= ahb_address_valid ? ahb_address_phase.write : 1'b0;
      hsize <= ahb_address_valid ? ahb_address_phase.size : 3'b010;
      hwdata <= (ahb_data_valid && ahb_data_phase.write) ? ahb_data_phase.data : rng_bus.next();
    end
  end

  // Configuration and commit
  int config_registers[$];

  initial begin
    config_registers.push_back(REG_CELL);
    config_registers.push_back(REG_USER_EN);
    for (int user = 0; user < USERS; user++)
      for (int offset = 0; offset < 'h18; offset += 4)
        config_registers.push_back(REG_USER_BASE + 'h20 * user + offset);
  end

  // Resets
  always @(negedge core_rst_n) begin
    if (core_checks_on) begin
      // Everything the core held is gone
      uci_discarded += uci_expected.size();
      uci_expected.delete();
      uci_open = 1'b0;
      collect_queue.delete();
      decoder_subframe = null;
      loader_request = 1'b0;
      bench_pending_valid = 1'b0;
      if (commit_in_flight) begin
        result_known = 1'b0;
        status_allowed[ST_COMMIT_DISCARDED] = 1'b1;
      end
      status_allowed[ST_DROP] = 1'b1;
    end
  end

  always @(negedge fab_rst_n) begin
    if (fab_checks_on) begin
      shadow_cfg = '0;
      shadow_irq_enable = 8'h0;
      shadow_alternative.delete();
      result_expected = RESULT_NONE;
      result_known = 1'b1;
      commit_in_flight = 1'b0;
    end
  end

  // Final checks and verdict
  task automatic finish_run();
    if (collect_queue.size() != 0)
      fail($sformatf("%0d subframes never collected, first %0d", collect_queue.size(), collect_queue[0].id));
    foreach (uci_expected[i])
      if (!subframes[uci_expected[i].subframe].uci_abortable) begin
        fail($sformatf("%0d ACK/RI beats never came, first: %s", uci_expected.size(), uci_describe(uci_expected[i])));
        break;
      end
    if (llr_queue.size() != 0)
      fail($sformatf("%0d LLR beats never sent", llr_queue.size()));
    if (reads_issued != reads_checked + reads_lost)
      fail($sformatf("decoder reads issued %0d, returned %0d", reads_issued, reads_checked + reads_lost));
    note($sformatf("LLR beats %0d sent %0d taken, longest input stall %0d; ACK/RI beats %0d expected %0d received %0d discarded %0d aborts; decoder reads %0d, %0d bank words wrong",
                   llr_beats_sent, llr_beats_taken, llr_max_stall, uci_pushed, uci_received, uci_discarded,
                   uci_aborts, reads_checked, word_reports));
    $display("FIGURE collect_cycles %0d", max_collect_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Test steps live in a class, so that each step is compiled once and not inlined at every call
  class bench_steps;

    // Reset changes keep clear of both clocks' edges, so every simulator orders them alike
    task avoid_edges();
      realtime now;
      forever begin
        now = $realtime;
        if (now - core_edge_time > 0.4 && core_edge_time + core_period / 2.0 - now > 0.4 &&
            now - fab_edge_time > 0.4 && fab_edge_time + fab_period / 2.0 - now > 0.4)
          break;
        #0.25;
      end
    endtask

    task stop_run();
      abort_request = 1'b1;
      forever
        @(posedge fab_clk);
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task wait_fab(int cycles);
      repeat (cycles) @(posedge fab_clk);
    endtask

    task wait_until(realtime moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    // Reads and releases from a test, with the loader idle
    task manual_read(int words, int order);
      decoder_manual = 1'b1;
      while (loader_busy)
        @(posedge core_clk);
      decoder_read(words, order, 0, 1'b0);
      decoder_manual = 1'b0;
    endtask

    task manual_release();
      decoder_manual = 1'b1;
      while (loader_busy)
        @(posedge core_clk);
      decoder_release();
      decoder_manual = 1'b0;
    endtask

    function int ahb_push(bit write, int address, bit [31:0] data, bit [2:0] size = 3'b010,
                          bit select = 1'b1);
      ahb_request_t request;
      request.write = write;
      request.select = select;
      request.size = size;
      request.address = address;
      request.data = data;
      request.id = ahb_next_id++;
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    task ahb_wait(int id);
      int cycles = 0;
      while (ahb_completed <= id) begin
        @(posedge fab_clk);
        cycles++;
        if (cycles == 5000) begin
          fail("AHB transfer never completed");
          stop_run();
        end
      end
    endtask

    task ahb_write(int address, bit [31:0] data);
      ahb_wait(ahb_push(1'b1, address, data));
    endtask

    task ahb_read(int address, output bit [31:0] data);
      int id = ahb_push(1'b0, address, 32'h0);
      ahb_wait(id);
      data = ahb_read_data[id];
    endtask

    task write_config(cell_config_t cfg, bit write_all);
      int last = -1;
      foreach (config_registers[i]) begin
        int address = config_registers[i];
        bit [31:0] value = register_value(cfg, address);
        if (write_all || value != register_value(shadow_cfg, address))
          last = ahb_push(1'b1, address, value | (rng_bus.next() & ~register_mask(address)));
      end
      if (last >= 0)
        ahb_wait(last);
    endtask

    // Waits for the commit in flight to end and checks RESULT; returns the result
    task finish_commit(output int result);
      bit [31:0] value;
      string reason;
      int expected = commit_check(commit_snapshot, reason);
      int polls = 0;
      do begin
        ahb_read(REG_COMMIT, value);
        polls++;
      end while (value[0] === 1'b1 && polls < 400);
      if (value[0] !== 1'b0)
        fail("commit did not end within 400 reads");
      ahb_read(REG_RESULT, value);
      result = value[1:0];
      if (result != expected)
        fail($sformatf("commit result %0d, expected %0d (%s)", result, expected, reason));
      commit_in_flight = 1'b0;
      result_expected = result;
      result_known = 1'b1;
      if (result == RESULT_ACCEPTED) begin
        bench_pending = commit_snapshot;
        bench_pending_valid = 1'b1;
        status_allowed[ST_COMMIT_OK] = 1'b1;
      end else begin
        status_allowed[ST_COMMIT_REFUSED] = 1'b1;
      end
    endtask

    task commit(cell_config_t cfg, bit write_all = 1'b1, output int result);
      int poll;
      write_config(cfg, write_all);
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      poll = ahb_push(1'b0, REG_COMMIT, 32'h0);
      ahb_wait(poll);
      if (ahb_read_data[poll][0] !== 1'b1)
        fail("COMMIT does not read 1 right after the commit write");
      finish_commit(result);
    endtask

    task commit_ok(cell_config_t cfg, bit write_all = 1'b1);
      int result;
      commit(cfg, write_all, result);
      if (result != RESULT_ACCEPTED)
        fail("a valid set was not accepted");
    endtask

    // Status: waits for events to cross, requires bits, then clears them
    task expect_status(bit [7:0] required, bit [7:0] clear = 8'hFF, bit [7:0] forbidden = 8'h0);
      bit [31:0] value;
      wait_fab(SETTLE_FAB);
      ahb_read(REG_IRQ_STATUS, value);
      if ((value[7:0] & required) != required)
        fail($sformatf("IRQ_STATUS %h lacks %h", value[7:0], required));
      if ((value[7:0] & forbidden) != 8'h0)
        fail($sformatf("IRQ_STATUS %h has %h", value[7:0], value[7:0] & forbidden));
      if (clear != 8'h0)
        ahb_write(REG_IRQ_STATUS, {24'h0, clear});
    endtask

    task clear_status();
      ahb_write(REG_IRQ_STATUS, 32'hFF);
    endtask

    // Subframe stimulus
    function int random_llr(int style);
      case (style)
        LLR_SMALL:  return rng_test.range(-3, 3);
        LLR_STRONG: return rng_test.chance(50) ? rng_test.range(-16, -10) : rng_test.range(10, 15);
        default:    return rng_test.range(-16, 15);
      endcase
    endfunction

    function sf_record new_subframe(cell_config_t cfg, int style = LLR_UNIFORM);
      sf_record sf = new(next_subframe++);
      sf.model = new(cfg);
      for (int user = 0; user < USERS; user++) begin
        if (!cfg.user_en[user])
          continue;
        for (int i = 0; i < sf.model.llr_in[user].size(); i++)
          sf.model.llr_in[user][i] = byte'(random_llr(style));
      end
      sf.model.run();
      subframes[sf.id] = sf;
      return sf;
    endfunction

    function beat_list_t build_beats(sf_record sf, bit shuffle);
      beat_list_t beats;
      subframe_model model = sf.model;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        int order[$];
        for (int user = 0; user < USERS; user++)
          if (model.cfg.user_en[user])
            order.push_back(user);
        if (shuffle) begin
          for (int i = order.size() - 1; i > 0; i--) begin
            int j = rng_test.range(0, i);
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
        end
        foreach (order[i]) begin
          int user = order[i];
          int count = beats_per_block(model.cfg.user[user]);
          for (int b = 0; b < count; b++) begin
            llr_beat_t beat;
            beat.data = model.beat_data(user, symbol, b);
            beat.user = user;
            beat.symbol = symbol;
            beat.last = b == count - 1;
            beat.gap = 0;
            beat.subframe = sf.id;
            beat.rate_check = 1'b0;
            beats.push_back(beat);
          end
        end
      end
      return beats;
    endfunction

    function llr_beat_t probe_beat(int user = 0);
      llr_beat_t beat;
      beat.data = rng_test.next();
      beat.user = user;
      beat.symbol = 5;
      beat.last = 1'b1;
      beat.gap = 0;
      beat.subframe = -1;
      beat.rate_check = 1'b0;
      return beat;
    endfunction

    function void expect_subframe(sf_record sf, bit collect, int uci_mode);
      int vector = 0;
      int index = 0;
      sf.uci_abortable = uci_mode == UCI_ABORTABLE;
      if (collect) begin
        collect_queue.push_back(sf);
        status_allowed[ST_DONE] = 1'b1;
      end
      if (uci_mode == UCI_NONE)
        return;
      foreach (sf.model.uci_beats[i]) begin
        uci_expect_t entry;
        entry.beat = sf.model.uci_beats[i];
        entry.subframe = sf.id;
        entry.vector = vector;
        entry.index = index;
        uci_expected.push_back(entry);
        uci_pushed++;
        index++;
        if (entry.beat[25]) begin
          vector++;
          index = 0;
        end
      end
    endfunction

    function void push_beats(sf_record sf, beat_list_t beats, int gap_percent, int gap_max, bit rate_check);
      if (sf != null) begin
        sf.beats_total = beats.size();
        sf.symbol10_beats = 0;
        foreach (beats[i])
          if (beats[i].symbol <= 10)
            sf.symbol10_beats = i + 1;
      end
      foreach (beats[i]) begin
        llr_beat_t beat = beats[i];
        beat.gap = (gap_percent > 0 && rng_test.chance(gap_percent)) ? rng_test.range(1, gap_max) : 0;
        beat.rate_check = rate_check && beat.symbol <= 10;
        llr_queue.push_back(beat);
      end
    endfunction

    // Sends a well-formed subframe of the pending set, expected to be collected
    function sf_record send_subframe(int style = LLR_UNIFORM, bit shuffle = 1'b0, int gap_percent = 0,
                                     int gap_max = 1, bit rate_check = 1'b0);
      sf_record sf = new_subframe(bench_pending, style);
      expect_subframe(sf, 1'b1, UCI_FULL);
      push_beats(sf, build_beats(sf, shuffle), gap_percent, gap_max, rate_check);
      return sf;
    endfunction

    task wait_taken(sf_record sf, int count);
      longint start = core_cycle;
      while (sf.beats_taken < count) begin
        @(posedge core_clk);
        if (core_cycle - start > 400000) begin
          fail($sformatf("subframe %0d stuck at beat %0d of %0d", sf.id, sf.beats_taken, sf.beats_total));
          stop_run();
        end
      end
    endtask

    task wait_source_idle();
      longint start = core_cycle;
      while (llr_queue.size() != 0 || llr_loaded) begin
        @(posedge core_clk);
        if (core_cycle - start > 400000) begin
          fail("LLR source stuck");
          stop_run();
        end
      end
    endtask

    task wait_collected(sf_record sf);
      wait_taken(sf, sf.beats_total);
      while (sf.ready_cycle < 0) begin
        @(posedge core_clk);
        if (core_cycle - sf.last_cycle > sf.collect_limit + 200) begin
          fail($sformatf("subframe %0d not collected %0d cycles after its last beat", sf.id, core_cycle - sf.last_cycle));
          stop_run();
        end
      end
    endtask

    task wait_decoder_free();
      longint start = core_cycle;
      while (decoder_subframe != null || loader_busy || loader_request) begin
        @(posedge core_clk);
        if (core_cycle - start > 100000) begin
          fail("decoder loader never released the banks");
          stop_run();
        end
      end
      wait_core(8);
    endtask

    task wait_uci_drained();
      longint start = core_cycle;
      while (uci_expected.size() != 0) begin
        @(posedge core_clk);
        if (core_cycle - start > 50000) begin
          fail($sformatf("%0d ACK/RI beats never came, first: %s", uci_expected.size(), uci_describe(uci_expected[0])));
          uci_discarded += uci_expected.size();
          uci_expected.delete();
          return;
        end
      end
    endtask

    // Checks a subframe read with two allowed outcomes
    function void resolve_outcome(sf_record sf, string what);
      if (sf.reads == 0) begin
        fail($sformatf("%s: subframe %0d was never read", what, sf.id));
        return;
      end
      if (sf.allowed[0] && sf.mismatches[0] == 0)
        sf.outcome = 0;
      else if (sf.allowed[1] && sf.mismatches[1] == 0)
        sf.outcome = 1;
      else
        fail($sformatf("%s: subframe %0d matches no allowed set (allowed %b, mismatching words %0d and %0d)", what,
                       sf.id, sf.allowed, sf.mismatches[0], sf.mismatches[1]));
    endfunction

    task core_reset_pulse(real length = 50.0);
      avoid_edges();
      core_rst_n = 1'b0;
      #(length);
      avoid_edges();
      core_rst_n = 1'b1;
    endtask

    task fab_reset_pulse(real length = 50.0);
      avoid_edges();
      fab_rst_n = 1'b0;
      #(length);
      avoid_edges();
      fab_rst_n = 1'b1;
    endtask

    task both_reset_pulse(real length = 50.0);
      avoid_edges();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      #(length);
      avoid_edges();
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    endtask

    // Configurations
    function user_config_t with_uci(user_config_t u, int q_ack, int ack_kind, int q_ri, int ri_kind);
      u.q_ack = q_ack;
      u.ack_kind = ack_kind;
      u.q_ri = q_ri;
      u.ri_kind = ri_kind;
      return u;
    endfunction

    function cell_config_t small_config(int rnti);
      cell_config_t cfg = '0;
      cfg.cell_id = 97;
      cfg.subframe = 4;
      cfg.user_en = 8'h01;
      cfg.user[0] = make_user(1, 1, 0, rnti, 40, 1, 0, 0, 0);
      return cfg;
    endfunction

    // Back-to-back 14,400-LLR subframes, the next first beat one symbol period after the last beat
    task test_workload();
      cell_config_t cfg = '0;
      sf_record sf;
      sf_record previous = null;
      cfg.cell_id = 301;
      cfg.subframe = 0;
      cfg.user_en = 8'h01;
      cfg.user[0] = with_uci(make_user(25, 2, 0, 'h3A7C, 3072, 2, 0, 0, 0), 4, 1, 0, 0);
      ahb_write(REG_IRQ_ENABLE, 32'h1 << ST_DONE);
      commit_ok(cfg);
      clear_status();
      status_allowed = 8'h0;
      status_allowed[ST_COMMIT_OK] = 1'b1;
      loader_release = 2;
      for (int n = 0; n < 4; n++) begin
        sf = new_subframe(bench_pending);
        sf.collect_limit = 2600;
        if (previous != null)
          while (core_cycle < previous.last_cycle + 8199)
            @(posedge core_clk);
        expect_subframe(sf, 1'b1, UCI_FULL);
        push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b1);
        wait_taken(sf, 1);
        if (n < 3) begin
          cfg.subframe = n + 1;
          commit_ok(cfg, 1'b0);
        end
        wait_collected(sf);
        expect_status(8'h1 << ST_DONE, 8'h0);
        wait_fab(3);
        if (irq !== 1'b1)
          fail("irq low with DONE set and enabled");
        clear_status();
        wait_fab(3);
        if (irq !== 1'b0)
          fail("irq high after DONE was cleared");
        previous = sf;
      end
      wait_decoder_free();
      wait_uci_drained();
    endtask

    // Several users, all modulations, rv 0 to 3, ACK/RI kinds, gaps and backpressure
    task test_users();
      cell_config_t first = '0;
      cell_config_t second = '0;
      sf_record sf;
      first.cell_id = 17;
      first.subframe = 7;
      first.user_en = 8'b1010_0101;
      first.user[0] = with_uci(make_user(6, 1, 0, 'h1001, 1024, 1, 0, 0, 0), 3, 0, 5, 1);
      first.user[2] = with_uci(make_user(10, 2, 1, 'hBEEF, 2048, 2, 1, 1984, 24), 14, 2, 9, 2);
      first.user[5] = with_uci(make_user(4, 3, 3, 'h0042, 280, 1, 0, 0, 0), 20, 1, 0, 0);
      first.user[7] = with_uci(make_user(1, 1, 2, 'hFFFF, 40, 1, 0, 0, 16), 0, 0, 4, 0);
      first.user[1] = make_user(0, 0, 0, 0, 0, 0, 0, 0, 0);
      second.cell_id = 503;
      second.subframe = 9;
      second.user_en = 8'b0101_1010;
      second.user[1] = with_uci(make_user(8, 2, 2, 'h2222, 1056, 3, 2, 1024, 8), 7, 1, 3, 0);
      second.user[3] = with_uci(make_user(12, 1, 1, 'h3333, 6144, 1, 0, 0, 0), 2, 0, 2, 1);
      second.user[4] = with_uci(make_user(3, 3, 0, 'h4444, 512, 2, 0, 8191, 0), 9, 2, 6, 2);
      second.user[6] = with_uci(make_user(2, 2, 3, 'h6666, 48, 1, 0, 0, 7), 96, 1, 0, 0);

      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(first);
      status_allowed = 8'h0;
      status_allowed[ST_COMMIT_OK] = 1'b1;
      clear_status();

      // Gaps, shuffled users, stray decoder requests while dec_ready is low
      uci_ready_percent = 60;
      loader_order = 1;
      loader_gap_percent = 10;
      loader_release = 1;
      loader_release_delay = 30;
      stray_decoder = 1'b1;
      sf = send_subframe(LLR_UNIFORM, 1'b1, 20, 3);
      wait_collected(sf);
      expect_status(8'h1 << ST_DONE);
      wait_decoder_free();

      // The next set is committed after the first beat, so this subframe still uses the first set
      stray_decoder = 1'b1;
      loader_order = 2;
      loader_release = 2;
      sf = send_subframe(LLR_STRONG, 1'b1, 5, 2);
      wait_taken(sf, 1);
      commit_ok(second);
      wait_collected(sf);
      wait_decoder_free();

      uci_ready_percent = 30;
      loader_order = 0;
      loader_gap_percent = 0;
      sf = send_subframe(LLR_UNIFORM, 1'b1, 0, 1);
      wait_taken(sf, 1);
      second.user[3].rnti = 'h3334;
      second.user[4].rv = 3;
      second.subframe = 0;
      commit_ok(second, 1'b0);
      wait_collected(sf);
      wait_decoder_free();

      uci_ready_percent = 100;
      loader_release = 1;
      loader_release_delay = 0;
      sf = send_subframe(LLR_SMALL, 1'b1, 10, 4);
      wait_collected(sf);
      expect_status(8'h1 << ST_DONE);
      wait_decoder_free();
      wait_uci_drained();
    endtask

    // Repetition, puncturing, filler bits, k_minus and k_plus, K = 168 and K = 4032, R = 4 and R = 8
    task test_ratematch();
      cell_config_t cfg = '0;
      sf_record sf;
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      status_allowed = 8'h0;

      // K = 168 takes 14,400 LLRs, about 28 passes over 516 positions
      cfg.cell_id = 250;
      cfg.subframe = 2;
      cfg.user_en = 8'h01;
      cfg.user[0] = make_user(25, 2, 0, 'h5A5A, 168, 1, 0, 0, 0);
      commit_ok(cfg);
      sf = send_subframe(LLR_SMALL);
      wait_collected(sf);
      wait_decoder_free();
      cfg.user[0].rv = 2;
      commit_ok(cfg, 1'b0);
      sf = send_subframe(LLR_UNIFORM);
      wait_collected(sf);
      wait_decoder_free();

      // 64QAM on 21 PRBs fills the store: blocks of 4,032 with filler bits and 6,144, rv 0
      cfg.user[0] = make_user(21, 3, 0, 'h0777, 6144, 2, 1, 4032, 32);
      commit_ok(cfg);
      sf = send_subframe(LLR_UNIFORM);
      wait_collected(sf);
      wait_decoder_free();

      // Mixed repetition and puncturing in one subframe
      cfg = '0;
      cfg.cell_id = 3;
      cfg.subframe = 8;
      cfg.user_en = 8'b0000_1111;
      cfg.user[0] = make_user(2, 1, 1, 'h0101, 40, 1, 0, 0, 0);
      cfg.user[1] = with_uci(make_user(20, 1, 3, 'h0202, 1504, 4, 2, 1472, 40), 12, 0, 10, 2);
      cfg.user[2] = with_uci(make_user(3, 2, 2, 'h0303, 40, 1, 0, 0, 20), 5, 2, 3, 1);
      cfg.user[3] = make_user(1, 2, 3, 'h0404, 168, 1, 0, 0, 0);
      commit_ok(cfg);
      sf = send_subframe(LLR_STRONG, 1'b1);
      wait_collected(sf);
      wait_decoder_free();
      cfg.user[0].k_plus = 104;
      cfg.user[1].rv = 1;
      cfg.user[2].rv = 0;
      cfg.user[2].f = 32;
      cfg.user[3].rv = 0;
      cfg.user[3].k_plus = 232;
      commit_ok(cfg, 1'b0);
      sf = send_subframe(LLR_SMALL, 1'b1);
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
    endtask

    // Eight 16QAM users: seven of 3 PRBs and one of 4, 936 stream words without column rounding
    task test_eight_users();
      cell_config_t cfg = '0;
      sf_record sf;
      cfg.cell_id = 444;
      cfg.subframe = 5;
      cfg.user_en = 8'hFF;
      for (int user = 0; user < 7; user++)
        cfg.user[user] = with_uci(make_user(3, 2, user % 4, 'h1000 + user, 1344, 1, 0, 0, (user == 2) ? 16 : 0),
                                  user, user % 3, 7 - user, (user + 1) % 3);
      cfg.user[7] = with_uci(make_user(4, 2, 2, 'h1007, 1536, 1, 0, 0, 0), 8, 1, 8, 2);
      status_allowed = 8'h0;
      commit_ok(cfg);
      loader_order = 1;
      sf = send_subframe(LLR_UNIFORM, 1'b1, 0, 1, 1'b1);
      wait_collected(sf);
      wait_decoder_free();
      for (int user = 0; user < 8; user++)
        cfg.user[user].rv = (cfg.user[user].rv + 1) % 4;
      commit_ok(cfg, 1'b0);
      loader_order = 0;
      sf = send_subframe(LLR_UNIFORM, 1'b0, 0, 1, 1'b1);
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
    endtask

    // Refused and accepted commits, and when a set takes effect
    task test_commit();
      cell_config_t base;
      cell_config_t bad;
      cell_config_t later;
      sf_record sf;
      bit [31:0] value;
      int result;

      ahb_read(REG_RESULT, value);
      status_allowed = 8'h0;
      base = '0;
      base.cell_id = 77;
      base.subframe = 3;
      base.user_en = 8'b0000_0011;
      base.user[0] = with_uci(make_user(4, 2, 1, 'h7001, 768, 1, 0, 0, 0), 6, 1, 2, 0);
      base.user[1] = make_user(2, 1, 0, 'h7002, 416, 1, 0, 0, 0);
      commit_ok(base);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      expect_status((8'h1 << ST_DONE) | (8'h1 << ST_COMMIT_OK));

      // Each refusal leaves the pending set as it was
      for (int reason = 0; reason < 18; reason++) begin
        bad = base;
        case (reason)
          0: bad.user[0] = make_user(25, 3, 0, 1, 3072, 1, 0, 0, 0);
          1: bad.user[0] = make_user(10, 1, 0, 1, 4928, 3, 0, 0, 0);
          2: bad.user[1].modulation = 0;
          3: bad.user[1].nprb = 0;
          4: bad.user[1].nprb = 26;
          5: bad.user[1].c = 0;
          6: bad.user[1].c = 5;
          7: begin bad.user[1].c = 2; bad.user[1].c_minus = 3; bad.user[1].k_minus = 416; end
          8: bad.user[1].k_plus = 32;
          9: bad.user[1].k_plus = 6152;
          10: bad.user[1].k_plus = 420;
          11: begin bad.user[1].k_plus = 40; bad.user[1].f = 40; end
          12: bad.user[0].q_ack = 48 * 4 + 1;
          13: bad.user[0].q_ri = 48 * 4 + 1;
          14: begin bad.user[1].c = 2; bad.user[1].c_minus = 1; bad.user[1].k_minus = 36; end
          15: begin bad.user_en = 8'b0000_0111; bad.user[2] = make_user(20, 3, 0, 5, 1024, 1, 0, 0, 0); end
          16: begin bad.user[1].k_plus = 56; bad.user[1].f = 60; end
          17: begin bad.user[0].c = 2; bad.user[0].c_minus = 1; bad.user[0].k_minus = 0; end
        endcase
        commit(bad, 1'b0, result);
        if (result != RESULT_REFUSED)
          fail($sformatf("refusal case %0d gave result %0d", reason, result));
        expect_status(8'h1 << ST_COMMIT_REFUSED, 8'hFF, 8'h1 << ST_COMMIT_OK);
      end
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();

      // Limits that are still accepted, and fields of disabled users that are not checked
      for (int edge_case = 0; edge_case < 6; edge_case++) begin
        bad = base;
        case (edge_case)
          0: bad.user[1] = make_user(1, 1, 0, 5, 40, 1, 0, 0, 39);
          1: begin bad.user[0].q_ack = 48 * 4; bad.user[0].q_ri = 48 * 4; end
          2: bad.user[1] = make_user(2, 1, 0, 5, 0, 4, 4, 1024, 0);
          3: bad.user[7] = make_user(0, 0, 0, 0, 5, 7, 7, 1, 63);
          4: begin bad.user_en = 8'h80; bad.user[7] = make_user(21, 3, 0, 9, 6144, 2, 1, 4032, 0); end
          5: begin bad.user_en = 8'h01; bad.user[0] = make_user(25, 2, 3, 9, 6144, 1, 0, 0, 63); end
        endcase
        commit(bad, 1'b0, result);
        if (result != RESULT_ACCEPTED)
          fail($sformatf("accepted case %0d gave result %0d", edge_case, result));
      end
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();

      // A commit after a subframe's first beat waits for the subframe after
      commit_ok(base, 1'b0);
      later = base;
      later.user[0].rnti = 'h7FFF;
      later.user[1].rv = 3;
      sf = send_subframe();
      wait_taken(sf, 1);
      commit_ok(later, 1'b0);
      wait_collected(sf);
      wait_decoder_free();
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();

      // A refused commit in mid-traffic changes nothing
      sf = send_subframe();
      wait_taken(sf, 20);
      bad = later;
      bad.user[1].c = 0;
      commit(bad, 1'b0, result);
      wait_collected(sf);
      wait_decoder_free();
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
    endtask

    // Late dec_release, and abandonment while the decoder holds the banks
    task test_decoder_hold();
      cell_config_t cfg = '0;
      sf_record held;
      sf_record waiting;
      sf_record abandoned;
      sf_record next;
      beat_list_t beats;
      cfg.cell_id = 128;
      cfg.subframe = 6;
      cfg.user_en = 8'h01;
      cfg.user[0] = with_uci(make_user(6, 2, 0, 'h0C0C, 1536, 1, 0, 0, 0), 4, 1, 2, 0);
      ahb_write(REG_IRQ_ENABLE, 32'h1 << ST_LATE_RELEASE);
      commit_ok(cfg);
      status_allowed = 8'h0;
      status_allowed[ST_COMMIT_OK] = 1'b1;
      clear_status();

      // The decoder keeps the first subframe's banks while the second completes
      loader_release = 0;
      held = send_subframe();
      wait_collected(held);
      wait_core(1200);
      status_allowed[ST_LATE_RELEASE] = 1'b1;
      waiting = send_subframe();
      waiting.collect_limit = 8200;
      wait_taken(waiting, waiting.beats_total);
      wait_core(1500);
      if (waiting.ready_cycle >= 0)
        fail("subframe collected while the decoder held the banks");
      expect_status(8'h1 << ST_LATE_RELEASE, 8'h0);
      if (irq !== 1'b1)
        fail("irq low with LATE_RELEASE set and enabled");
      manual_release();
      wait_collected(waiting);
      expect_status((8'h1 << ST_LATE_RELEASE) | (8'h1 << ST_DONE));

      // The next subframe waits, and the one after abandons it
      abandoned = new_subframe(bench_pending);
      expect_subframe(abandoned, 1'b0, UCI_FULL);
      push_beats(abandoned, build_beats(abandoned, 1'b0), 0, 1, 1'b0);
      wait_taken(abandoned, abandoned.beats_total);
      wait_core(3000);
      status_allowed[ST_OVERRUN] = 1'b1;
      next = send_subframe();
      wait_taken(next, 1);
      wait_core(200);
      if (decoder_subframe != waiting)
        fail("the decoder lost its banks when a waiting subframe was abandoned");
      expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_LATE_RELEASE), 8'hFF, 8'h1 << ST_DONE);

      // The held banks are unchanged, and are cleared only after the release
      loader_release = 2;
      manual_read(STREAM_WORDS, 1);
      wait_core(10);
      manual_release();
      wait_collected(next);
      wait_decoder_free();
      wait_uci_drained();
      expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
    endtask

    // Abort beat, truncated and malformed subframes, dropped beats
    task test_errors();
      cell_config_t cfg = '0;
      sf_record sf;
      sf_record good;
      beat_list_t beats;
      int count;
      cfg.cell_id = 200;
      cfg.subframe = 1;
      cfg.user_en = 8'b0000_1001;
      cfg.user[0] = with_uci(make_user(4, 2, 1, 'h0E0E, 1024, 1, 0, 0, 0), 40, 2, 12, 1);
      cfg.user[3] = with_uci(make_user(2, 1, 0, 'h0E03, 280, 1, 0, 0, 0), 6, 0, 0, 0);
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(cfg);
      status_allowed = 8'h0;
      status_allowed[ST_COMMIT_OK] = 1'b1;
      clear_status();

      // uci_tready held across the next subframe's first beat: queued beats, then one abort beat
      uci_hold = 1'b1;
      sf = new_subframe(bench_pending);
      expect_subframe(sf, 1'b0, UCI_ABORTABLE);
      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
      wait_taken(sf, sf.beats_total);
      wait_core(3000);
      status_allowed[ST_OVERRUN] = 1'b1;
      good = send_subframe();
      wait_taken(good, 1);
      wait_core(20);
      uci_hold = 1'b0;
      wait_collected(good);
      wait_decoder_free();
      wait_uci_drained();
      if (!sf.uci_aborted)
        fail("no abort beat after the held ACK/RI stream");
      if (sf.uci_received < 16)
        fail($sformatf("only %0d ACK/RI beats of the abandoned subframe were sent before the abort", sf.uci_received));
      expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_DONE), 8'hFF, 8'h1 << ST_FORMAT);

      // The next first beat right behind the last beat abandons a subframe before its data pass
      // reaches the banks
      sf = new_subframe(bench_pending);
      expect_subframe(sf, 1'b0, UCI_ABORTABLE);
      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
      good = send_subframe();
      wait_collected(good);
      wait_decoder_free();
      wait_uci_drained();
      expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_DONE), 8'hFF, 8'h1 << ST_FORMAT);

      // Malformed subframes, each followed by a good one
      for (int kind = 0; kind < 5; kind++) begin
        sf = new_subframe(bench_pending);
        beats = build_beats(sf, 1'b0);
        case (kind)
          // Last symbol cut short: user 0 stops halfway, without tlast
          0: begin
            count = beats_per_block(cfg.user[0]);
            for (int i = beats.size() - 1; i >= 0; i--)
              if (beats[i].symbol == 11 && beats[i].user == 0) begin
                beats.delete(i);
                count--;
                if (count == beats_per_block(cfg.user[0]) / 2)
                  break;
              end
          end
          // tlast two beats early in symbol 3
          1: begin
            for (int i = 0; i < beats.size(); i++)
              if (beats[i].symbol == 3 && beats[i].user == 3 && beats[i].last) begin
                beats[i - 2].last = 1'b1;
                beats.delete(i);
                beats.delete(i - 1);
                break;
              end
          end
          // Symbol 5 skipped
          2: begin
            for (int i = beats.size() - 1; i >= 0; i--)
              if (beats[i].symbol == 5)
                beats.delete(i);
          end
          // tlast one beat late in symbol 7
          3: begin
            for (int i = 0; i < beats.size(); i++)
              if (beats[i].symbol == 7 && beats[i].user == 0 && beats[i].last) begin
                llr_beat_t extra = beats[i];
                beats[i].last = 1'b0;
                beats.insert(i + 1, extra);
                break;
              end
          end
          // Symbol tag goes back from 6 to 5
          4: begin
            for (int i = 0; i < beats.size(); i++)
              if (beats[i].symbol == 7) begin
                for (int j = i; j < beats.size() && beats[j].symbol == 7; j++)
                  beats[j].symbol = 5;
                break;
              end
          end
        endcase
        status_allowed[ST_FORMAT] = 1'b1;
        status_allowed[ST_DROP] = 1'b1;
        expect_subframe(sf, 1'b0, kind == 0 ? UCI_FULL : UCI_NONE);
        push_beats(sf, beats, 0, 1, 1'b0);
        wait_taken(sf, sf.beats_total);
        wait_core(1500);
        if (kind == 0)
          wait_uci_drained();
        good = send_subframe();
        wait_collected(good);
        wait_decoder_free();
        expect_status((8'h1 << ST_FORMAT) | (8'h1 << ST_DONE), 8'hFF, 8'h1 << ST_OVERRUN);
      end

      // A beat of a disabled user between two blocks is dropped
      status_allowed[ST_FORMAT] = 1'b0;
      clear_status();
      sf = new_subframe(bench_pending);
      beats = build_beats(sf, 1'b0);
      for (int i = 0; i < beats.size(); i++)
        if (beats[i].symbol == 4 && beats[i].last) begin
          llr_beat_t stray = probe_beat(6);
          stray.symbol = 4;
          stray.subframe = sf.id;
          beats.insert(i + 1, stray);
          break;
        end
      expect_subframe(sf, 1'b1, UCI_FULL);
      push_beats(sf, beats, 0, 1, 1'b0);
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
      expect_status((8'h1 << ST_DROP) | (8'h1 << ST_DONE), 8'hFF, 8'h1 << ST_FORMAT);
    endtask

    // Each reset alone in mid-traffic, both together, at the minimum length
    task test_reset_traffic();
      cell_config_t cfg = '0;
      sf_record sf;
      bit [31:0] value;
      int id;
      cfg.cell_id = 33;
      cfg.subframe = 2;
      cfg.user_en = 8'b0001_0001;
      cfg.user[0] = with_uci(make_user(10, 2, 1, 'h0D00, 2432, 2, 0, 0, 0), 24, 2, 8, 1);
      cfg.user[4] = make_user(3, 1, 0, 'h0D04, 512, 1, 0, 0, 16);
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(cfg);
      status_allowed = 8'h0;
      status_allowed[ST_COMMIT_OK] = 1'b1;
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      clear_status();

      // Core reset in symbol 5; the waiting beat and decoder requests come in the first cycles after it
      sf = new_subframe(bench_pending);
      expect_subframe(sf, 1'b1, UCI_FULL);
      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
      wait_taken(sf, 700);
      core_reset_pulse();
      loader_poke = 4;
      wait_source_idle();
      expect_status(8'h1 << ST_DROP, 8'hFF, (8'h1 << ST_COMMIT_DISCARDED) | (8'h1 << ST_DONE));
      ahb_read(REG_RESULT, value);
      for (int i = 0; i < config_registers.size(); i += 7)
        ahb_read(config_registers[i], value);
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();

      // Core reset while ACK/RI beats wait in the output
      uci_ready_percent = 5;
      sf = new_subframe(bench_pending);
      expect_subframe(sf, 1'b1, UCI_FULL);
      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
      wait_taken(sf, sf.symbol10_beats + 15);
      if (uci_expected.size() == 0)
        fail("ACK/RI output drained before the reset");
      core_reset_pulse();
      uci_ready_percent = 100;
      wait_source_idle();
      wait_core(50);
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();

      // Core reset while the decoder reads the banks
      loader_release = 0;
      loader_gap_percent = 50;
      sf = send_subframe();
      wait_collected(sf);
      wait_core(300);
      core_reset_pulse();
      while (loader_busy)
        @(posedge core_clk);
      loader_release = 2;
      loader_gap_percent = 0;
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      clear_status();

      // Fabric reset in mid-subframe: the core keeps its sets, the registers clear.
      // Transfers during the reset have no effect; the last ones reach their address phase at the
      // first edge after the release.
      sf = send_subframe();
      wait_taken(sf, 800);
      begin
        realtime release_time;
        avoid_edges();
        fab_rst_n = 1'b0;
        release_time = $realtime + 50.0;
        void'(ahb_push(1'b1, REG_CELL, 32'h1234));
        void'(ahb_push(1'b0, REG_ID, 32'h0));
        do
          @(posedge fab_clk);
        while ($realtime + 2.0 * fab_period < release_time);
        #(1.0);
        void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h5A));
        void'(ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0));
        id = ahb_push(1'b0, REG_ID, 32'h0);
        wait_until(release_time);
        avoid_edges();
        fab_rst_n = 1'b1;
        ahb_wait(id);
      end
      status_allowed = 8'h1 << ST_DONE;
      wait_fab(10);
      ahb_read(REG_IRQ_ENABLE, value);
      ahb_read(REG_CELL, value);
      ahb_read(REG_RESULT, value);
      wait_collected(sf);
      wait_decoder_free();
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      expect_status(8'h1 << ST_DONE);

      // Both resets together in collection; a beat waits across the release
      write_config(cfg, 1'b1);
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_taken(sf, sf.beats_total);
      wait_core(20);
      avoid_edges();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      llr_queue.push_back(probe_beat());
      #(50.0);
      avoid_edges();
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      void'(ahb_push(1'b0, REG_RESULT, 32'h0));
      wait_source_idle();
      expect_status(8'h1 << ST_DROP);
      write_config(cfg, 1'b1);
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();

      test_mode_beat(sf);
      test_mode_session(cfg);
    endtask

    // A beat taken in test mode reaches no SRAM, so its four store words keep the previous
    // subframe's LLRs in that slot. Both subframes use one set, so one scrambling sequence.
    task test_mode_beat(sf_record previous);
      sf_record sf;
      beat_list_t beats;
      int index;
      int first;
      int queued;

      // Past the bank clear that follows the last release
      wait_core(600);
      sf = new_subframe(bench_pending);
      first = 5 * sf.model.symbol_llrs(0) + 4;
      for (int l = 0; l < 4; l++)
        sf.model.llr_in[0][first + l] = byte'((previous.model.llr_in[0][first + l] == 7) ? -7 : 7);
      beats = build_beats(sf, 1'b0);
      index = -1;
      foreach (beats[i])
        if (index < 0 && beats[i].symbol == 5 && beats[i].user == 0)
          index = i + 1;

      // As the beat was sent, and as the store must hold it
      sf.alternative = new(bench_pending);
      for (int user = 0; user < USERS; user++)
        if (bench_pending.user_en[user])
          sf.alternative.llr_in[user] = sf.model.llr_in[user];
      sf.alternative.run();
      for (int l = 0; l < 4; l++)
        sf.model.llr_in[0][first + l] = previous.model.llr_in[0][first + l];
      sf.model.run();

      // Gaps on both sides of the beat let its neighbours' writes end outside test mode
      expect_subframe(sf, 1'b1, UCI_FULL);
      queued = llr_queue.size();
      push_beats(sf, beats, 0, 1, 1'b0);
      llr_queue[queued + index].gap = 40;
      llr_queue[queued + index + 1].gap = 40;
      wait_taken(sf, index);
      wait_core(15);
      avoid_edges();
      test_mode = 1'b1;
      wait_taken(sf, index + 1);
      wait_core(15);
      avoid_edges();
      test_mode = 1'b0;
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
      resolve_outcome(sf, "beat in test mode");
      if (sf.mismatches[1] == 0)
        fail("test mode: the beat's own LLRs would leave the banks unchanged");
    endtask

    // Test mode takes each reset straight from its port, and scan_en opens every clock gate. The
    // block is reset in functional mode before it is used again.
    task test_mode_session(cell_config_t cfg);
      int read_id;
      int taken;
      sf_record sf;
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      avoid_edges();
      test_mode = 1'b1;

      // A write whose address phase is at the first edge after a fabric reset takes effect
      avoid_edges();
      fab_rst_n = 1'b0;
      wait_fab(5);
      #1.0;
      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'hA5));
      read_id = ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0);
      @(posedge fab_clk);
      avoid_edges();
      fab_rst_n = 1'b1;
      ahb_wait(read_id);
      if (ahb_read_data[read_id] !== 32'hA5)
        fail($sformatf("test mode: IRQ_ENABLE reads %h after a write at the first edge of the fabric release",
                       ahb_read_data[read_id]));

      // A beat waiting across a core reset is taken at the second edge after the release
      avoid_edges();
      core_rst_n = 1'b0;
      llr_queue.push_back(probe_beat());
      wait_core(6);
      avoid_edges();
      taken = llr_beats_taken;
      core_rst_n = 1'b1;
      wait_core(2);
      #0.5;
      if (llr_beats_taken != taken + 1)
        fail($sformatf("test mode: %0d beats taken by the second edge after the core release, expected 1",
                       llr_beats_taken - taken));
      expect_status(8'h1 << ST_DROP);

      // scan_en with both resets held: the outputs keep their reset values
      avoid_edges();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      wait_core(2);
      avoid_edges();
      scan_en = 1'b1;
      wait_core(40);
      avoid_edges();
      scan_en = 1'b0;
      test_mode = 1'b0;
      wait_fab(2);
      avoid_edges();
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;

      // Functional again
      wait_fab(4);
      write_config(cfg, 1'b1);
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
    endtask

    // Commit length in fabric cycles, from the commit write to the first read of COMMIT = 0
    task measure_commit(output int cycles);
      int result;
      int write_id;
      int reads[$];
      write_id = ahb_push(1'b1, REG_COMMIT, 32'h1);
      for (int i = 0; i < 150; i++)
        reads.push_back(ahb_push(1'b0, REG_COMMIT, 32'h0));
      ahb_wait(reads[$]);
      cycles = -1;
      foreach (reads[i])
        if (ahb_read_data[reads[i]][0] == 1'b0) begin
          cycles = int'((ahb_done_time[reads[i]] - ahb_done_time[write_id]) / fab_period + 0.5);
          break;
        end
      if (cycles < 0)
        fail("commit did not end within 150 reads");
      finish_commit(result);
    endtask

    task small_subframe(int index, cell_config_t first, cell_config_t second, bit [1:0] allowed,
                        string what);
      sf_record sf;
      sf = new_subframe(first);
      if (allowed != 2'b01) begin
        sf.alternative = new(second);
        for (int user = 0; user < USERS; user++)
          if (second.user_en[user])
            sf.alternative.llr_in[user] = sf.model.llr_in[user];
        sf.alternative.run();
      end
      sf.allowed = allowed;
      expect_subframe(sf, 1'b1, UCI_FULL);
      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
      loader_words = (index % 8 == 0) ? STREAM_WORDS : 0;
      wait_collected(sf);
      wait_decoder_free();
      loader_words = STREAM_WORDS;
      if (allowed != 2'b01)
        resolve_outcome(sf, what);
    endtask

    // A reset at each fabric cycle of a commit
    task test_reset_commit();
      cell_config_t first = small_config('h0111);
      cell_config_t second = small_config('h0222);
      int length[3];
      int low;
      int high;
      int result;
      bit [31:0] value;
      realtime start;
      int write_id;
      sf_record sf;

      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(first);
      for (int i = 0; i < 3; i++) begin
        wait_fab(i);
        measure_commit(length[i]);
      end
      low = length[0];
      high = length[0];
      for (int i = 1; i < 3; i++) begin
        if (length[i] < low)
          low = length[i];
        if (length[i] > high)
          high = length[i];
      end
      note($sformatf("commit takes %0d to %0d fabric cycles", low, high));
      small_subframe(0, first, first, 2'b01, "baseline");
      clear_status();

      // Core reset: a commit in flight is discarded, and the pending set is gone either way
      for (int k = 0; k <= high + 4; k++) begin
        write_id = ahb_push(1'b1, REG_COMMIT, 32'h1);
        wait (ahb_completed > write_id);
        wait_until(ahb_done_time[write_id] + k * fab_period + 2.5);
        core_reset_pulse();
        finish_commit_after_core_reset(k, low, high);
        llr_queue.push_back(probe_beat());
        wait_source_idle();
        expect_status(8'h1 << ST_DROP);
        commit_ok(first, 1'b0);
        small_subframe(k, first, first, 2'b01, $sformatf("core reset %0d cycles into a commit", k));
        clear_status();
      end

      // Fabric reset: a commit that has not ended leaves the pending set as it was
      for (int k = 0; k <= high + 4; k++) begin
        bit [1:0] allowed;
        write_config(second, 1'b1);
        write_id = ahb_push(1'b1, REG_COMMIT, 32'h1);
        wait (ahb_completed > write_id);
        wait_until(ahb_done_time[write_id] + k * fab_period + 2.5);
        fab_reset_pulse();
        wait_fab(6);
        ahb_read(REG_RESULT, value);
        ahb_read(REG_COMMIT, value);
        ahb_read(REG_USER_BASE + REG_U_RNTI, value);
        status_allowed = 8'h0;
        ahb_read(REG_IRQ_STATUS, value);
        allowed = (k <= low - 11) ? 2'b01 : (k >= high + 3) ? 2'b10 : 2'b11;
        small_subframe(k, first, second, allowed, $sformatf("fabric reset %0d cycles into a commit", k));
        note($sformatf("fabric reset %0d fabric cycles after the commit write: the %s set is pending", k,
                       subframes[next_subframe - 1].outcome == 1 ? "new" : "old"));
        status_allowed = 8'h1 << ST_DONE;
        clear_status();
        write_config(first, 1'b1);
        ahb_write(REG_IRQ_ENABLE, 32'hFF);
        commit_ok(first, 1'b0);
        clear_status();
      end
    endtask

    task finish_commit_after_core_reset(int k, int low, int high);
      bit [31:0] value;
      int polls = 0;
      do begin
        ahb_read(REG_COMMIT, value);
        polls++;
      end while (value[0] === 1'b1 && polls < 400);
      if (value[0] !== 1'b0)
        fail("commit did not end after a core reset");
      commit_in_flight = 1'b0;
      ahb_read(REG_RESULT, value);
      if (k <= low - 11 && value[1:0] != RESULT_DISCARDED)
        fail($sformatf("core reset %0d cycles into a commit of %0d: RESULT %0d, expected 3", k, low, value[1:0]));
      if (k >= high + 3 && value[1:0] != RESULT_ACCEPTED)
        fail($sformatf("core reset %0d cycles after a commit of %0d: RESULT %0d, expected 1", k, high, value[1:0]));
      if (value[1:0] != RESULT_ACCEPTED && value[1:0] != RESULT_DISCARDED)
        fail($sformatf("core reset %0d cycles into a commit: RESULT %0d", k, value[1:0]));
      result_expected = value[1:0];
      result_known = 1'b1;
      note($sformatf("core reset %0d fabric cycles after the commit write: RESULT %0d", k, value[1:0]));
      status_allowed = (8'h1 << ST_COMMIT_OK) | (8'h1 << ST_COMMIT_DISCARDED) | (8'h1 << ST_DROP);
      wait_fab(SETTLE_FAB);
      ahb_read(REG_IRQ_STATUS, value);
      if (result_expected == RESULT_DISCARDED && !value[ST_COMMIT_DISCARDED])
        fail("RESULT 3 without COMMIT_DISCARDED");
      if (result_expected == RESULT_ACCEPTED && value[ST_COMMIT_DISCARDED])
        fail("COMMIT_DISCARDED with RESULT 1");
      clear_status();
    endtask

    // Every reset case in one run
    task test_resets();
      test_reset_traffic();
      wait_decoder_free();
      wait_uci_drained();
      test_reset_commit();
      wait_decoder_free();
      wait_uci_drained();
      test_reset_status();
    endtask

    // A reset at each cycle of a status transfer (DROP of a beat with no active set)
    task test_reset_status();
      cell_config_t cfg = small_config('h0333);
      int id;
      int latency;
      realtime taken;
      bit [31:0] value;
      int reads[$];
      sf_record sf;

      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      commit_ok(cfg);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      core_reset_pulse();
      status_allowed = (8'h1 << ST_DROP) | (8'h1 << ST_DONE) | (8'h1 << ST_COMMIT_OK);
      wait_core(10);
      clear_status();
      status_allowed = 8'h1 << ST_DROP;

      // Latency from the dropped beat to IRQ_STATUS
      llr_queue.push_back(probe_beat());
      wait_source_idle();
      taken = last_beat_time;
      for (int i = 0; i < 100; i++)
        reads.push_back(ahb_push(1'b0, REG_IRQ_STATUS, 32'h0));
      ahb_wait(reads[$]);
      latency = -1;
      foreach (reads[i])
        if (ahb_read_data[reads[i]][ST_DROP]) begin
          latency = int'((ahb_done_time[reads[i]] - taken) / core_period) + 1;
          break;
        end
      if (latency < 0)
        fail("DROP never reached IRQ_STATUS");
      note($sformatf("DROP reaches IRQ_STATUS within %0d core cycles", latency));
      clear_status();

      for (int domain = 0; domain < 2; domain++) begin
        for (int k = 0; k <= latency + 4; k++) begin
          llr_queue.push_back(probe_beat());
          wait (llr_loaded);
          wait (!llr_loaded);
          taken = last_beat_time;
          wait_until(taken + k * core_period + core_period / 2.0);
          if (domain == 0)
            core_reset_pulse();
          else
            fab_reset_pulse();
          wait_fab(SETTLE_FAB);
          ahb_read(REG_IRQ_STATUS, value);
          note($sformatf("%s reset %0d core cycles after a dropped beat: IRQ_STATUS %h", domain == 0 ? "core" : "fabric",
                         k, value[7:0]));
          if (domain == 0 && k >= latency + 2 && !value[ST_DROP])
            fail($sformatf("core reset %0d cycles after a delivered DROP cleared it", k));
          if (domain == 1 && k >= latency + 2 && value[ST_DROP])
            fail($sformatf("DROP survived a fabric reset %0d cycles after it was delivered", k));
          if (domain == 1)
            ahb_write(REG_IRQ_ENABLE, 32'hFF);
          clear_status();
          wait_fab(SETTLE_FAB);
          ahb_read(REG_IRQ_STATUS, value);
          if (value != 0)
            fail($sformatf("IRQ_STATUS %h after clearing, %s reset %0d cycles into a transfer", value,
                           domain == 0 ? "core" : "fabric", k));

          // The crossing still carries the next event
          llr_queue.push_back(probe_beat());
          wait_source_idle();
          expect_status(8'h1 << ST_DROP);
        end
      end

      // Set up again and collect once
      commit_ok(cfg, 1'b1);
      status_allowed = (8'h1 << ST_DONE) | (8'h1 << ST_COMMIT_OK);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
    endtask

    // Smallest block of each modulation order on the most PRBs a retransmission can take,
    // and eight users of the smallest QPSK block sharing the cell
    task collect_corner(cell_config_t cfg, string what);
      sf_record sf;
      commit_ok(cfg);
      sf = send_subframe();
      wait_collected(sf);
      note($sformatf("%s: collected %0d cycles after the last beat", what, sf.ready_cycle - sf.last_cycle));
      wait_decoder_free();
      wait_uci_drained();
    endtask

    task test_corners();
      cell_config_t cfg = '0;
      sf_record overrun;
      sf_record next;
      int prbs[8] = '{3, 3, 3, 3, 3, 3, 3, 4};
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      status_allowed = 8'h0;
      cfg.cell_id = 58;
      cfg.subframe = 3;
      cfg.user_en = 8'h01;

      cfg.user[0] = make_user(25, 1, 1, 'h0A40, 40, 1, 0, 0, 0);
      collect_corner(cfg, "K 40 QPSK, 25 PRBs, rv 1");

      cfg.user[0] = make_user(25, 2, 1, 'h0A41, 168, 1, 0, 0, 0);
      collect_corner(cfg, "K 168 16QAM, 25 PRBs, rv 1");

      cfg.user[0] = make_user(20, 3, 3, 'h0A42, 432, 1, 0, 0, 0);
      collect_corner(cfg, "K 432 64QAM, 20 PRBs, rv 3");

      // The four-PRB user goes last: of the PRB splits and redundancy versions tried, this one
      // took longest to collect
      cfg.user_en = 8'hFF;
      for (int user = 0; user < USERS; user++)
        cfg.user[user] = make_user(prbs[user], 1, 3, 'h0B00 + user, 40, 1, 0, 0, 0);
      collect_corner(cfg, "eight users of K 40 QPSK, 25 PRBs, rv 3");

      // Four K = 40 blocks in one allocation is no LTE transport format, and the repetition
      // passes run past one symbol period. The next subframe abandons it with OVERRUN.
      cfg.user_en = 8'h01;
      cfg.user[0] = make_user(21, 3, 2, 'h0A43, 40, 4, 0, 0, 0);
      commit_ok(cfg);
      overrun = new_subframe(bench_pending);
      expect_subframe(overrun, 1'b0, UCI_NONE);
      push_beats(overrun, build_beats(overrun, 1'b0), 0, 1, 1'b0);
      wait_taken(overrun, 1);
      cfg.user[0] = make_user(21, 3, 2, 'h0A44, 6144, 2, 1, 4032, 32);
      commit_ok(cfg);
      wait_taken(overrun, overrun.beats_total);
      while (core_cycle < overrun.last_cycle + 8214)
        @(posedge core_clk);
      status_allowed[ST_OVERRUN] = 1'b1;
      next = send_subframe();
      wait_collected(next);
      if (overrun.ready_cycle >= 0)
        fail("the subframe of four K = 40 blocks raised dec_ready");
      wait_decoder_free();
      expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_DONE));
    endtask

    // Full ACK and RI vectors, with the symbols at the air interface's pace
    task test_uci_max();
      cell_config_t cfg = '0;
      sf_record sf;
      sf_record next;
      int result;
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      status_allowed = 8'h0;
      cfg.cell_id = 402;
      cfg.subframe = 8;
      cfg.user_en = 8'h01;

      // One above 48 nprb is refused in either field
      cfg.user[0] = with_uci(make_user(25, 2, 0, 'h51C0, 3072, 2, 0, 0, 0), 1201, 2, 1200, 2);
      commit(cfg, 1'b1, result);
      if (result != RESULT_REFUSED)
        fail("Q'_ACK of 1201 on 25 PRBs was accepted");
      cfg.user[0].q_ack = 1200;
      cfg.user[0].q_ri = 1201;
      commit(cfg, 1'b0, result);
      if (result != RESULT_REFUSED)
        fail("Q'_RI of 1201 on 25 PRBs was accepted");
      cfg.user[0].q_ri = 1200;
      commit_ok(cfg, 1'b0);

      uci_ready_percent = 100;
      symbol_period = 8214;
      sf = new_subframe(bench_pending);
      sf.collect_limit = 2600;
      expect_subframe(sf, 1'b1, UCI_FULL);
      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
      wait_taken(sf, 1);
      cfg.subframe = 9;
      commit_ok(cfg, 1'b0);

      // The next subframe starts one symbol period after the last beat
      next = new_subframe(bench_pending);
      next.collect_limit = 2600;
      wait_taken(sf, sf.beats_total);
      while (core_cycle < sf.last_cycle + 8214)
        @(posedge core_clk);
      expect_subframe(next, 1'b1, UCI_FULL);
      push_beats(next, build_beats(next, 1'b0), 0, 1, 1'b0);
      wait_collected(sf);
      wait_collected(next);
      wait_decoder_free();
      wait_uci_drained();
      uci_note(sf);
      uci_note(next);

      // 64QAM on 20 PRBs with full vectors and the smallest 64QAM block, held to one symbol period
      cfg.user[0] = with_uci(make_user(20, 3, 3, 'h51C1, 432, 1, 0, 0, 0), 960, 2, 960, 2);
      commit_ok(cfg);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      wait_uci_drained();
      uci_note(sf);
      symbol_period = 0;
      expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
    endtask

    // The same vectors with the symbols back to back. The ACK/RI pass then runs on well past the
    // last beat and collection misses one symbol period, so this test is run by hand only.
    task test_uci_burst();
      cell_config_t cfg = '0;
      sf_record sf;
      int cycles;
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      status_allowed = 8'h0;
      cfg.cell_id = 402;
      cfg.subframe = 8;
      cfg.user_en = 8'h01;
      cfg.user[0] = with_uci(make_user(25, 2, 0, 'h51C0, 3072, 2, 0, 0, 0), 1200, 2, 1200, 2);
      for (int n = 0; n < 2; n++) begin
        commit_ok(cfg);
        sf = send_subframe();
        sf.collect_limit = 20000;
        wait_collected(sf);
        wait_decoder_free();
        wait_uci_drained();
        uci_note(sf);
        cycles = int'(sf.ready_cycle - sf.last_cycle);
        if (cycles > 8200)
          fail($sformatf("subframe %0d collected %0d cycles after its last beat, over 8200", sf.id, cycles));
        cfg.user[0] = with_uci(make_user(20, 3, 3, 'h51C1, 432, 1, 0, 0, 0), 960, 2, 960, 2);
      end
    endtask

    function void uci_note(sf_record sf);
      note($sformatf("subframe %0d: %0d ACK/RI beats, the last %0d cycles after symbol 10 was in; collected %0d cycles after the last beat",
                     sf.id, sf.uci_received, sf.uci_last_cycle - sf.symbol10_cycle, sf.ready_cycle - sf.last_cycle));
    endfunction

    // Register access
    task test_ahb();
      bit [31:0] value;
      int ids[$];
      int write_id;
      int read_id;
      int unlisted[5] = '{'h01C, 'h0FC, 'h11C, 'h200, 'hFFC};
      cell_config_t cfg;
      sf_record sf;
      int result;

      // Reset values and unlisted addresses
      ahb_read(REG_ID, value);
      ahb_read(REG_COMMIT, value);
      ahb_read(REG_RESULT, value);
      ahb_read(REG_IRQ_STATUS, value);
      ahb_read(REG_IRQ_ENABLE, value);
      foreach (config_registers[i])
        void'(ahb_push(1'b0, config_registers[i], 32'h0));
      foreach (config_registers[i])
        void'(ahb_push(1'b0, config_registers[i] + 'h18, 32'h0));
      ids.push_back(ahb_push(1'b0, 'h01C, 32'h0));
      ids.push_back(ahb_push(1'b0, 'h0FC, 32'h0));
      ids.push_back(ahb_push(1'b0, 'h200, 32'h0));
      ids.push_back(ahb_push(1'b0, 'hFFC, 32'h0));
      ahb_wait(ids[$]);

      // Every register written with random bits and read back, each read right behind its write
      for (int pass = 0; pass < 3; pass++) begin
        foreach (config_registers[i]) begin
          void'(ahb_push(1'b1, config_registers[i], rng_bus.next()));
          void'(ahb_push(1'b0, config_registers[i], 32'h0));
        end
        void'(ahb_push(1'b1, REG_IRQ_ENABLE, rng_bus.next()));
        void'(ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0));
        void'(ahb_push(1'b1, REG_ID, rng_bus.next()));
        void'(ahb_push(1'b1, REG_RESULT, rng_bus.next()));
        void'(ahb_push(1'b1, 'h01C, rng_bus.next()));
        void'(ahb_push(1'b1, 'h118, rng_bus.next()));
        void'(ahb_push(1'b0, REG_ID, 32'h0));
        void'(ahb_push(1'b0, REG_RESULT, 32'h0));
        void'(ahb_push(1'b0, 'h01C, 32'h0));
        read_id = ahb_push(1'b0, 'h118, 32'h0);
        ahb_wait(read_id);
      end

      // Unlisted addresses in and beyond both register groups, each read right behind its write
      foreach (unlisted[i]) begin
        void'(ahb_push(1'b1, unlisted[i], rng_bus.next()));
        read_id = ahb_push(1'b0, unlisted[i], 32'h0);
      end
      ahb_wait(read_id);

      // Writing 0 to COMMIT starts nothing
      void'(ahb_push(1'b1, REG_COMMIT, 32'h0));
      for (int i = 0; i < 10; i++)
        read_id = ahb_push(1'b0, REG_COMMIT, 32'h0);
      ahb_wait(read_id);

      // Byte lanes and size are ignored: every access is a word access
      void'(ahb_push(1'b1, REG_CELL + 2, 32'h000A_01F0, 3'b000));
      read_id = ahb_push(1'b0, REG_CELL + 1, 32'h0, 3'b001);
      ahb_wait(read_id);
      if (ahb_read_data[read_id] != 32'h000A_01F0)
        fail("a byte write to CELL was not a word write");

      // An address phase without hsel does nothing
      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h0, 3'b010, 1'b0));
      read_id = ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0);
      ahb_wait(read_id);

      // Status bits, W1C and the interrupt
      cfg = small_config('h0AAA);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      commit_ok(cfg);
      cfg.user[0].nprb = 0;
      commit(cfg, 1'b0, result);
      cfg.user[0].nprb = 1;
      commit_ok(cfg, 1'b0);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      status_allowed[ST_DROP] = 1'b1;
      begin
        llr_beat_t stray = probe_beat(5);
        stray.symbol = 11;
        llr_queue.push_back(stray);
      end
      wait_source_idle();
      wait_fab(SETTLE_FAB);
      ahb_read(REG_IRQ_STATUS, value);
      if (value[7:0] != ((8'h1 << ST_DONE) | (8'h1 << ST_DROP) | (8'h1 << ST_COMMIT_OK) | (8'h1 << ST_COMMIT_REFUSED)))
        fail($sformatf("IRQ_STATUS %h after DONE, DROP, COMMIT_OK and COMMIT_REFUSED", value));
      if (irq !== 1'b0)
        fail("irq high with every enable clear");
      for (int b = 0; b < 8; b++) begin
        ahb_write(REG_IRQ_ENABLE, 32'h1 << b);
        wait_fab(3);
        if (irq !== value[b])
          fail($sformatf("irq %b with IRQ_STATUS %h and enable bit %0d", irq, value[7:0], b));
      end
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      ahb_write(REG_IRQ_STATUS, 32'h0);
      ahb_read(REG_IRQ_STATUS, last_status);
      if (last_status[7:0] != value[7:0])
        fail("writing 0 to IRQ_STATUS changed it");
      for (int b = 0; b < 8; b++) begin
        if (!value[b])
          continue;
        ahb_write(REG_IRQ_STATUS, 32'h1 << b);
        value[b] = 1'b0;
        read_id = ahb_push(1'b0, REG_IRQ_STATUS, 32'h0);
        ahb_wait(read_id);
        if (ahb_read_data[read_id][7:0] != value[7:0])
          fail($sformatf("IRQ_STATUS %h after clearing bit %0d, expected %h", ahb_read_data[read_id][7:0], b, value[7:0]));
        wait_fab(3);
        if (irq !== (value[7:0] != 0))
          fail("irq does not follow IRQ_STATUS");
      end

      // Writes to configuration registers wait for a commit in flight, reads never wait
      cfg.user[0].rnti = 'h0BBB;
      write_config(cfg, 1'b0);
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      write_id = ahb_push(1'b1, REG_CELL, 32'h0009_0155);
      read_id = ahb_push(1'b0, REG_COMMIT, 32'h0);
      ahb_wait(read_id);
      if (ahb_wait_states[write_id] == 0)
        fail("a CELL write during a commit was not held");
      if (ahb_read_data[read_id][0] !== 1'b0)
        fail("a held CELL write completed before the commit ended");
      finish_commit(result);
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();
      cfg = bench_pending;

      // User registers and USER_EN are held too
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      write_id = ahb_push(1'b1, REG_USER_BASE + REG_U_RNTI, 32'h0CCC);
      read_id = ahb_push(1'b0, REG_COMMIT, 32'h0);
      ahb_wait(read_id);
      if (ahb_wait_states[write_id] == 0 || ahb_read_data[read_id][0] !== 1'b0)
        fail("a user register write during a commit was not held to its end");
      finish_commit(result);
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      write_id = ahb_push(1'b1, REG_USER_EN, 32'h01);
      read_id = ahb_push(1'b0, REG_COMMIT, 32'h0);
      ahb_wait(read_id);
      if (ahb_wait_states[write_id] == 0 || ahb_read_data[read_id][0] !== 1'b0)
        fail("a USER_EN write during a commit was not held to its end");
      finish_commit(result);

      // A second commit write in flight is ignored
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      void'(ahb_push(1'b1, REG_USER_BASE + REG_U_RNTI, 32'h0DDD));
      finish_commit(result);
      for (int i = 0; i < 20; i++) begin
        ahb_read(REG_COMMIT, value);
        wait_fab(5);
      end
      sf = send_subframe();
      wait_collected(sf);
      wait_decoder_free();

      // Reads during a commit are never held
      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
      for (int i = 0; i < 30; i++)
        void'(ahb_push(1'b0, (i % 2 == 0) ? REG_CELL : REG_IRQ_STATUS, 32'h0));
      finish_commit(result);
      wait_uci_drained();
    endtask

  endclass

  // Run
  bench_steps steps = new;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_test = new(64'(seed) * 64'd1000003 + 64'd11);
    rng_source = new(64'(seed) * 64'd1000003 + 64'd12);
    rng_sink = new(64'(seed) * 64'd1000003 + 64'd13);
    rng_loader = new(64'(seed) * 64'd1000003 + 64'd14);
    rng_bus = new(64'(seed) * 64'd1000003 + 64'd15);
    if (self_test() != 0)
      fail("reference model failed its hand-worked cases");

    // From a random start a synchronized reset may already be low, so its registers see no
    // edge. A second reset pulse gives every synchronizer output a falling edge.
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(120.0);
    steps.avoid_edges();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(100.0);
    steps.avoid_edges();
    reset_armed = 1'b1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(120.0);
    steps.avoid_edges();
    fab_rst_n = 1'b1;
    #(13.0);
    steps.avoid_edges();
    core_rst_n = 1'b1;
    steps.wait_fab(4);

    case (test_name)
      "workload":     steps.test_workload();
      "users":        steps.test_users();
      "ratematch":    steps.test_ratematch();
      "eight_users":  steps.test_eight_users();
      "commit":       steps.test_commit();
      "decoder_hold": steps.test_decoder_hold();
      "errors":       steps.test_errors();
      "reset_traffic": steps.test_reset_traffic();
      "reset_commit": steps.test_reset_commit();
      "reset_status": steps.test_reset_status();
      "resets":       steps.test_resets();
      "ahb":          steps.test_ahb();
      "corners":      steps.test_corners();
      "uci_max":      steps.test_uci_max();
      "uci_burst":    steps.test_uci_burst();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    fork
      #(20_000_000.0);
      wait (abort_request);
    join_any
    if (!abort_request)
      fail("watchdog: the run did not end within 20 ms");
    finish_run();
  end

endmodule

