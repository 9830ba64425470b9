// Core ends of the commit and status handshakes. When the synchronized
// request rises we copy the fabric registers, which the fabric holds still,
// into a holding set, let the control unit check it, and answer with the
// result. Only after the request has fallen again is the accepted holding set
// moved into the pending set, so a fabric reset that ends the handshake early
// leaves the pending set alone. Status events collect here and cross the other
// way in the same four-phase manner.
module rdm_cfg_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,

  // fabric configuration registers, still while cfg_req is high
  input  logic [8:0]   reg_cell_id,
  input  logic [3:0]   reg_subframe,
  input  logic [7:0]   reg_user_en,
  input  logic [39:0]  reg_nprb,
  input  logic [15:0]  reg_mod,
  input  logic [15:0]  reg_rv,
  input  logic [127:0] reg_rnti,
  input  logic [87:0]  reg_q_ack,
  input  logic [15:0]  reg_ack_kind,
  input  logic [87:0]  reg_q_ri,
  input  logic [15:0]  reg_ri_kind,
  input  logic [103:0] reg_k_plus,
  input  logic [23:0]  reg_c,
  input  logic [23:0]  reg_c_minus,
  input  logic [103:0] reg_k_minus,
  input  logic [47:0]  reg_f,

  // commit handshake
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         cfg_accept,

  // holding set and its check
  output logic [8:0]   hold_cell_id,
  output logic [3:0]   hold_subframe,
  output logic [7:0]   hold_user_en,
  output logic [39:0]  hold_nprb,
  output logic [15:0]  hold_mod,
  output logic [15:0]  hold_rv,
  output logic [127:0] hold_rnti,
  output logic [87:0]  hold_q_ack,
  output logic [15:0]  hold_ack_kind,
  output logic [87:0]  hold_q_ri,
  output logic [15:0]  hold_ri_kind,
  output logic [103:0] hold_k_plus,
  output logic [23:0]  hold_c,
  output logic [23:0]  hold_c_minus,
  output logic [103:0] hold_k_minus,
  output logic [47:0]  hold_f,
  output logic         check_start,
  input  logic         check_done,
  input  logic         check_ok,
  output logic         commit_move,

  // status events
  input  logic [4:0]   sf_events,
  output logic         status_req,
  output logic [4:0]   status_events,
  input  logic         status_ack
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    CHECK,
    ANSWER
  } commit_state_t;

  logic          req_seen;
  logic          status_ack_seen;
  commit_state_t state;
  logic          hold_clk;
  logic [4:0]    events_waiting;
  logic [4:0]    events_all;

  rdm_sync u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cfg_req),
    .q     (req_seen)
  );

  // commit handshake
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      cfg_accept <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= START;
          end
        end
        START: begin
          state <= CHECK;
        end
        CHECK: begin
          if (check_done) begin
            state <= ANSWER;
            cfg_ack <= 1'b1;
            cfg_accept <= check_ok;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign check_start = state == START;

  // The move pulse sits in the core reset alone: a fabric reset arriving as
  // the request falls then either moves the whole set or none of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_move <= 1'b0;
    end else begin
      commit_move <= (state == ANSWER) & ~req_seen & cfg_accept;
    end
  end

  // holding set
  rdm_clock_gate u_hold_gate (
    .clk     (clk),
    .en      ((state == IDLE) & req_seen),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cell_id <= reg_cell_id;
    hold_subframe <= reg_subframe;
    hold_user_en <= reg_user_en;
    hold_nprb <= reg_nprb;
    hold_mod <= reg_mod;
    hold_rv <= reg_rv;
    hold_rnti <= reg_rnti;
    hold_q_ack <= reg_q_ack;
    hold_ack_kind <= reg_ack_kind;
    hold_q_ri <= reg_q_ri;
    hold_ri_kind <= reg_ri_kind;
    hold_k_plus <= reg_k_plus;
    hold_c <= reg_c;
    hold_c_minus <= reg_c_minus;
    hold_k_minus <= reg_k_minus;
    hold_f <= reg_f;
  end

  // status handshake
  rdm_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  assign events_all = events_waiting | sf_events;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      events_waiting <= '0;
      status_events <= '0;
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_seen && events_all != 5'd0) begin
      status_events <= events_all;
      events_waiting <= '0;
      status_req <= 1'b1;
    end else begin
      events_waiting <= events_all;
      if (status_ack_seen) begin
        status_req <= 1'b0;
      end
    end
  end

endmodule
