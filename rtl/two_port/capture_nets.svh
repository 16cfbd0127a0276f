// ============================================================================
// capture_nets.svh        Capture buffer nets of the top, two-port design
// ============================================================================

// Included by cell_searcher.sv among its signals. The configuration's
// design file names this folder as the include folder.

  logic             pa_en;
  logic [9:0]       pa_addr;
  logic [31:0]      pa_data0;
  logic [31:0]      pa_data1;
  logic             pb_en;
  logic [9:0]       pb_addr;
  logic [31:0]      pb_data0;
  logic [31:0]      pb_data1;
  logic             wb_valid;
  logic [9:0]       wb_addr;
  logic [31:0]      wb_data0;
  logic [31:0]      wb_data1;
  logic             wb_ready;
