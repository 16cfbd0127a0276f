// ============================================================================
// report_stream.sv        Report beats, AXIS output and result registers
// ============================================================================

module report_stream (
  input  logic             clk,
  input  logic             rst_n,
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
  logic [63:0]      beat;

  // Packet
  logic [3:0]       beat_count;
  logic             closing;
  logic             push_result;
  logic             push_zero;
  logic             push;
  logic [63:0]      push_data;
  logic             push_last;
  logic             accept;
  logic             accept_last;

  // Skid buffer
  logic             main_valid;
  logic [63:0]      main_data;
  logic             main_last;
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_last;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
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
      detect_order[result_count[2:0]] <= res_slot;
    end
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
  // holds the stream for its one cycle
  assign beat_rank = read_busy ? read_slot : detect_order[send_count[2:0]];

  always_comb begin
    if (written[beat_rank]) begin
      beat = {result_ok[beat_rank],
              1'b0,
              result_metric[beat_rank],
              result_subframe[beat_rank],
              result_nid1[beat_rank],
              entry_energy[beat_rank],
              entry_offset[beat_rank],
              entry_nid2[beat_rank],
              entry_position[beat_rank],
              beat_rank};
    end else begin
      beat = 64'd0;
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

  // After ABORT the offered beat stays, a beat not yet offered is dropped
  // and zero beats fill the packet to eight
  assign push_result = !closing && !read_busy && !search_abort && !skid_valid && (send_count != result_count);
  assign push_zero   = closing && !skid_valid && (beat_count != 4'd8);
  assign push        = push_result || push_zero;
  assign push_data   = push_zero ? 64'd0 : beat;
  assign push_last   = beat_count == 4'd7;
  assign accept      = main_valid && m_tready;
  assign accept_last = accept && main_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
      closing    <= 1'b0;
    end else if (search_abort) begin
      if (accept_last) begin
        beat_count <= 4'd0;
        closing    <= 1'b0;
      end else begin
        beat_count <= beat_count - {3'd0, skid_valid};
        closing    <= (beat_count - {3'd0, skid_valid}) != 4'd0;
      end
    end else if (accept_last) begin
      beat_count <= 4'd0;
      closing    <= 1'b0;
    end else if (push) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  assign packet_done = accept_last && !closing;
  assign stream_idle = beat_count == 4'd0;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_last  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (search_abort) begin
      skid_valid <= 1'b0;
      if (accept) begin
        main_valid <= 1'b0;
      end
    end else if (accept) begin
      if (skid_valid) begin
        main_last  <= skid_last;
        skid_valid <= 1'b0;
      end else if (push) begin
        main_last <= push_last;
      end else begin
        main_valid <= 1'b0;
      end
    end else if (!main_valid) begin
      if (push) begin
        main_valid <= 1'b1;
        main_last  <= push_last;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && skid_valid) begin
      main_data <= skid_data;
    end else if (push && (accept || !main_valid)) begin
      main_data <= push_data;
    end
    if (push && main_valid && !accept) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  assign m_tdata  = main_data;
  assign m_tvalid = main_valid;
  assign m_tlast  = main_last;

endmodule
