// ============================================================================
// capture_nets.svh        Capture buffer nets of the top, single-port design
// ============================================================================

// Included by cell_searcher.sv among its signals. The configuration's
// design file names this folder as the include folder.

  logic             cap_write;
  logic [9:0]       cap_addr;
  logic [31:0]      cap_data0;
  logic [31:0]      cap_data1;
  logic             req_valid;
  logic             req_write;
  logic [9:0]       req_addr;
  logic [31:0]      req_data0;
  logic [31:0]      req_data1;
  logic             req_ready;
  logic             detector_busy;
  logic [2:0]       detector_slot;
  logic             port_en;
  logic             port_we;
  logic [9:0]       port_addr;
  logic [31:0]      port_data0;
  logic [31:0]      port_data1;
  logic [31:0]      rd_data0;
  logic [31:0]      rd_data1;
