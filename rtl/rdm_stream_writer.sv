// Word assembly and bank access for one stream. Lanes collect in an open word
// until its last slot or its column's last position, and the closed word goes
// through a short queue to one masked write. On a repetition pass the word is
// read at cycle t and the saturated sum written at t + 3.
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

  // pieces of the accepted lane group
  input  logic        in_valid,
  input  logic        in_flush,
  input  logic [11:0] piece_mask [2],
  input  logic [59:0] piece_data [2],
  input  logic [9:0]  piece_word [2],
  input  logic        piece_repeat [2],
  input  logic        piece_close [2],

  // banks 0 and 1 of the stream
  input  logic [59:0] rdata [2],
  output logic        req [2],
  output logic        we [2],
  output logic [8:0]  addr [2],
  output logic [59:0] wdata [2],
  output logic [11:0] wmask [2]
);

  localparam int DEPTH = 6;

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return entry == 3'(DEPTH - 1) ? 3'd0 : entry + 3'd1;
  endfunction

  // Open word
  logic        open_valid;
  logic [9:0]  open_word;
  logic        open_repeat;
  logic [59:0] open_data;
  logic [11:0] open_mask;
  logic        piece_any [2];
  logic [9:0]  merged_word;
  logic        merged_repeat;
  logic [59:0] merged_data;
  logic [11:0] merged_mask;
  logic        close_merged;
  logic        close_next;

  assign open_valid = open_mask != 12'd0;
  assign piece_any[0] = piece_mask[0] != 12'd0;
  assign piece_any[1] = piece_mask[1] != 12'd0;
  assign merged_word = open_valid ? open_word : piece_word[0];
  assign merged_repeat = open_valid ? open_repeat : piece_repeat[0];
  assign merged_mask = open_mask | piece_mask[0];
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      merged_data[s*5 +: 5] = piece_mask[0][s] ? piece_data[0][s*5 +: 5] : open_data[s*5 +: 5];
    end
  end
  assign close_merged = in_valid && (open_valid || piece_any[0]) && (piece_close[0] || in_flush);
  assign close_next = in_valid && piece_any[1] && (piece_close[1] || in_flush);

  logic open_clk;
  rdm_clock_gate u_open_gate (
    .clk     (clk),
    .en      (in_valid || flush),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_mask <= '0;
    end else if (flush) begin
      open_mask <= '0;
    end else if (close_merged) begin
      open_mask <= close_next ? 12'd0 : piece_mask[1];
    end else begin
      open_mask <= merged_mask;
    end
  end

  always_ff @(posedge open_clk) begin
    if (close_merged) begin
      open_word <= piece_word[1];
      open_repeat <= piece_repeat[1];
      open_data <= piece_data[1];
    end else begin
      open_word <= merged_word;
      open_repeat <= merged_repeat;
      open_data <= merged_data;
    end
  end

  // Queue
  logic [8:0]  entry_address [DEPTH];
  logic        entry_bank [DEPTH];
  logic        entry_repeat [DEPTH];
  logic [59:0] entry_data [DEPTH];
  logic [11:0] entry_mask [DEPTH];
  logic [2:0]  write_entry;
  logic [2:0]  issue_entry;
  logic [2:0]  head_entry;
  logic [2:0]  held;
  logic [2:0]  waiting;

  // The first closed word goes to write_entry and a second one behind it.
  // Even and odd entries each take one fixed source, steered by the parity of
  // write_entry, so an entry needs no multiplexer of its own.
  logic        push_first;
  logic        push_second;
  logic [9:0]  first_word;
  logic        first_repeat;
  logic [59:0] first_data;
  logic [11:0] first_mask;
  logic [9:0]  even_word;
  logic        even_repeat;
  logic [59:0] even_data;
  logic [11:0] even_mask;
  logic [9:0]  odd_word;
  logic        odd_repeat;
  logic [59:0] odd_data;
  logic [11:0] odd_mask;
  logic        load [DEPTH];

  assign push_first = close_merged || close_next;
  assign push_second = close_merged && close_next;
  assign first_word = close_merged ? merged_word : piece_word[1];
  assign first_repeat = close_merged ? merged_repeat : piece_repeat[1];
  assign first_data = close_merged ? merged_data : piece_data[1];
  assign first_mask = close_merged ? merged_mask : piece_mask[1];
  assign even_word = write_entry[0] ? piece_word[1] : first_word;
  assign even_repeat = write_entry[0] ? piece_repeat[1] : first_repeat;
  assign even_data = write_entry[0] ? piece_data[1] : first_data;
  assign even_mask = write_entry[0] ? piece_mask[1] : first_mask;
  assign odd_word = write_entry[0] ? first_word : piece_word[1];
  assign odd_repeat = write_entry[0] ? first_repeat : piece_repeat[1];
  assign odd_data = write_entry[0] ? first_data : piece_data[1];
  assign odd_mask = write_entry[0] ? first_mask : piece_mask[1];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  address;
    logic        bank;
    logic        repeat_pass;
    logic [59:0] data;
    logic [11:0] mask;

    assign load[e] = (push_first && write_entry == 3'(e))
                     || (push_second && next_entry(write_entry) == 3'(e));
    rdm_clock_gate u_gate (
      .clk     (clk),
      .en      (load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      address <= e % 2 == 0 ? even_word[9:1] : odd_word[9:1];
      bank <= e % 2 == 0 ? ^even_word : ^odd_word;
      repeat_pass <= e % 2 == 0 ? even_repeat : odd_repeat;
      data <= e % 2 == 0 ? even_data : odd_data;
      mask <= e % 2 == 0 ? even_mask : odd_mask;
    end
    assign entry_address[e] = address;
    assign entry_bank[e] = bank;
    assign entry_repeat[e] = repeat_pass;
    assign entry_data[e] = data;
    assign entry_mask[e] = mask;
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
      if (push_second) begin
        write_entry <= next_entry(next_entry(write_entry));
      end else if (push_first) begin
        write_entry <= next_entry(write_entry);
      end
      if (issue_read || issue_write) begin
        issue_entry <= next_entry(issue_entry);
      end
      if (retire) begin
        head_entry <= next_entry(head_entry);
      end
      held <= held + 3'(push_first) + 3'(push_second) - 3'(retire);
      waiting <= waiting + 3'(push_first) + 3'(push_second) - 3'(issue_read || issue_write);
      read_stage[0] <= issue_read;
      bank_stage[0] <= candidate_bank;
      read_stage[1] <= read_stage[0];
      bank_stage[1] <= bank_stage[0];
      read_stage[2] <= read_stage[1];
      bank_stage[2] <= bank_stage[1];
    end
  end

  // Room for the two words a group can close, counting this cycle's retire
  assign room = held - 3'(retire) <= 3'(DEPTH - 2);
  assign idle = !open_valid && held == 3'd0;

  // Bank requests
  // Address, data and mask follow the head entry whenever the bank is not
  // written, because the bank ignores them then.
  logic        sum_due [2];
  logic        write_due [2];
  logic        read_due [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign sum_due[b] = read_stage[2] && bank_stage[2] == 1'(b);
    assign write_due[b] = issue_write && candidate_bank == 1'(b);
    assign read_due[b] = issue_read && candidate_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req[b] <= 1'b0;
        we[b] <= 1'b0;
      end else begin
        req[b] <= !flush && (clear || sum_due[b] || write_due[b] || read_due[b]);
        we[b] <= !flush && (clear || sum_due[b] || write_due[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        addr[b] <= clear_address;
        wdata[b] <= '0;
        wmask[b] <= '1;
      end else begin
        addr[b] <= read_due[b] ? entry_address[issue_entry] : entry_address[head_entry];
        wdata[b] <= sum_due[b] ? sum : entry_data[head_entry];
        wmask[b] <= entry_mask[head_entry];
      end
    end
  end

endmodule
