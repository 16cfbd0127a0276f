// ============================================================================
// search_control.sv        Search phase sequencer and configuration
// ============================================================================

module search_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Commands from the register bus
  input  logic        command_valid,
  input  logic [44:0] command_request,
  output logic        command_ready,
  output logic [1:0]  command_response,

  // Status snapshots for the register bus
  input  logic        status_valid,
  output logic        status_ready,
  output logic [5:0]  status_response,
  output logic        list_final_seen,

  // Configuration of the running search
  output logic [2:0]  cfg_qshift,
  output logic [4:0]  cfg_eshift,
  output logic [4:0]  cfg_sss_shift,
  output logic [12:0] cfg_win_start,
  output logic [12:0] cfg_win_len,
  output logic [4:0]  cfg_accum,

  // Capture threshold F
  output logic [17:0] capture_first,
  output logic [4:0]  capture_halfframe,
  output logic [13:0] capture_remainder,

  output logic        search_start,
  output logic        search_abort,

  // Progress of the units
  input  logic        en_valid,
  input  logic        en_rank,
  input  logic        list_final,
  input  logic        capture_done,
  input  logic        results_complete,
  input  logic        packet_done,
  input  logic        stream_idle
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    ACCUMULATE = 3'd1,
    RANK       = 3'd2,
    CAPTURE    = 3'd3,
    DETECT     = 3'd4,
    REPORT     = 3'd5,
    CLOSING    = 3'd6
  } state_t;

  state_t      state;
  logic        done;
  logic        aborted;
  logic        take_start;
  logic        take_abort;
  logic [2:0]  phase;
  logic [13:0] window_end;
  logic [12:0] last_position;
  logic [14:0] tail;
  logic [14:0] tail_next;
  logic        tail_wraps;
  logic [1:0]  settle;
  logic        config_clk;
  logic        tail_clk;
  logic        threshold_clk;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // Request layout: {start, sss_shift, eshift, qshift, accum, win_len, win_start}.
  // A request is answered in the cycle it is seen: bit 0 is 1 for a START
  // taken, and bit 1 is DONE as it stands before the START clears it, so that
  // the register file learns of a completed search that no status snapshot
  // has shown yet.
  assign take_start       = command_valid && command_request[44] && (state == IDLE);
  assign take_abort       = command_valid && !command_request[44] && (state != IDLE) && (state != CLOSING)
                            && !packet_done;
  assign command_ready    = command_valid;
  assign command_response = {done, take_start};

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_start),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_win_start <= 13'd0;
      cfg_win_len   <= 13'd64;
      cfg_accum     <= 5'd1;
      cfg_qshift    <= 3'd0;
      cfg_eshift    <= 5'd16;
      cfg_sss_shift <= 5'd16;
    end else begin
      cfg_win_start <= command_request[12:0];
      cfg_win_len   <= command_request[25:13];
      cfg_accum     <= command_request[30:26];
      cfg_qshift    <= command_request[33:31];
      cfg_eshift    <= command_request[38:34];
      cfg_sss_shift <= command_request[43:39];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
    end else begin
      search_start <= take_start;
      search_abort <= take_abort;
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  // list_final_seen rises with PHASE 3 and holds to the next START. It
  // reaches the register bus through its own synchronizer, ahead of the
  // status snapshot loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      done            <= 1'b0;
      aborted         <= 1'b0;
      list_final_seen <= 1'b0;
    end else if (take_start) begin
      state           <= ACCUMULATE;
      done            <= 1'b0;
      aborted         <= 1'b0;
      list_final_seen <= 1'b0;
    end else if (take_abort) begin
      state <= CLOSING;
    end else begin
      case (state)
        ACCUMULATE: begin
          if (en_valid && en_rank) begin
            state <= RANK;
          end
        end
        RANK: begin
          if (list_final) begin
            state           <= CAPTURE;
            list_final_seen <= 1'b1;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= DETECT;
          end
        end
        DETECT: begin
          if (results_complete) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (packet_done) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        CLOSING: begin
          if (stream_idle) begin
            state   <= IDLE;
            aborted <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A packet that ABORT closes is shown as reporting
  assign phase = (state == CLOSING) ? 3'd5 : state;

  assign status_ready    = status_valid;
  assign status_response = {phase, aborted, done, state != IDLE};

  // --------------------------------------------------------------------------
  // Capture threshold
  // --------------------------------------------------------------------------

  // F = 9600 (A - 1) + 2 p_max + 192, kept as 9600 x halfframe + remainder.
  // The configuration is static in a search, so two register stages are
  // settled long before the list is final. They load in the two cycles after
  // the configuration does, and after reset.
  assign window_end    = {1'b0, cfg_win_start} + {1'b0, cfg_win_len};
  assign last_position = (window_end <= 14'd4800) ? window_end[12:0] - 13'd1 : 13'd4799;
  assign tail_next     = {1'b0, last_position, 1'b0} + 15'd192;
  assign tail_wraps    = tail >= 15'd9600;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], take_start};
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (settle[0]),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (settle[1]),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= tail_next;
  end

  always_ff @(posedge threshold_clk) begin
    capture_remainder <= tail_wraps ? 14'(tail - 15'd9600) : tail[13:0];
    capture_halfframe <= cfg_accum - 5'd1 + {4'd0, tail_wraps};
    capture_first     <= 18'd9600 * 18'(cfg_accum - 5'd1) + {3'd0, tail};
  end

endmodule
