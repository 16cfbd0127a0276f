// ============================================================================
// xcheck_tb.sv        Control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam time CORE_PERIOD  = 10ns;
  localparam time BUS_PERIOD   = 20ns;
  localparam time RESET_LENGTH = 160ns;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  READ_TIMEOUT = 200;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_WIN_LEN    = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h028;
  localparam logic [11:0] ADDR_BIN_LO     = 12'h034;
  localparam logic [11:0] ADDR_RESULT_LO  = 12'h040;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'hFFC;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        core_clk    = 1'b0;
  logic        pclk        = 1'b0;
  logic        core_rst_n;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic        report_ready;
  logic        sample_valid;

  wire         sample_ready;
  wire  [63:0] report_data;
  wire         report_valid;
  wire         report_last;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

  cell_searcher dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .pclk                 (pclk),
    .presetn              (presetn),
    .s_axis_sample_tdata  (48'd0),
    .s_axis_sample_tvalid (sample_valid),
    .s_axis_sample_tready (sample_ready),
    .m_axis_report_tdata  (report_data),
    .m_axis_report_tvalid (report_valid),
    .m_axis_report_tready (report_ready),
    .m_axis_report_tlast  (report_last),
    .apb_paddr            (paddr),
    .apb_psel             (psel),
    .apb_penable          (penable),
    .apb_pwrite           (pwrite),
    .apb_pwdata           (32'd0),
    .apb_prdata           (prdata),
    .apb_pready           (pready),
    .apb_pslverr          (pslverr),
    .irq                  (irq),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // pclk starts 3 ns late, so that no edges of the two clocks coincide
  initial begin
    #(CORE_PERIOD / 2);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #3ns;
    forever #(BUS_PERIOD / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknowns = 0;
  int   unknown_by_output [string];

  task automatic report_unknown(string name, logic [7:0] value);
    unknowns++;
    if (!unknown_by_output.exists(name))
      unknown_by_output[name] = 0;
    unknown_by_output[name]++;
    if (unknowns <= 10)
      $display("%t: %s is %b", $realtime, name, value);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(sample_ready)) report_unknown("s_axis_sample_tready", 8'(sample_ready));
      if ($isunknown(report_valid)) report_unknown("m_axis_report_tvalid", 8'(report_valid));
      if ($isunknown(report_last))  report_unknown("m_axis_report_tlast", 8'(report_last));
      if ($isunknown(scan_out))     report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(pready))  report_unknown("apb_pready", 8'(pready));
      if ($isunknown(pslverr)) report_unknown("apb_pslverr", 8'(pslverr));
      if ($isunknown(irq))     report_unknown("irq", 8'(irq));
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  int reads  = 0;
  int errors = 0;

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge pclk);
    paddr   <= address;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < READ_TIMEOUT);
    if (pready !== 1'b1) begin
      $display("read of 0x%03h: no PREADY after %0d pclk cycles", address, READ_TIMEOUT);
      errors++;
    end
    data  = prdata;
    error = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
    reads++;
  endtask

  task automatic expect_read(logic [11:0] address, logic expect_error, logic [31:0] expect_data,
                             logic check_data);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== expect_error || (check_data && data !== expect_data)) begin
      $display("read of 0x%03h: PSLVERR %b data 0x%08h, expected PSLVERR %b%s", address, error, data,
               expect_error, check_data ? $sformatf(" data 0x%08h", expect_data) : "");
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Inputs, like the state, are unknown until both resets are asserted. The
  // resets must fall from X rather than start at 0, because an initial value
  // makes no edge and the asynchronous resets would not act. They are then
  // held for exactly their minimum length with both clocks running.
  initial begin
    $timeformat(-9, 0, " ns", 8);
    #1ns;
    core_rst_n   = 1'b0;
    presetn      = 1'b0;
    paddr        = '0;
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    report_ready = 1'b1;
    sample_valid = 1'b0;

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    checking   = 1'b1;

    repeat (20) @(posedge pclk);
    expect_read(ADDR_ID,         1'b0, 32'h4353_0101, 1'b1);
    expect_read(ADDR_STATUS,     1'b0, 32'h0000_0000, 1'b1);
    expect_read(ADDR_WIN_LEN,    1'b0, 32'h0000_0040, 1'b1);
    expect_read(ADDR_IRQ_STATUS, 1'b0, 32'h0000_0000, 1'b1);
    expect_read(ADDR_UNMAPPED,   1'b1, 32'h0000_0000, 1'b0);
    expect_read(ADDR_RESULT_LO,  1'b0, 32'h0000_0000, 1'b1);
    expect_read(ADDR_BIN_LO,     1'b0, 32'h0000_0000, 1'b0);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge pclk);
    checking = 1'b0;

    foreach (unknown_by_output[name])
      $display("%-22s unknown at %0d clock edges", name, unknown_by_output[name]);
    $display("%0d reads, %0d read errors, %0d unknown control outputs", reads, errors, unknowns);
    if (unknowns != 0 || errors != 0)
      $error("control outputs unknown or reads wrong after reset");
    else
      $display("every control output is known after reset");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "time-out");
  end

endmodule
