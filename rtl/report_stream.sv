// ============================================================================
// report_stream.sv        Report beats, AXIS output and result registers
// ============================================================================

module report_stream (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             search_start,
  input  logic             search_abort,

  // Detector results
  input  logic             res_valid,
  input  logic [2:0]       res_slot,
  input  logic [7:0]       res_nid1,
  input  logic             res_subframe,
  input  logic [15:0]      res_metric,
  input  logic             res_ok,

  // Candidate list
  input  logic [7:0][15:0] entry_energy,
  input  logic [7:0][12:0] entry_position,
  input  logic [7:0][1:0]  entry_nid2,
  input  logic [7:0][2:0]  entry_offset,

  // Report stream
  output logic [63:0]      m_tdata,
  output logic             m_tvalid,
  input  logic             m_tready,
  output logic             m_tlast,

  // Result reads from the register bus
  input  logic             read_valid,
  input  logic [2:0]       read_rank,
  output logic             read_ready,
  output logic [63:0]      read_word,

  // Search progress
  output logic             results_complete,
  output logic             packet_done,
  output logic             stream_idle
);

  // Result registers by rank
  logic [7:0]       written;
  logic [7:0][7:0]  result_nid1;
  logic [7:0]       result_subframe;
  logic [7:0][15:0] result_metric;
  logic [7:0]       result_ok;

  // Detection order
  logic [7:0][2:0]  detect_order;
  logic [3:0]       result_count;
  logic [3:0]       send_count;

  // Beat source
  logic             read_busy;
  logic [2:0]       read_slot;
  logic [2:0]       beat_rank;
  logic             blank;
  logic [7:0]       beat_select;
  logic [63:0]      beat;

  // Packet
  logic [3:0]       beat_count;
  logic             closing;
  logic             out_free;
  logic             push_result;
  logic             push_zero;
  logic             push;
  logic             push_last;
  logic             accept;
  logic             accept_last;

  // Gated clocks
  logic             written_load;
  logic             written_clk;
  logic             order_clk;

  // Output register
  logic             out_valid;
  logic [63:0]      out_data;
  logic             out_last;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  assign written_load = search_start || res_valid;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (written_load),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 8'd0;
    end else if (search_start) begin
      written <= 8'd0;
    end else if (res_valid && !search_abort) begin
      written[res_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      result_nid1[res_slot]     <= res_nid1;
      result_subframe[res_slot] <= res_subframe;
      result_metric[res_slot]   <= res_metric;
      result_ok[res_slot]       <= res_ok;
    end
  end

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    detect_order[result_count[2:0]] <= res_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= 4'd0;
      send_count   <= 4'd0;
    end else if (search_start || search_abort) begin
      result_count <= 4'd0;
      send_count   <= 4'd0;
    end else begin
      if (res_valid) begin
        result_count <= result_count + 4'd1;
      end
      if (push_result) begin
        send_count <= send_count + 4'd1;
      end
    end
  end

  assign results_complete = result_count[3];

  // --------------------------------------------------------------------------
  // Beat by rank
  // --------------------------------------------------------------------------

  // Register reads and the stream share one beat multiplexer, and a read
  // holds the stream for its one cycle. A rank not yet written and the zero
  // beats of a closing packet both select nothing.
  assign beat_rank = read_busy ? read_slot : detect_order[send_count[2:0]];
  assign blank     = closing && !read_busy;

  always_comb begin
    beat = 64'd0;
    for (int k = 0; k < 8; k++) begin
      beat_select[k] = (beat_rank == 3'(k)) && written[k] && !blank;
      if (beat_select[k]) begin
        beat = beat | {result_ok[k],
                       1'b0,
                       result_metric[k],
                       result_subframe[k],
                       result_nid1[k],
                       entry_energy[k],
                       entry_offset[k],
                       entry_nid2[k],
                       entry_position[k],
                       3'(k)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (read_busy) begin
      read_busy <= 1'b0;
    end else if (read_valid) begin
      read_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_busy && read_valid) begin
      read_slot <= read_rank;
    end
  end

  assign read_ready = read_busy;
  assign read_word  = beat;

  // --------------------------------------------------------------------------
  // Packet
  // --------------------------------------------------------------------------

  // A beat is pushed only into a free output register. After ABORT the
  // offered beat stays, and zero beats fill the packet to eight.
  assign out_free    = !out_valid || m_tready;
  assign push_result = !closing && !read_busy && !search_abort && out_free && (send_count != result_count);
  assign push_zero   = closing && !read_busy && out_free && (beat_count != 4'd8);
  assign push        = push_result || push_zero;
  assign push_last   = beat_count == 4'd7;
  assign accept      = out_valid && m_tready;
  assign accept_last = accept && out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
      closing    <= 1'b0;
    end else if (accept_last) begin
      beat_count <= 4'd0;
      closing    <= 1'b0;
    end else if (search_abort) begin
      closing <= beat_count != 4'd0;
    end else if (push) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  assign packet_done = accept_last && !closing;
  assign stream_idle = beat_count == 4'd0;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // TREADY reaches only the load enable of this register, so TVALID, TDATA
  // and TLAST still leave from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (push) begin
      out_valid <= 1'b1;
      out_last  <= push_last;
    end else if (accept) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_data <= beat;
    end
  end

  assign m_tdata  = out_data;
  assign m_tvalid = out_valid;
  assign m_tlast  = out_last;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // An offered beat stays, unchanged, until it is accepted
  offer_held : assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && !m_tready |=> out_valid && $stable({out_last, out_data}));

  // A packet never holds more than eight beats
  packet_bound : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> beat_count < 4'd8);
  /* verilator lint_on SYNCASYNCNET */

endmodule
