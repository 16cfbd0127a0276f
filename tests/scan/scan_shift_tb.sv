// ============================================================================
// scan_shift_tb.sv        Shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = 8;
  localparam int  PATTERN = 96;
  localparam time PERIOD  = 40ns;

  // --------------------------------------------------------------------------
  // Netlist under test
  // --------------------------------------------------------------------------

  logic              core_clk = 1'b0;
  logic              pclk     = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [63:0]       report_data;
  wire               report_valid;
  wire               report_last;
  wire               sample_ready;
  wire  [31:0]       prdata;
  wire               pready;
  wire               pslverr;
  wire               irq;

  cell_searcher dut (
    .core_clk             (core_clk),
    .core_rst_n           (1'b1),
    .pclk                 (pclk),
    .presetn              (1'b1),
    .s_axis_sample_tdata  (48'd0),
    .s_axis_sample_tvalid (1'b0),
    .s_axis_sample_tready (sample_ready),
    .m_axis_report_tdata  (report_data),
    .m_axis_report_tvalid (report_valid),
    .m_axis_report_tready (1'b0),
    .m_axis_report_tlast  (report_last),
    .apb_paddr            (12'd0),
    .apb_psel             (1'b0),
    .apb_penable          (1'b0),
    .apb_pwrite           (1'b0),
    .apb_pwdata           (32'd0),
    .apb_prdata           (prdata),
    .apb_pready           (pready),
    .apb_pslverr          (pslverr),
    .irq                  (irq),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  int   length [CHAINS];
  int   longest;
  logic stream [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length given for chain %0d", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // Each chain gets a marker bit, then a pattern of its own from a 16-bit
  // LFSR, so that a chain that is one flop long or short, or that shows
  // another chain's data, fails.
  function automatic void make_stream(int chain);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
    stream[chain].push_back(1'b1);
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      stream[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Both clocks rise together at the shift period. scan_in changes and
  // scan_out is sampled in the middle of the low phase.
  task automatic pulse();
    #(PERIOD / 2);
    core_clk = 1'b1;
    pclk     = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    pclk     = 1'b0;
  endtask

  int errors [CHAINS];
  int marker [CHAINS];

  task automatic expect_bit(int chain, int edge_count, logic expected);
    if (scan_out[chain] !== expected) begin
      errors[chain]++;
      if (errors[chain] <= 4)
        $display("chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count,
                 scan_out[chain], expected);
    end
  endtask

  initial begin
    int flush_edges;
    int total_edges;
    int failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain);
      errors[chain] = 0;
      marker[chain] = -1;
    end

    // Flush with zeros from the unknown start state
    flush_edges = longest + 4;
    scan_in = '0;
    for (int edge_count = 1; edge_count <= flush_edges; edge_count++) begin
      pulse();
      for (int chain = 0; chain < CHAINS; chain++)
        if (edge_count >= length[chain])
          expect_bit(chain, edge_count, 1'b0);
    end

    // Marker and pattern, then zeros
    total_edges = longest + PATTERN + 4;
    for (int edge_count = 1; edge_count <= total_edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (edge_count <= PATTERN + 1) ? stream[chain][edge_count - 1] : 1'b0;
      pulse();
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = edge_count - length[chain];
        expect_bit(chain, flush_edges + edge_count,
                   (offset >= 0 && offset <= PATTERN) ? stream[chain][offset] : 1'b0);
        if (marker[chain] < 0 && scan_out[chain] === 1'b1)
          marker[chain] = edge_count;
      end
    end

    // Result by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  marker after edge %5d  mismatches %5d  %s", chain, length[chain],
               marker[chain], errors[chain], errors[chain] ? "FAIL" : "PASS");
      failed += (errors[chain] != 0);
    end
    if (failed)
      $error("%0d of %0d scan chains failed the shift test", failed, CHAINS);
    else
      $display("all %0d scan chains shift their pattern in exactly their length", CHAINS);
    $finish;
  end

endmodule
