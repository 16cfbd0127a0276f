// ============================================================================
// capture_port.sv        Capture buffer port arbiter
// ============================================================================

module capture_port (
  input  logic        clk,
  input  logic        rst_n,

  // Capture writes
  input  logic        cap_write,
  input  logic [9:0]  cap_addr,
  input  logic [31:0] cap_data0,
  input  logic [31:0] cap_data1,

  // Detector accesses
  input  logic        det_valid,
  input  logic        det_write,
  input  logic [9:0]  det_addr,
  input  logic [31:0] det_data0,
  input  logic [31:0] det_data1,
  output logic        det_ready,
  input  logic        det_busy,
  input  logic [2:0]  det_slot,

  // Both buffers
  output logic        port_en,
  output logic        port_we,
  output logic [9:0]  port_addr,
  output logic [31:0] port_data0,
  output logic [31:0] port_data1
);

  // The sample stream can't wait, so a capture write takes the port and the
  // detector's access waits for the next free cycle.
  assign det_ready = ~cap_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_en <= cap_write | det_valid;
      port_we <= cap_write | (det_valid & det_write);
    end
  end

  always_ff @(posedge clk) begin
    if (cap_write) begin
      port_addr  <= cap_addr;
      port_data0 <= cap_data0;
      port_data1 <= cap_data1;
    end else if (det_valid) begin
      port_addr  <= det_addr;
      port_data0 <= det_data0;
      port_data1 <= det_data1;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // One access a cycle holds by the port register's construction. A detector
  // request that waits must be held until it is granted, unless an abort
  // has sent the detector idle. The data lines are held for a write alone,
  // because the detector drives them from its result buffer during a read
  // and the port writes nothing then.
  request_held : assert property (@(posedge clk) disable iff (!rst_n)
    det_valid && !det_ready |=> !det_busy
                                || det_valid && $stable(det_write) && $stable(det_addr)
                                   && (!det_write || $stable(det_data0) && $stable(det_data1)));

  capture_not_in_job : assert property (@(posedge clk) disable iff (!rst_n)
    cap_write && det_busy |-> cap_addr[9:7] != det_slot);
  /* verilator lint_on SYNCASYNCNET */

endmodule
