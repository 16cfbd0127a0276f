// ============================================================================
// candidate_list.sv        Eight strongest PSS candidates, sorted
// ============================================================================

module candidate_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             search_start,

  // Insert port
  input  logic             offer_valid,
  input  logic [15:0]      offer_energy,
  input  logic [12:0]      offer_position,
  input  logic [1:0]       offer_nid2,
  input  logic [2:0]       offer_offset,
  input  logic             offer_sample,

  // Entries by rank, rank 0 strongest
  output logic [7:0]       entry_valid,
  output logic [7:0][15:0] entry_energy,
  output logic [7:0][12:0] entry_position,
  output logic [7:0][1:0]  entry_nid2,
  output logic [7:0][2:0]  entry_offset,
  output logic [7:0]       entry_sample
);

  logic [7:0] ahead;
  logic [7:0] take;
  logic [7:1] shift;
  logic       valid_load;
  logic       valid_clk;

  // --------------------------------------------------------------------------
  // Insertion point
  // --------------------------------------------------------------------------

  // Entries of equal energy stay ahead of the offer, which also makes a full
  // list refuse an offer that only ties the eighth. The list is sorted, so
  // ahead is a run of ones from rank 0.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ahead[i] = entry_valid[i] && (entry_energy[i] >= offer_energy);
    end
  end

  always_comb begin
    take[0] = !ahead[0];
    for (int i = 1; i < 8; i++) begin
      take[i]  = !ahead[i] && ahead[i-1];
      shift[i] = !ahead[i] && !ahead[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  assign valid_load = search_start || offer_valid;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_load),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (search_start) begin
      entry_valid <= '0;
    end else if (offer_valid) begin
      if (take[0]) begin
        entry_valid[0] <= 1'b1;
      end
      for (int i = 1; i < 8; i++) begin
        if (take[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (shift[i]) begin
          entry_valid[i] <= entry_valid[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid && !search_start) begin
      if (take[0]) begin
        entry_energy[0]   <= offer_energy;
        entry_position[0] <= offer_position;
        entry_nid2[0]     <= offer_nid2;
        entry_offset[0]   <= offer_offset;
        entry_sample[0]   <= offer_sample;
      end
      for (int i = 1; i < 8; i++) begin
        if (take[i]) begin
          entry_energy[i]   <= offer_energy;
          entry_position[i] <= offer_position;
          entry_nid2[i]     <= offer_nid2;
          entry_offset[i]   <= offer_offset;
          entry_sample[i]   <= offer_sample;
        end else if (shift[i]) begin
          entry_energy[i]   <= entry_energy[i-1];
          entry_position[i] <= entry_position[i-1];
          entry_nid2[i]     <= entry_nid2[i-1];
          entry_offset[i]   <= entry_offset[i-1];
          entry_sample[i]   <= entry_sample[i-1];
        end
      end
    end
  end

endmodule
