// ============================================================================
// nid1_decode.sv        m0, m1 pair to N_ID_1 and subframe
// ============================================================================

module nid1_decode (
  input  logic [4:0] even_shift,
  input  logic [4:0] odd_shift,
  output logic       valid,
  output logic [7:0] nid1,
  output logic       subframe
);

  // The N_ID_1 table (3GPP TS 36.211, Physical channels and modulation,
  // section 6.11.2.1) holds every pair with m1 = m0 + d, d = 1 to 7, m1 <= 30,
  // except d = 7 with m0 above 2. The entry is the first index of its
  // distance row plus m0.
  logic       forward;
  logic [4:0] m0;
  logic [4:0] distance;
  logic [7:0] row_base;

  assign forward  = odd_shift > even_shift;
  assign m0       = forward ? even_shift : odd_shift;
  assign distance = forward ? odd_shift - even_shift : even_shift - odd_shift;

  always_comb begin
    case (distance[2:0])
      3'd1    : row_base = 8'd0;
      3'd2    : row_base = 8'd30;
      3'd3    : row_base = 8'd59;
      3'd4    : row_base = 8'd87;
      3'd5    : row_base = 8'd114;
      3'd6    : row_base = 8'd140;
      default : row_base = 8'd165;
    endcase
  end

  assign valid    = (distance != 5'd0) && (distance <= 5'd7) && ((distance != 5'd7) || (m0 <= 5'd2));
  assign nid1     = valid ? row_base + 8'(m0) : 8'd0;
  assign subframe = valid & ~forward;

endmodule
