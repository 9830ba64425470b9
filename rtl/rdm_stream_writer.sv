// Bank access for one stream. Closed words wait in a short queue and go out
// in order, one a cycle, each as one write with its slot mask. On a
// repetition pass the word is read at cycle t and the saturated sum written
// at t + 3, and its queue entry is kept until then.
module rdm_stream_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        flush,
  input  logic        clear,
  input  logic [8:0]  clear_address,
  output logic        room,
  output logic        idle,

  // closed word
  input  logic        in_valid,
  input  logic [9:0]  in_address,
  input  logic        in_repeat,
  input  logic [59:0] in_data,
  input  logic [11:0] in_mask,

  // banks 0 and 1 of the stream; one write a cycle at most, so they share
  // the write data and mask
  input  logic [59:0] rdata [2],
  output logic        req [2],
  output logic        we [2],
  output logic [8:0]  addr [2],
  output logic [59:0] wdata,
  output logic [11:0] wmask
);

  localparam int DEPTH = 5;

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return entry == 3'(DEPTH - 1) ? 3'd0 : entry + 3'd1;
  endfunction

  // Queue
  // The arrays span all eight values of the 3-bit entry pointers, with the
  // three entries past DEPTH tied to zero. The pointers wrap at DEPTH - 1, so
  // those entries are never selected, and every read of the arrays is defined.
  localparam int SPAN = 8;

  logic [8:0]  entry_address [SPAN];
  logic        entry_bank [SPAN];
  logic        entry_repeat [SPAN];
  logic [59:0] entry_data [SPAN];
  logic [11:0] entry_mask [SPAN];
  logic [2:0]  write_entry;
  logic [2:0]  issue_entry;
  logic [2:0]  head_entry;
  logic [2:0]  held;
  logic [2:0]  waiting;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  address;
    logic        bank;
    logic        repeat_pass;
    logic [59:0] data;
    logic [11:0] mask;

    rdm_clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid && write_entry == 3'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      address <= in_address[9:1];
      bank <= ^in_address;
      repeat_pass <= in_repeat;
      data <= in_data;
      mask <= in_mask;
    end
    assign entry_address[e] = address;
    assign entry_bank[e] = bank;
    assign entry_repeat[e] = repeat_pass;
    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
  end

  for (genvar e = DEPTH; e < SPAN; e++) begin : g_unused_entry
    assign entry_address[e] = '0;
    assign entry_bank[e] = 1'b0;
    assign entry_repeat[e] = 1'b0;
    assign entry_data[e] = '0;
    assign entry_mask[e] = '0;
  end

  // Issue and sum
  // A read never needs the data of a queued write: the write masks keep the
  // other slots of the word, and a slot comes back only a whole pass later.
  logic        read_stage [3];
  logic        bank_stage [3];
  logic        candidate_bank;
  logic        candidate_repeat;
  logic        in_flight;
  logic        issue_read;
  logic        issue_write;
  logic        retire;
  logic [59:0] sum;
  logic [59:0] old_data;

  assign candidate_bank = entry_bank[issue_entry];
  assign candidate_repeat = entry_repeat[issue_entry];
  assign in_flight = read_stage[0] || read_stage[1] || read_stage[2];
  assign issue_read = waiting != 3'd0 && candidate_repeat && !clear
                      && !(read_stage[2] && bank_stage[2] == candidate_bank);
  assign issue_write = waiting != 3'd0 && !candidate_repeat && !clear && !in_flight;
  assign retire = read_stage[2] || issue_write;
  assign old_data = bank_stage[2] ? rdata[1] : rdata[0];

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      logic signed [5:0] total;
      total = 6'(signed'(old_data[s*5 +: 5])) + 6'(signed'(entry_data[head_entry][s*5 +: 5]));
      if (total > 6'sd15) begin
        sum[s*5 +: 5] = 5'd15;
      end else if (total < -6'sd15) begin
        sum[s*5 +: 5] = 5'b10001;
      end else begin
        sum[s*5 +: 5] = total[4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
      issue_entry <= '0;
      head_entry <= '0;
      held <= '0;
      waiting <= '0;
      for (int k = 0; k < 3; k++) begin
        read_stage[k] <= 1'b0;
        bank_stage[k] <= 1'b0;
      end
    end else if (flush) begin
      write_entry <= '0;
      issue_entry <= '0;
      head_entry <= '0;
      held <= '0;
      waiting <= '0;
      for (int k = 0; k < 3; k++) begin
        read_stage[k] <= 1'b0;
      end
    end else begin
      if (in_valid) begin
        write_entry <= next_entry(write_entry);
      end
      if (issue_read || issue_write) begin
        issue_entry <= next_entry(issue_entry);
      end
      if (retire) begin
        head_entry <= next_entry(head_entry);
      end
      held <= held + 3'(in_valid) - 3'(retire);
      waiting <= waiting + 3'(in_valid) - 3'(issue_read || issue_write);
      read_stage[0] <= issue_read;
      bank_stage[0] <= candidate_bank;
      read_stage[1] <= read_stage[0];
      bank_stage[1] <= bank_stage[0];
      read_stage[2] <= read_stage[1];
      bank_stage[2] <= bank_stage[1];
    end
  end

  // Room for one more word, counting this cycle's retire
  assign room = held - 3'(retire) <= 3'(DEPTH - 1);
  assign idle = held == 3'd0;

  // Bank requests
  // Address, data and mask follow the head entry whenever the bank is not
  // written, because the bank ignores them then.
  logic sum_due [2];
  logic write_due [2];
  logic read_due [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign sum_due[b] = read_stage[2] && bank_stage[2] == 1'(b);
    assign write_due[b] = issue_write && candidate_bank == 1'(b);
    assign read_due[b] = issue_read && candidate_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req[b] <= 1'b0;
        we[b] <= 1'b0;
      end else begin
        req[b] <= clear || (!flush && (sum_due[b] || write_due[b] || read_due[b]));
        we[b] <= clear || (!flush && (sum_due[b] || write_due[b]));
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        addr[b] <= clear_address;
      end else begin
        addr[b] <= read_due[b] ? entry_address[issue_entry] : entry_address[head_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wdata <= '0;
      wmask <= '1;
    end else begin
      wdata <= read_stage[2] ? sum : entry_data[head_entry];
      wmask <= entry_mask[head_entry];
    end
  end

endmodule
