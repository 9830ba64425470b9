// Decoder read port. An address sampled at edge n reads the bank of its word
// parity in each stream during cycle n, and the words leave the output
// registers at n + 3. The port drives the bank requests from the cycle after
// dec_ready rises to the cycle after it falls, the crossbar at all other times.
module rdm_dec_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // decoder
  input  logic            dec_rd_en,
  input  logic [9:0]      dec_rd_addr,
  output logic [59:0]     dec_rd_sys,
  output logic [59:0]     dec_rd_par1,
  output logic [59:0]     dec_rd_par2,
  input  logic            dec_ready,

  // crossbar requests
  input  logic [5:0]      xbar_req,
  input  logic [5:0]      xbar_we,
  input  logic [6*9-1:0]  xbar_addr,

  // stream banks s0, s1, p0, p1, q0, q1
  input  logic [6*60-1:0] bank_rdata,
  output logic [5:0]      bank_req,
  output logic [5:0]      bank_we,
  output logic [6*9-1:0]  bank_addr
);

  logic       owned;
  logic       read;
  logic [9:0] address;
  logic       parity;
  logic [1:0] read_delay;
  logic [1:0] bank_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      read <= 1'b0;
      address <= '0;
      read_delay <= '0;
      bank_delay <= '0;
    end else begin
      owned <= dec_ready;
      read <= dec_rd_en && dec_ready;
      address <= dec_rd_addr;
      read_delay <= {read_delay[0], read};
      bank_delay <= {bank_delay[0], parity};
    end
  end

  assign parity = ^address;

  // Requests
  for (genvar k = 0; k < 6; k++) begin : g_bank
    assign bank_req[k] = owned ? read && parity == 1'(k % 2) : xbar_req[k];
    assign bank_we[k] = !owned && xbar_we[k];
    assign bank_addr[k*9 +: 9] = owned ? address[9:1] : xbar_addr[k*9 +: 9];
  end

  // Output words, held between reads
  // The gate also opens while the reset is held, so the reset value loads on
  // a clock edge as well and never waits for a read.
  logic out_clk;
  rdm_clock_gate u_out_gate (
    .clk     (clk),
    .en      (read_delay[1] || !rst_n),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_rd_sys <= '0;
      dec_rd_par1 <= '0;
      dec_rd_par2 <= '0;
    end else begin
      dec_rd_sys <= bank_delay[1] ? bank_rdata[1*60 +: 60] : bank_rdata[0*60 +: 60];
      dec_rd_par1 <= bank_delay[1] ? bank_rdata[3*60 +: 60] : bank_rdata[2*60 +: 60];
      dec_rd_par2 <= bank_delay[1] ? bank_rdata[5*60 +: 60] : bank_rdata[4*60 +: 60];
    end
  end

endmodule
