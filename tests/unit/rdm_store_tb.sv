// Unit test of rdm_store: random writes and row reads against a word model,
// read-over-write arbitration and the fixed read latency
`timescale 1ns / 1ps
module rdm_store_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [10:0]  wr_word = '0;
  logic [3:0]   wr_slot = '0;
  logic [19:0]  wr_llr = '0;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [10:0]  rd_word = '0;
  logic [2:0]   rd_count = '0;
  logic         rd_data_valid;
  logic [359:0] rd_data;
  logic [2:0]   sram_req;
  logic [2:0]   sram_we;
  logic [26:0]  sram_addr;
  logic [179:0] sram_wdata;
  logic [179:0] sram_wmask;
  logic [179:0] sram_rdata;

  rdm_store dut (.*);

  always #5 clk = !clk;

  // watchdog
  initial begin
    #(500_000 * 10);
    $display("FAIL rdm_store_tb: time-out");
    $fatal(1, "time-out");
  end

  // SRAM wrappers: the request of cycle n acts at edge n+1, data is out after edge n+2
  logic [59:0] memory [3][512];
  logic [59:0] array_out [3];
  logic [2:0]  read_done;

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      read_done[s] <= sram_req[s] && !sram_we[s];
      if (sram_req[s]) begin
        if (sram_we[s]) begin
          memory[s][sram_addr[s*9 +: 9]] <= (memory[s][sram_addr[s*9 +: 9]] & ~sram_wmask[s*60 +: 60])
                                            | (sram_wdata[s*60 +: 60] & sram_wmask[s*60 +: 60]);
        end else begin
          array_out[s] <= memory[s][sram_addr[s*9 +: 9]];
        end
      end
      if (read_done[s]) begin
        sram_rdata[s*60 +: 60] <= array_out[s];
      end
    end
  end

  // reference words, updated in the order the store takes requests
  logic [59:0] model [1536];
  typedef struct {
    int           taken_at;
    int           count;
    logic [359:0] data;
  } read_t;
  read_t pending [$];
  int    cycle = 0;
  int    errors = 0;
  int    reads_checked = 0;
  int    writes_taken = 0;
  int    collisions = 0;

  // read data must hold until two cycles after the next read is taken
  logic [359:0] last_data;
  logic [359:0] last_mask;
  logic         holding = 1'b0;
  int           next_taken_at = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_valid && rd_ready) begin
      read_t r;
      r.taken_at = cycle;
      r.count    = int'(rd_count);
      r.data     = '0;
      for (int i = 0; i < r.count; i++) begin
        r.data[i*60 +: 60] = model[int'(rd_word) + i];
      end
      pending.push_back(r);
      if (wr_valid) begin
        collisions++;
        if (wr_ready) begin
          $error("write taken beside a read");
          errors++;
        end
      end
    end
    if (wr_valid && wr_ready) begin
      writes_taken++;
      for (int i = 0; i < 4; i++) begin
        model[int'(wr_word) + i][5*int'(wr_slot) +: 5] = wr_llr[5*i +: 5];
      end
    end
    if (rd_data_valid) begin
      read_t r;
      logic [359:0] mask;
      r = pending.pop_front();
      mask = '0;
      for (int i = 0; i < r.count; i++) begin
        mask[i*60 +: 60] = '1;
      end
      if (cycle - r.taken_at != 4) begin
        $error("read returned after %0d cycles", cycle - r.taken_at);
        errors++;
      end
      if ((rd_data & mask) !== r.data) begin
        $error("read data mismatch, %0d words", r.count);
        errors++;
      end
      reads_checked++;
      last_data     = rd_data & mask;
      last_mask     = mask;
      holding       = 1'b1;
      next_taken_at = (pending.size() != 0) ? pending[0].taken_at : -1;
    end else if (holding) begin
      if (next_taken_at >= 0 && cycle - next_taken_at > 2) begin
        holding = 1'b0;
      end else if ((rd_data & last_mask) !== last_data) begin
        $error("read data changed before the next read");
        errors++;
      end
    end
    if (rd_valid && rd_ready && holding && next_taken_at < 0) begin
      next_taken_at = cycle;
    end
  end

  // handshakes as seen at the clock edge
  logic wr_taken = 1'b0;
  logic rd_taken = 1'b0;

  always @(posedge clk) begin
    wr_taken <= wr_valid && wr_ready;
    rd_taken <= rd_valid && rd_ready;
  end

  task automatic write_beat(input int word, input int slot);
    wr_valid = 1'b1;
    wr_word  = 11'(word);
    wr_slot  = 4'(slot);
    wr_llr   = 20'($urandom());
    do begin
      @(posedge clk);
      #1;
    end while (!wr_taken);
    wr_valid = 1'b0;
  endtask

  task automatic read_row(input int word, input int count);
    rd_valid = 1'b1;
    rd_word  = 11'(word);
    rd_count = 3'(count);
    do begin
      @(posedge clk);
      #1;
    end while (!rd_taken);
    rd_valid = 1'b0;
  endtask

  initial begin
    for (int s = 0; s < 3; s++) begin
      for (int a = 0; a < 512; a++) begin
        memory[s][a] = '0;
      end
    end
    for (int w = 0; w < 1536; w++) begin
      model[w] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #1;

    // fill every slot of a few rows in each rotation, then read them back
    for (int w = 0; w < 48; w += 4) begin
      for (int j = 0; j < 12; j++) begin
        write_beat(w, j);
      end
    end
    for (int w = 0; w < 42; w++) begin
      read_row(w, 1 + (w % 6));
    end
    write_beat(1532, 11);
    read_row(1530, 6);

    // short reads take one cycle each, long reads and writes two
    begin
      int start;
      @(posedge clk);
      #1;
      start = cycle;
      for (int i = 0; i < 20; i++) begin
        read_row(3 * i + 1, 1 + (i % 3));
      end
      if (cycle - start != 20) begin
        $error("20 short reads took %0d cycles", cycle - start);
        errors++;
      end
      @(posedge clk);
      #1;
      start = cycle;
      for (int i = 0; i < 10; i++) begin
        read_row(6 * i + 2, 4 + (i % 3));
      end
      if (cycle - start != 19) begin
        $error("10 long reads took %0d cycles", cycle - start);
        errors++;
      end
      @(posedge clk);
      #1;
      start = cycle;
      for (int i = 0; i < 10; i++) begin
        write_beat(4 * i + 100, i);
      end
      if (cycle - start != 19) begin
        $error("10 writes took %0d cycles", cycle - start);
        errors++;
      end
    end

    // random traffic from two independent requesters
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          if ($urandom_range(0, 2) == 0) begin
            @(posedge clk);
            #1;
          end
          write_beat($urandom_range(0, 1532), $urandom_range(0, 11));
        end
      end
      begin
        for (int i = 0; i < 400; i++) begin
          repeat ($urandom_range(0, 3)) begin
            @(posedge clk);
            #1;
          end
          read_row($urandom_range(0, 1530), $urandom_range(1, 6));
        end
      end
    join

    repeat (10) @(posedge clk);
    if (pending.size() != 0) begin
      $error("%0d reads never returned", pending.size());
      errors++;
    end
    if (errors == 0 && collisions > 20) begin
      $display("PASS rdm_store_tb: %0d reads, %0d writes, %0d read-write collisions",
               reads_checked, writes_taken, collisions);
    end else begin
      $display("FAIL rdm_store_tb: %0d errors, %0d collisions", errors, collisions);
    end
    $finish;
  end

endmodule
