// ============================================================================
// capture_ram.sv        Capture buffer SRAM with read register
// ============================================================================

module capture_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        enable;
  logic        read_q;
  logic [31:0] dout;

  // The array stays disabled in test mode
  assign enable = en & ~test_mode;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // DOUT arrives up to 7.6 ns after the edge at the slow corner, so it meets
  // nothing but this register. A write leaves DOUT as it was, so the
  // register loads only in the cycle after a read. It is reset, so that a
  // slot that was never read still gives a known word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata  <= 32'd0;
    end else begin
      read_q <= enable & ~we;
      if (read_q) begin
        rdata <= dout;
      end
    end
  end

endmodule
