// ============================================================================
// capture_units.svh        Capture and detection units of the top, two-port design
// ============================================================================

// Included by cell_searcher.sv. Port A of each two-port capture buffer takes the capture's writes and the
// detector's write-backs, port B the detector's reads.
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
    .pa_en           (pa_en),
    .pa_addr         (pa_addr),
    .pa_data0        (pa_data0),
    .pa_data1        (pa_data1),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data0        (wb_data0),
    .wb_data1        (wb_data1),
    .wb_ready        (wb_ready),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slot        (job_slot),
    .job_offset      (job_offset),
    .job_nid2        (job_nid2),
    .job_odd         (job_odd),
    .capture_done    (capture_done)
  );

  capture_ram u_capture_ram_0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .pa_en     (pa_en),
    .pa_addr   (pa_addr),
    .pa_data   (pa_data0),
    .pb_en     (pb_en),
    .pb_addr   (pb_addr),
    .pb_data   (pb_data0)
  );

  capture_ram u_capture_ram_1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .pa_en     (pa_en),
    .pa_addr   (pa_addr),
    .pa_data   (pa_data1),
    .pb_en     (pb_en),
    .pb_addr   (pb_addr),
    .pb_data   (pb_data1)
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
    .pb_en         (pb_en),
    .pb_addr       (pb_addr),
    .pb_data0      (pb_data0),
    .pb_data1      (pb_data1),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data0      (wb_data0),
    .wb_data1      (wb_data1),
    .wb_ready      (wb_ready)
  );
