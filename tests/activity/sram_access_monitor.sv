// Counts the accesses of the nine SRAMs over a bench run and writes them as a CSV
module sram_access_monitor (
  input logic       clk,
  input logic       rst_n,

  // memory enables at the macro pins, bit m for macro m of MACROS
  input logic [8:0] read_enable,
  input logic [8:0] write_enable,

  // store: a row request taken, and the row reader taking a returned row
  input logic       store_take,
  input logic       store_capture,

  // banks s0, s1, p0, p1, q0, q1: a register that takes the bank's output
  // word this cycle, and the crossbar's clear
  input logic [5:0] bank_capture,
  input logic [2:0] stream_clear
);

  localparam string MACROS [9] = '{"u_store0", "u_store1", "u_store2",
                                   "u_bank_s0", "u_bank_s1", "u_bank_p0",
                                   "u_bank_p1", "u_bank_q0", "u_bank_q1"};

  longint unsigned reads [9];
  longint unsigned writes [9];
  longint unsigned clear_writes [9];
  longint unsigned unused_reads [9];
  longint unsigned cycles;

  // Counting stops at +access_end_ns, the end of sign-off's power window,
  // where the run goes on past it; 0 counts the whole run
  real             end_ns;

  // Store: the reads of one request are used when the row reader takes its
  // row before the store takes the next request.
  longint unsigned request_reads [3];
  logic            request_taken;

  // Banks: a read's word reaches the wrapper's output register at the next
  // edge and stays there until the edge after the macro's next read. It is
  // used when a consumer takes the bank's word within that time.
  logic [5:0]      read_pending;
  logic [5:0]      word_held;
  logic [5:0]      word_used;
  logic [2:0]      clear_launch;

  initial begin
    for (int m = 0; m < 9; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      clear_writes[m] = 0;
      unused_reads[m] = 0;
    end
    for (int s = 0; s < 3; s++) begin
      request_reads[s] = 0;
    end
    cycles = 0;
    if (!$value$plusargs("access_end_ns=%f", end_ns)) begin
      end_ns = 0.0;
    end
    request_taken = 0;
    read_pending = '0;
    word_held = '0;
    word_used = '0;
    clear_launch = '0;
  end

  function automatic void close_request(bit used);
    for (int s = 0; s < 3; s++) begin
      if (!used) begin
        unused_reads[s] += request_reads[s];
      end
      request_reads[s] = 0;
    end
  endfunction

  function automatic void close_word(int bank);
    if (word_held[bank] && !word_used[bank]) begin
      unused_reads[3 + bank] += 1;
    end
  endfunction

  always @(posedge clk) if (end_ns == 0.0 || $realtime < end_ns) begin
    cycles += 1;
    for (int m = 0; m < 9; m++) begin
      reads[m] += 64'(read_enable[m]);
      writes[m] += 64'(write_enable[m]);
    end

    // Store rows
    if (store_capture) begin
      request_taken = 0;
      close_request(1);
    end
    if (store_take) begin
      if (request_taken) begin
        close_request(0);
      end
      request_taken = 1;
    end
    for (int s = 0; s < 3; s++) begin
      request_reads[s] += 64'(read_enable[s]);
    end

    // Bank words, in the order of the edge: the consumer samples the word
    // that the output register held before it, then the register loads
    // the word of a read at the edge before.
    for (int bank = 0; bank < 6; bank++) begin
      if (bank_capture[bank]) begin
        word_used[bank] = 1;
      end
      if (read_pending[bank]) begin
        close_word(bank);
        word_held[bank] = 1;
        word_used[bank] = 0;
      end
      read_pending[bank] = read_enable[3 + bank];
      if (write_enable[3 + bank] && clear_launch[bank / 2]) begin
        clear_writes[3 + bank] += 1;
      end
    end

    // A clear sampled at this edge loads the writers' request registers,
    // which the wrapper launches into the macro at the next edge.
    clear_launch = stream_clear;
  end

  final begin
    int file;
    string path;
    if (!$value$plusargs("access_csv=%s", path)) begin
      path = "sram_accesses.csv";
    end
    if (request_taken) begin
      close_request(0);
    end
    for (int bank = 0; bank < 6; bank++) begin
      close_word(bank);
      if (read_pending[bank]) begin
        unused_reads[3 + bank] += 1;
      end
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("MONITOR FAIL cannot write %s", path);
    end else begin
      $fdisplay(file, "macro,reads,writes,clear_writes,unused_reads,cycles,time_ns");
      for (int m = 0; m < 9; m++) begin
        $fdisplay(file, "%s,%0d,%0d,%0d,%0d,%0d,%0.3f", MACROS[m], reads[m], writes[m], clear_writes[m],
                  unused_reads[m], cycles, end_ns == 0.0 ? $realtime : end_ns);
      end
      $fclose(file);
      $display("MONITOR wrote %s", path);
    end
  end

endmodule
