// ============================================================================
// capture_units.svh        Capture and detection units of the top, single-port design
// ============================================================================

// Included by cell_searcher.sv. Each single-port capture buffer has one port, which the port arbiter gives
// to a capture write in its cycle and otherwise to the detector's request.
// The instance names are the same in both designs.

  sss_capture u_capture (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .search_start    (search_start),
    .search_abort    (search_abort),
    .first_index     (capture_first),
    .first_halfframe (capture_halfframe),
    .first_remainder (capture_remainder),
    .list_final      (list_final),
    .entry_position  (entry_position),
    .entry_sample    (entry_sample),
    .entry_nid2      (entry_nid2),
    .entry_offset    (entry_offset),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_index       (smp_index),
    .smp_data        (smp_data),
    .cap_write       (cap_write),
    .cap_addr        (cap_addr),
    .cap_data0       (cap_data0),
    .cap_data1       (cap_data1),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slot        (job_slot),
    .job_offset      (job_offset),
    .job_nid2        (job_nid2),
    .job_odd         (job_odd),
    .capture_done    (capture_done)
  );

  capture_port u_capture_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .cap_write  (cap_write),
    .cap_addr   (cap_addr),
    .cap_data0  (cap_data0),
    .cap_data1  (cap_data1),
    .det_valid  (req_valid),
    .det_write  (req_write),
    .det_addr   (req_addr),
    .det_data0  (req_data0),
    .det_data1  (req_data1),
    .det_ready  (req_ready),
    .det_busy   (detector_busy),
    .det_slot   (detector_slot),
    .port_en    (port_en),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_data0 (port_data0),
    .port_data1 (port_data1)
  );

  capture_ram u_capture_ram_0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .en        (port_en),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_data0),
    .rdata     (rd_data0)
  );

  capture_ram u_capture_ram_1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .en        (port_en),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_data1),
    .rdata     (rd_data1)
  );

  sss_detector u_detector (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cfg_sss_shift (cfg_sss_shift),
    .search_abort  (search_abort),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_slot      (job_slot),
    .job_offset    (job_offset),
    .job_nid2      (job_nid2),
    .job_odd       (job_odd),
    .res_valid     (res_valid),
    .res_slot      (res_slot),
    .res_nid1      (res_nid1),
    .res_subframe  (res_subframe),
    .res_metric    (res_metric),
    .res_ok        (res_ok),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data0     (req_data0),
    .req_data1     (req_data1),
    .req_ready     (req_ready),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .busy          (detector_busy),
    .busy_slot     (detector_slot)
  );
