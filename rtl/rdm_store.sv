// Deinterleave store port: word w lies in SRAM w mod 3 at address floor(w/3). A beat's
// write takes two cycles (words w..w+2 in all three SRAMs, then w+3), and a row read of
// four to six words also takes two; the store takes one request at a time, and a read
// wins over a write in the same cycle. Read data returns four cycles after the request
// is taken: the first three words from a register, the rest straight from the SRAM
// wrappers' output registers. It then holds until two cycles after the next read is
// taken, so the reader may pick it up late.
module rdm_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write of one slot in four consecutive words
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [10:0]  wr_word,
  input  logic [3:0]   wr_slot,
  input  logic [19:0]  wr_llr,

  // row read of up to six consecutive words
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [10:0]  rd_word,
  input  logic [2:0]   rd_count,
  output logic         rd_data_valid,
  output logic [359:0] rd_data,

  // u_store0..2 request buses, SRAM s in bits [s*9 +: 9] and [s*60 +: 60]
  output logic [2:0]   sram_req,
  output logic [2:0]   sram_we,
  output logic [26:0]  sram_addr,
  output logic [179:0] sram_wdata,
  output logic [179:0] sram_wmask,
  input  logic [179:0] sram_rdata
);

  logic        second;
  logic [2:0]  second_req;
  logic [4:0]  llr_last;
  logic        take_rd;
  logic        take_wr;
  logic [10:0] word;
  logic [8:0]  quotient;
  logic [1:0]  rotation;

  logic [4:0]  sram_llr [3];
  logic [11:0] slot_mask;

  assign rd_ready = !second;
  assign wr_ready = !second && !rd_valid;
  assign take_rd  = rd_valid && !second;
  assign take_wr  = wr_valid && !second && !rd_valid;

  assign word     = rd_valid ? rd_word : wr_word;
  assign quotient = 9'(word / 11'd3);
  assign rotation = 2'(word % 11'd3);

  // word offset i of the request that SRAM s takes in the first cycle
  logic [1:0] offset [3];
  logic [2:0] first_req;
  logic [2:0] next_second_req;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      offset[s] = 2'((s + 3 - int'(rotation)) % 3);
      if (take_rd) begin
        first_req[s]       = ({1'b0, offset[s]} < rd_count);
        next_second_req[s] = ({1'b0, offset[s]} + 3'd3 < rd_count);
      end else begin
        first_req[s]       = take_wr;
        next_second_req[s] = take_wr && (offset[s] == 2'd0);
      end
    end
  end

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second     <= 1'b0;
      second_req <= '0;
      llr_last   <= '0;
      sram_req   <= '0;
      sram_we    <= '0;
      sram_addr  <= '0;
      slot_mask  <= '0;
      for (int s = 0; s < 3; s++) begin
        sram_llr[s] <= '0;
      end
    end else if (second) begin
      second   <= 1'b0;
      sram_req <= second_req;
      for (int s = 0; s < 3; s++) begin
        sram_addr[s*9 +: 9] <= sram_addr[s*9 +: 9] + 9'd1;
        sram_llr[s]         <= llr_last;
      end
    end else begin
      second     <= |next_second_req;
      second_req <= next_second_req;
      llr_last   <= wr_llr[19:15];
      sram_req   <= first_req;
      sram_we    <= {3{take_wr}};
      slot_mask  <= 12'd1 << wr_slot;
      for (int s = 0; s < 3; s++) begin
        sram_addr[s*9 +: 9] <= quotient + {8'd0, (s < int'(rotation))};
        sram_llr[s]         <= wr_llr[5*offset[s] +: 5];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sram_wdata[s*60 +: 60] = {12{sram_llr[s]}};
      for (int j = 0; j < 12; j++) begin
        sram_wmask[s*60 + 5*j +: 5] = {5{slot_mask[j]}};
      end
    end
  end

  // read return: the first three words are held, rotated into request order
  logic [3:0]   return_valid;
  logic [1:0]   return_rotation [4];
  logic [179:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        return_rotation[i] <= '0;
      end
    end else begin
      return_valid <= {return_valid[2:0], take_rd};
      if (take_rd) begin
        return_rotation[0] <= rotation;
      end
      for (int i = 1; i < 4; i++) begin
        if (return_valid[i-1]) begin
          return_rotation[i] <= return_rotation[i-1];
        end
      end
    end
  end

  // Nothing reads the held words before a read has filled them, so they need no reset.
  logic held_clk;

  rdm_clock_gate u_held_gate (
    .clk     (clk),
    .en      (return_valid[2]),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  // word i of the result is SRAM (rotation + i) mod 3; rotation 3 never occurs
  // and is taken as 0, as that formula gives
  function automatic logic [179:0] request_order(input logic [179:0] words, input logic [1:0] word_rotation);
    case (word_rotation)
      2'd1:    return {words[59:0], words[179:120], words[119:60]};
      2'd2:    return {words[119:60], words[59:0], words[179:120]};
      default: return words;
    endcase
  endfunction

  always_ff @(posedge held_clk) begin
    held <= request_order(sram_rdata, return_rotation[2]);
  end

  assign rd_data_valid = return_valid[3];
  assign rd_data = {request_order(sram_rdata, return_rotation[3]), held};

endmodule
