// Lane crossbar and bank ownership. We place the lanes of each group into four
// piece words (two channels, two pieces) and hand them to the stream writers:
// channel 0 to stream 0 on systematic rows and stream 1 on parity rows, channel
// 1 to stream 2. The banks are cleared after reset and after each release.
module rdm_lane_xbar #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // bank writes from bit collection
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [LANES-1:0]     wr_lane_valid,
  input  logic [LANES-1:0]     wr_lane_chan,
  input  logic [LANES-1:0]     wr_lane_piece,
  input  logic [LANES*4-1:0]   wr_lane_slot,
  input  logic [LANES*5-1:0]   wr_lane_llr,
  input  logic                 wr_parity,
  input  logic [39:0]          wr_word,
  input  logic [3:0]           wr_repeat,
  input  logic [3:0]           wr_close,
  input  logic                 wr_flush,
  input  logic                 wr_last,

  // subframe control
  input  logic                 publish,
  input  logic                 abandon,
  input  logic                 dec_release,
  output logic                 bank_free,
  output logic                 bank_wait_release,
  output logic                 collect_done,
  output logic                 dec_ready,

  // stream banks s0, s1, p0, p1, q0, q1
  input  logic [6*60-1:0]      bank_rdata,
  output logic [5:0]           bank_req,
  output logic [5:0]           bank_we,
  output logic [6*9-1:0]       bank_addr,
  output logic [6*60-1:0]      bank_wdata,
  output logic [6*60-1:0]      bank_wmask
);

  typedef enum logic [1:0] {
    CLEAR,
    FREE,
    BUSY,
    DECODER
  } owner_t;

  owner_t     owner;
  logic [8:0] clear_address;
  logic       accept;
  logic       finishing;
  logic [2:0] room;
  logic [2:0] idle;

  assign wr_ready = (owner == FREE || owner == BUSY) && room == 3'b111;
  assign accept = wr_valid && wr_ready && !abandon;

  // Piece words
  logic [11:0] piece_mask [2][2];
  logic [59:0] piece_data [2][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < 2; p++) begin
        piece_mask[c][p] = '0;
        piece_data[c][p] = '0;
        for (int i = 0; i < LANES; i++) begin
          if (wr_lane_valid[i] && wr_lane_chan[i] == 1'(c) && wr_lane_piece[i] == 1'(p)) begin
            for (int s = 0; s < 12; s++) begin
              if (wr_lane_slot[i*4 +: 4] == 4'(s)) begin
                piece_mask[c][p][s] = 1'b1;
                piece_data[c][p][s*5 +: 5] = piece_data[c][p][s*5 +: 5] | wr_lane_llr[i*5 +: 5];
              end
            end
          end
        end
      end
    end
  end

  // Stream writers
  for (genvar st = 0; st < 3; st++) begin : g_stream
    localparam int CHAN = st == 2 ? 1 : 0;
    logic        active;
    logic [11:0] mask [2];
    logic [59:0] data [2];
    logic [9:0]  word [2];
    logic        repeat_pass [2];
    logic        close [2];
    logic [59:0] rdata [2];
    logic        req [2];
    logic        we [2];
    logic [8:0]  addr [2];
    logic [59:0] wdata [2];
    logic [11:0] wmask [2];

    assign active = st == 0 ? !wr_parity : st == 1 ? wr_parity : 1'b1;
    for (genvar p = 0; p < 2; p++) begin : g_piece
      assign mask[p] = active ? piece_mask[CHAN][p] : 12'd0;
      assign data[p] = piece_data[CHAN][p];
      assign word[p] = wr_word[(CHAN*2+p)*10 +: 10];
      assign repeat_pass[p] = wr_repeat[CHAN*2+p];
      assign close[p] = active && wr_close[CHAN*2+p];
    end

    rdm_stream_writer u_writer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .flush         (abandon),
      .clear         (owner == CLEAR),
      .clear_address (clear_address),
      .room          (room[st]),
      .idle          (idle[st]),
      .in_valid      (accept),
      .in_flush      (wr_flush),
      .piece_mask    (mask),
      .piece_data    (data),
      .piece_word    (word),
      .piece_repeat  (repeat_pass),
      .piece_close   (close),
      .rdata         (rdata),
      .req           (req),
      .we            (we),
      .addr          (addr),
      .wdata         (wdata),
      .wmask         (wmask)
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank
      localparam int K = st * 2 + b;
      assign rdata[b] = bank_rdata[K*60 +: 60];
      assign bank_req[K] = req[b];
      assign bank_we[K] = we[b];
      assign bank_addr[K*9 +: 9] = addr[b];
      assign bank_wdata[K*60 +: 60] = wdata[b];
      for (genvar s = 0; s < 12; s++) begin : g_slot
        assign bank_wmask[K*60+s*5 +: 5] = {5{wmask[b][s]}};
      end
    end
  end

  // Ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= CLEAR;
      clear_address <= '0;
      finishing <= 1'b0;
      collect_done <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      collect_done <= 1'b0;
      case (owner)
        CLEAR: begin
          clear_address <= clear_address + 9'd1;
          if (clear_address == 9'd511) begin
            owner <= FREE;
          end
        end
        FREE, BUSY: begin
          if (publish) begin
            owner <= DECODER;
            dec_ready <= 1'b1;
            finishing <= 1'b0;
          end else if (abandon) begin
            if (owner == BUSY) begin
              owner <= CLEAR;
            end
            finishing <= 1'b0;
          end else begin
            if (accept) begin
              owner <= BUSY;
            end
            if (accept && wr_last) begin
              finishing <= 1'b1;
            end else if (finishing && idle == 3'b111) begin
              finishing <= 1'b0;
              collect_done <= 1'b1;
            end
          end
        end
        default: begin
          if (dec_release) begin
            owner <= CLEAR;
            dec_ready <= 1'b0;
          end
        end
      endcase
    end
  end

  assign bank_free = owner == FREE;
  assign bank_wait_release = owner == DECODER;

endmodule
