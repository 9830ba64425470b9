// ACK/RI output: a FIFO of fifteen beats in front of the registered AXI4-Stream output
// register, sixteen beats in all. When abandon comes while a vector is open (its first
// beat queued, its last not), one aborted beat with the vector's user and kind, zero data
// and tlast is queued behind the beats already there.
module rdm_uci_out (
  input  logic        clk,
  input  logic        rst_n,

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

  // entry: aborted, last, kind, user, four LLRs
  logic [25:0] entry [DEPTH];
  logic [3:0]  write_at;
  logic [3:0]  read_at;
  logic [3:0]  count;
  logic        open;
  logic [2:0]  open_user;
  logic        open_kind;
  logic        abort_due;
  logic        put_beat;
  logic        put_abort;
  logic        put;
  logic        get;
  logic [25:0] put_entry;

  assign uq_ready  = (count != 4'(DEPTH)) && !abort_due && !abandon;
  assign put_beat  = uq_valid && uq_ready;
  assign put_abort = abort_due && (count != 4'(DEPTH));
  assign put       = put_beat || put_abort;
  assign get       = (count != 4'd0) && (!uci_tvalid || uci_tready);
  assign put_entry = put_abort ? {1'b1, 1'b1, open_kind, open_user, 20'd0}
                               : {1'b0, uq_last, uq_kind, uq_user, uq_llr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (put) begin
      entry[write_at] <= put_entry;
    end
  end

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

      if (put_beat) begin
        open      <= !uq_last;
        open_user <= uq_user;
        open_kind <= uq_kind;
      end else if (put_abort) begin
        open <= 1'b0;
      end

      if (put_abort) begin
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
      uci_tuser  <= {entry[read_at][25], entry[read_at][23:20]};
      uci_tlast  <= entry[read_at][24];
    end else if (uci_tready) begin
      uci_tvalid <= 1'b0;
    end
  end

endmodule
