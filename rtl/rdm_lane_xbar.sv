// Lane crossbar and bank ownership. We place the lanes of each group into four
// piece words (two channels, two pieces), assemble each channel's words and
// hand them to the stream writers: channel 0 to stream 0 on systematic rows
// and stream 1 on parity rows, channel 1 to stream 2. The banks are cleared
// after reset and after each release.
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
  input  logic [1:0]           wr_close,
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

  // stream banks s0, s1, p0, p1, q0, q1; write data and mask per stream
  input  logic [6*60-1:0]      bank_rdata,
  output logic [5:0]           bank_req,
  output logic [5:0]           bank_we,
  output logic [6*9-1:0]       bank_addr,
  output logic [3*60-1:0]      bank_wdata,
  output logic [3*60-1:0]      bank_wmask
);

  typedef enum logic [1:0] {
    CLEAR,
    FREE,
    BUSY,
    DECODER
  } owner_t;

  owner_t     owner;
  logic [8:0] clear_address;
  logic       clear_last;
  logic       accept;
  logic       finishing;
  logic [2:0] room;
  logic [2:0] idle;

  // Abandon arrives straight from control logic, so we take it a cycle late
  logic abandoned;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else begin
      abandoned <= abandon;
    end
  end

  // A group closes words only of the streams on its rows, because every
  // stream's open word closes at its column's end. A flush group may close all.
  assign wr_ready = (owner == FREE || owner == BUSY)
                    && (wr_flush ? room == 3'b111 : wr_parity ? room[1] && room[2] : room[0]);
  assign accept = wr_valid && wr_ready && !abandoned;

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

  // Word assembly per channel
  logic        word_valid [2];
  logic        word_stream [2];
  logic [9:0]  word_address [2];
  logic        word_repeat [2];
  logic [59:0] word_data [2];
  logic [11:0] word_mask [2];
  logic [1:0]  assembling;

  for (genvar c = 0; c < 2; c++) begin : g_chan
    logic [9:0] word [2];
    logic       repeat_pass [2];
    for (genvar p = 0; p < 2; p++) begin : g_piece
      assign word[p] = wr_word[(c*2+p)*10 +: 10];
      assign repeat_pass[p] = wr_repeat[c*2+p];
    end

    rdm_word_assembler u_assembler (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .flush        (abandoned),
      .in_valid     (accept),
      .in_stream    (c == 1 || wr_parity),
      .in_close     (wr_close[c]),
      .in_flush     (wr_flush),
      .piece_mask   (piece_mask[c]),
      .piece_data   (piece_data[c]),
      .piece_word   (word),
      .piece_repeat (repeat_pass),
      .word_valid   (word_valid[c]),
      .word_stream  (word_stream[c]),
      .word_address (word_address[c]),
      .word_repeat  (word_repeat[c]),
      .word_data    (word_data[c]),
      .word_mask    (word_mask[c]),
      .busy         (assembling[c])
    );
  end

  // Stream writers: channel 0 feeds streams 0 and 1, channel 1 stream 2
  for (genvar st = 0; st < 3; st++) begin : g_stream
    localparam int CHAN = st == 2 ? 1 : 0;
    logic [59:0] rdata [2];
    logic        req [2];
    logic        we [2];
    logic [8:0]  addr [2];
    logic [59:0] wdata;
    logic [11:0] wmask;

    rdm_stream_writer u_writer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .flush         (abandoned),
      .clear         (owner == CLEAR && !clear_last),
      .clear_address (clear_address),
      .room          (room[st]),
      .idle          (idle[st]),
      .in_valid      (word_valid[CHAN] && (st == 2 || word_stream[CHAN] == 1'(st))),
      .in_address    (word_address[CHAN]),
      .in_repeat     (word_repeat[CHAN]),
      .in_data       (word_data[CHAN]),
      .in_mask       (word_mask[CHAN]),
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
    end
    assign bank_wdata[st*60 +: 60] = wdata;
    for (genvar s = 0; s < 12; s++) begin : g_slot
      assign bank_wmask[st*60+s*5 +: 5] = {5{wmask[s]}};
    end
  end

  // Ownership
  // The clear writes address 511 from the register loaded in its last
  // cycle, so the banks become free one cycle after the count wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= CLEAR;
      clear_address <= '0;
      clear_last <= 1'b0;
      finishing <= 1'b0;
      collect_done <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      collect_done <= 1'b0;
      case (owner)
        CLEAR: begin
          if (clear_last) begin
            clear_last <= 1'b0;
            owner <= FREE;
          end else begin
            clear_address <= clear_address + 9'd1;
            clear_last <= clear_address == 9'd511;
          end
        end
        FREE, BUSY: begin
          if (publish) begin
            owner <= DECODER;
            dec_ready <= 1'b1;
            finishing <= 1'b0;
          end else if (abandoned) begin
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
            end else if (finishing && idle == 3'b111 && assembling == 2'b00) begin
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
