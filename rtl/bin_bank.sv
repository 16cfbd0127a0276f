// ============================================================================
// bin_bank.sv        Bin bank SRAM with read register
// ============================================================================

module bin_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable;
  logic        read_q;
  logic [63:0] dout;

  // The array stays disabled in test mode
  assign enable = en & ~test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // DOUT arrives 7.35 ns after the edge at the slow corner, so it meets
  // nothing but this register. The array holds DOUT until its next read, so
  // the register loads only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_q <= enable && !we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
