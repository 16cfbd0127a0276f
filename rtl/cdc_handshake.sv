// ============================================================================
// cdc_handshake.sv        Four-phase request and acknowledge crossing
// ============================================================================

module cdc_handshake #(
  parameter int REQUEST_WIDTH  = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  // Source side
  input  logic                      src_clk,
  input  logic                      src_rst_n,
  input  logic                      src_test_enable,
  input  logic                      src_peer_up,
  input  logic                      src_valid,
  output logic                      src_ready,
  input  logic [REQUEST_WIDTH-1:0]  src_request,
  output logic                      src_done,
  output logic                      src_fail,
  output logic [RESPONSE_WIDTH-1:0] src_response,

  // Destination side
  input  logic                      dst_clk,
  input  logic                      dst_rst_n,
  output logic                      dst_valid,
  input  logic                      dst_ready,
  output logic [REQUEST_WIDTH-1:0]  dst_request,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  typedef enum logic [1:0] {
    SRC_IDLE = 2'd0,
    SRC_WAIT = 2'd1,
    SRC_DROP = 2'd2
  } src_state_t;

  src_state_t                src_state;
  logic                      request;
  logic                      request_seen;
  logic                      acknowledge;
  logic                      acknowledge_seen;
  logic [REQUEST_WIDTH-1:0]  request_hold;
  logic                      request_load;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  sync_cell u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign src_ready = (src_state == SRC_IDLE) && !acknowledge_seen;
  assign src_done  = (src_state == SRC_WAIT) && acknowledge_seen;
  assign src_fail  = (src_state == SRC_WAIT) && !acknowledge_seen && !src_peer_up;

  // A far-side reset ends the wait, and the acknowledge must fall before
  // the next request is raised
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_state <= SRC_IDLE;
      request   <= 1'b0;
    end else begin
      case (src_state)
        SRC_IDLE: begin
          if (src_valid && src_ready) begin
            request   <= 1'b1;
            src_state <= SRC_WAIT;
          end
        end
        SRC_WAIT: begin
          if (src_done || src_fail) begin
            request   <= 1'b0;
            src_state <= SRC_DROP;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            src_state <= SRC_IDLE;
          end
        end
      endcase
    end
  end

  // Held data, no reset. A word of eight bits or more gets a clock gate.
  assign request_load = src_valid && src_ready;

  if (REQUEST_WIDTH >= 8) begin : g_request_gate
    logic request_clk;

    clock_gate u_request_gate (
      .clk         (src_clk),
      .enable      (request_load),
      .test_enable (src_test_enable),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_hold <= src_request;
    end
  end else begin : g_request_plain
    always_ff @(posedge src_clk) begin
      if (request_load) begin
        request_hold <= src_request;
      end
    end
  end

  assign src_response = response_hold;

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign dst_valid   = request_seen && !acknowledge;
  assign dst_request = request_hold;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_valid && dst_ready) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Held data, no reset
  always_ff @(posedge dst_clk) begin
    if (dst_valid && dst_ready) begin
      response_hold <= dst_response;
    end
  end

endmodule
