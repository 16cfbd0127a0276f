// ============================================================================
// capture_ram.sv        Capture buffer SRAM with read register
// ============================================================================

module capture_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pa_en,
  input  logic [9:0]  pa_addr,
  input  logic [31:0] pa_data,
  input  logic        pb_en,
  input  logic [9:0]  pb_addr,
  output logic [31:0] pb_data
);

  logic        write_enable;
  logic        read_enable;
  logic        read_q;
  logic [31:0] dout;
  logic [31:0] port_a_unused;

  // The array stays disabled in test mode
  assign write_enable = pa_en & ~test_mode;
  assign read_enable  = pb_en & ~test_mode;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (pa_addr),
    .A_DIN       (pa_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (pb_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // DOUT arrives 7.48 ns after the edge at the slow corner, so it meets
  // nothing but this register. Port B holds DOUT until its next read, so the
  // register loads only in the cycle after a read. It is reset, so that a
  // slot that was never read still gives a known word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      pb_data <= 32'd0;
    end else begin
      read_q <= read_enable;
      if (read_q) begin
        pb_data <= dout;
      end
    end
  end

endmodule
