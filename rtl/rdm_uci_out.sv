// ACK/RI output: a FIFO of fifteen beats in front of the registered AXI4-Stream output
// register, sixteen beats in all. When abandon comes while a vector is open (its first
// beat queued, its last not), the output sends the beats already queued and then one
// aborted beat with the vector's user and kind, zero data and tlast; no new beat is
// taken until it has gone out.
module rdm_uci_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beats from rdm_row_reader
  input  logic        uq_valid,
  output logic        uq_ready,
  input  logic [19:0] uq_llr,
  input  logic [2:0]  uq_user,
  input  logic        uq_kind,
  input  logic        uq_last,

  input  logic        abandon,

  // ACK/RI stream
  output logic        uci_tvalid,
  input  logic        uci_tready,
  output logic [19:0] uci_tdata,
  output logic [4:0]  uci_tuser,
  output logic        uci_tlast
);

  localparam int DEPTH = 15;

  // entry: last, kind, user, four LLRs
  // The array has a sixteenth entry, tied to zero, so that all values of the
  // 4-bit read pointer select a defined entry. The pointer wraps at DEPTH - 1.
  logic [24:0] entry [DEPTH + 1];
  logic [3:0]  write_at;
  logic [3:0]  read_at;
  logic [3:0]  count;
  logic        open;
  logic [2:0]  open_user;
  logic        open_kind;
  logic        abort_due;
  logic        put;
  logic        get;
  logic        out_free;
  logic        send_abort;

  assign uq_ready   = (count != 4'(DEPTH)) && !abort_due && !abandon;
  assign put        = uq_valid && uq_ready;
  assign out_free   = !uci_tvalid || uci_tready;
  assign get        = (count != 4'd0) && out_free;
  assign send_abort = abort_due && (count == 4'd0) && out_free;

  // entries, each behind its own clock gate; an entry is read only after it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [24:0] entry_value;

    rdm_clock_gate u_gate (
      .clk     (clk),
      .en      (put && write_at == 4'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {uq_last, uq_kind, uq_user, uq_llr};
    end

    assign entry[i] = entry_value;
  end

  assign entry[DEPTH] = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_at  <= '0;
      read_at   <= '0;
      count     <= '0;
      open      <= 1'b0;
      open_user <= '0;
      open_kind <= 1'b0;
      abort_due <= 1'b0;
    end else begin
      if (put) begin
        write_at <= (write_at == 4'(DEPTH - 1)) ? 4'd0 : write_at + 4'd1;
      end
      if (get) begin
        read_at <= (read_at == 4'(DEPTH - 1)) ? 4'd0 : read_at + 4'd1;
      end
      count <= count + 4'(put) - 4'(get);

      if (put) begin
        open      <= !uq_last;
        open_user <= uq_user;
        open_kind <= uq_kind;
      end else if (send_abort) begin
        open <= 1'b0;
      end

      if (send_abort) begin
        abort_due <= 1'b0;
      end else if (abandon && open) begin
        abort_due <= 1'b1;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uci_tvalid <= 1'b0;
      uci_tdata  <= '0;
      uci_tuser  <= '0;
      uci_tlast  <= 1'b0;
    end else if (get) begin
      uci_tvalid <= 1'b1;
      uci_tdata  <= entry[read_at][19:0];
      uci_tuser  <= {1'b0, entry[read_at][23:20]};
      uci_tlast  <= entry[read_at][24];
    end else if (send_abort) begin
      uci_tvalid <= 1'b1;
      uci_tdata  <= '0;
      uci_tuser  <= {1'b1, open_kind, open_user};
      uci_tlast  <= 1'b1;
    end else if (uci_tready) begin
      uci_tvalid <= 1'b0;
    end
  end

endmodule
