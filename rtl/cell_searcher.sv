// ============================================================================
// cell_searcher.sv        LTE PSS/SSS cell searcher top level
// ============================================================================

module cell_searcher #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Sample stream
  input  logic [47:0] s_axis_sample_tdata,
  input  logic        s_axis_sample_tvalid,
  output logic        s_axis_sample_tready,

  // Report stream
  output logic [63:0] m_axis_report_tdata,
  output logic        m_axis_report_tvalid,
  input  logic        m_axis_report_tready,
  output logic        m_axis_report_tlast,

  // Register bus
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched after placement and read scan_in from then on
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // Resets
  // Assertions also read the core reset in their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             bus_reset_n;
  logic             core_up;

  // Configuration and control
  logic [2:0]       cfg_qshift;
  logic [4:0]       cfg_eshift;
  logic [4:0]       cfg_sss_shift;
  logic [12:0]      cfg_win_start;
  logic [12:0]      cfg_win_len;
  logic [4:0]       cfg_accum;
  logic [17:0]      capture_first;
  logic [4:0]       capture_halfframe;
  logic [13:0]      capture_remainder;
  logic             search_start;
  logic             search_abort;

  // Sample stream
  logic             smp_valid;
  logic             smp_ready;
  logic [17:0]      smp_index;
  logic [47:0]      smp_data;
  logic             smp_in_search_unused;

  // Window and hypotheses
  logic             window_shift;
  logic [23:0]      window_sample;
  logic [3071:0]    window_taps;
  logic             window_hold;
  logic             hyp_start;
  logic [12:0]      hyp_position;
  logic [3:0]       hyp_halfframe;
  logic             hyp_sample;
  logic             hyp_first;
  logic             hyp_rank;
  logic             hyp_last;

  // Segment sums
  logic             sum_valid;
  logic [1:0]       sum_phase;
  logic [12:0]      sum_position;
  logic [3:0]       sum_halfframe;
  logic             sum_sample;
  logic             sum_first;
  logic             sum_rank;
  logic             sum_last;
  logic [7:0][16:0] sum25_re;
  logic [7:0][16:0] sum25_im;
  logic [7:0][16:0] sum29_re;
  logic [7:0][16:0] sum29_im;
  logic [7:0][16:0] sum34_re;
  logic [7:0][16:0] sum34_im;

  // Energy register
  logic             en_valid;
  logic [12:0]      en_position;
  logic [3:0]       en_halfframe_unused;
  logic             en_first;
  logic             en_rank;
  logic             en_last;
  logic [15:0]      en_energy0;
  logic [15:0]      en_energy1;
  logic [15:0]      en_energy2;
  logic [2:0]       en_offset0;
  logic [2:0]       en_offset1;
  logic [2:0]       en_offset2;
  logic             en_sample0;
  logic             en_sample1;
  logic             en_sample2;

  // Candidates
  logic             offer_valid;
  logic [15:0]      offer_energy;
  logic [12:0]      offer_position;
  logic [1:0]       offer_nid2;
  logic [2:0]       offer_offset;
  logic             offer_sample;
  logic             list_final;
  logic [7:0]       entry_valid_unused;
  logic [7:0][15:0] entry_energy;
  logic [7:0][12:0] entry_position;
  logic [7:0][1:0]  entry_nid2;
  logic [7:0][2:0]  entry_offset;
  logic [7:0]       entry_sample;

  // Capture buffers. Their nets and the capture and detection units below
  // differ between the two configurations, the two-port design of the
  // drive-test block and the single-port design of the lower-cost block
  // (Block Specification, section 16): each configuration's design file
  // names the folder whose fragments are included, rtl/two_port or
  // rtl/single_port.
  `include "capture_nets.svh"
  logic             capture_done;

  // Detector
  logic             job_valid;
  logic             job_ready;
  logic [2:0]       job_slot;
  logic [2:0]       job_offset;
  logic [1:0]       job_nid2;
  logic             job_odd;
  logic             res_valid;
  logic [2:0]       res_slot;
  logic [7:0]       res_nid1;
  logic             res_subframe;
  logic [15:0]      res_metric;
  logic             res_ok;

  // Reports
  logic             results_complete;
  logic             packet_done;
  logic             stream_idle;

  // Crossings, register bus side
  logic             command_src_valid;
  logic             command_src_ready;
  logic [44:0]      command_src_request;
  logic             command_src_done;
  logic             command_src_fail;
  logic [1:0]       command_src_response;
  logic             bin_src_valid;
  logic             bin_src_ready;
  logic [12:0]      bin_src_request;
  logic             bin_src_done;
  logic             bin_src_fail;
  logic [63:0]      bin_src_response;
  logic             result_src_valid;
  logic             result_src_ready;
  logic [2:0]       result_src_request;
  logic             result_src_done;
  logic             result_src_fail;
  logic [63:0]      result_src_response;
  logic             status_src_valid;
  logic             status_src_ready;
  logic             status_src_done;
  logic             status_src_fail;
  logic [5:0]       status_src_response;
  logic             list_final_seen_bus;

  // Crossings, core side
  logic             command_dst_valid;
  logic             command_dst_ready;
  logic [44:0]      command_dst_request;
  logic [1:0]       command_dst_response;
  logic             bin_dst_valid;
  logic             bin_dst_ready;
  logic [12:0]      bin_dst_request;
  logic [63:0]      bin_dst_response;
  logic             result_dst_valid;
  logic             result_dst_ready;
  logic [2:0]       result_dst_request;
  logic [63:0]      result_dst_response;
  logic             status_dst_valid;
  logic             status_dst_ready;
  logic             status_dst_request_unused;
  logic [5:0]       status_dst_response;
  logic             list_final_seen;

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_bus_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (bus_reset_n)
  );

  // The register bus learns of a core reset through its own bridge of the
  // core reset pin. presetn does not clear it, so an access right after the
  // register bus leaves reset still sees the core as it is.
  reset_sync u_core_up_sync (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  sample_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cfg_qshift    (cfg_qshift),
    .cfg_win_start (cfg_win_start),
    .cfg_win_len   (cfg_win_len),
    .cfg_accum     (cfg_accum),
    .search_start  (search_start),
    .search_abort  (search_abort),
    .s_tdata       (s_axis_sample_tdata),
    .s_tvalid      (s_axis_sample_tvalid),
    .s_tready      (s_axis_sample_tready),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_index     (smp_index),
    .smp_data      (smp_data),
    .smp_in_search (smp_in_search_unused),
    .window_shift  (window_shift),
    .window_sample (window_sample),
    .window_hold   (window_hold),
    .hyp_start     (hyp_start),
    .hyp_position  (hyp_position),
    .hyp_halfframe (hyp_halfframe),
    .hyp_sample    (hyp_sample),
    .hyp_first     (hyp_first),
    .hyp_rank      (hyp_rank),
    .hyp_last      (hyp_last)
  );

  sample_window u_window (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .shift       (window_shift),
    .sample      (window_sample),
    .taps        (window_taps)
  );

  pss_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .search_abort  (search_abort),
    .window_taps   (window_taps),
    .hyp_start     (hyp_start),
    .hyp_position  (hyp_position),
    .hyp_halfframe (hyp_halfframe),
    .hyp_sample    (hyp_sample),
    .hyp_first     (hyp_first),
    .hyp_rank      (hyp_rank),
    .hyp_last      (hyp_last),
    .window_hold   (window_hold),
    .sum_valid     (sum_valid),
    .sum_phase     (sum_phase),
    .sum_position  (sum_position),
    .sum_halfframe (sum_halfframe),
    .sum_sample    (sum_sample),
    .sum_first     (sum_first),
    .sum_rank      (sum_rank),
    .sum_last      (sum_last),
    .sum25_re      (sum25_re),
    .sum25_im      (sum25_im),
    .sum29_re      (sum29_re),
    .sum29_im      (sum29_im),
    .sum34_re      (sum34_re),
    .sum34_im      (sum34_im)
  );

  offset_combiner u_combiner (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .search_abort  (search_abort),
    .cfg_eshift    (cfg_eshift),
    .sum_valid     (sum_valid),
    .sum_phase     (sum_phase),
    .sum_position  (sum_position),
    .sum_halfframe (sum_halfframe),
    .sum_sample    (sum_sample),
    .sum_first     (sum_first),
    .sum_rank      (sum_rank),
    .sum_last      (sum_last),
    .sum25_re      (sum25_re),
    .sum25_im      (sum25_im),
    .sum29_re      (sum29_re),
    .sum29_im      (sum29_im),
    .sum34_re      (sum34_re),
    .sum34_im      (sum34_im),
    .en_valid      (en_valid),
    .en_position   (en_position),
    .en_halfframe  (en_halfframe_unused),
    .en_first      (en_first),
    .en_rank       (en_rank),
    .en_last       (en_last),
    .en_energy0    (en_energy0),
    .en_energy1    (en_energy1),
    .en_energy2    (en_energy2),
    .en_offset0    (en_offset0),
    .en_offset1    (en_offset1),
    .en_offset2    (en_offset2),
    .en_sample0    (en_sample0),
    .en_sample1    (en_sample1),
    .en_sample2    (en_sample2)
  );

  // --------------------------------------------------------------------------
  // Bins and candidates
  // --------------------------------------------------------------------------

  bin_accumulator u_bins (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .search_abort   (search_abort),
    .en_valid       (en_valid),
    .en_position    (en_position),
    .en_first       (en_first),
    .en_rank        (en_rank),
    .en_last        (en_last),
    .en_energy0     (en_energy0),
    .en_energy1     (en_energy1),
    .en_energy2     (en_energy2),
    .en_offset0     (en_offset0),
    .en_offset1     (en_offset1),
    .en_offset2     (en_offset2),
    .en_sample0     (en_sample0),
    .en_sample1     (en_sample1),
    .en_sample2     (en_sample2),
    .offer_valid    (offer_valid),
    .offer_energy   (offer_energy),
    .offer_position (offer_position),
    .offer_nid2     (offer_nid2),
    .offer_offset   (offer_offset),
    .offer_sample   (offer_sample),
    .list_final     (list_final),
    .read_valid     (bin_dst_valid),
    .read_position  (bin_dst_request),
    .read_ready     (bin_dst_ready),
    .read_word      (bin_dst_response)
  );

  candidate_list u_list (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .search_start   (search_start),
    .offer_valid    (offer_valid),
    .offer_energy   (offer_energy),
    .offer_position (offer_position),
    .offer_nid2     (offer_nid2),
    .offer_offset   (offer_offset),
    .offer_sample   (offer_sample),
    .entry_valid    (entry_valid_unused),
    .entry_energy   (entry_energy),
    .entry_position (entry_position),
    .entry_nid2     (entry_nid2),
    .entry_offset   (entry_offset),
    .entry_sample   (entry_sample)
  );

  // --------------------------------------------------------------------------
  // SSS capture and detection
  // --------------------------------------------------------------------------

  `include "capture_units.svh"

  // --------------------------------------------------------------------------
  // Reports and control
  // --------------------------------------------------------------------------

  report_stream u_report (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .search_start     (search_start),
    .search_abort     (search_abort),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_nid1         (res_nid1),
    .res_subframe     (res_subframe),
    .res_metric       (res_metric),
    .res_ok           (res_ok),
    .entry_energy     (entry_energy),
    .entry_position   (entry_position),
    .entry_nid2       (entry_nid2),
    .entry_offset     (entry_offset),
    .m_tdata          (m_axis_report_tdata),
    .m_tvalid         (m_axis_report_tvalid),
    .m_tready         (m_axis_report_tready),
    .m_tlast          (m_axis_report_tlast),
    .read_valid       (result_dst_valid),
    .read_rank        (result_dst_request),
    .read_ready       (result_dst_ready),
    .read_word        (result_dst_response),
    .results_complete (results_complete),
    .packet_done      (packet_done),
    .stream_idle      (stream_idle)
  );

  search_control u_control (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .command_valid     (command_dst_valid),
    .command_request   (command_dst_request),
    .command_ready     (command_dst_ready),
    .command_response  (command_dst_response),
    .status_valid      (status_dst_valid),
    .status_ready      (status_dst_ready),
    .status_response   (status_dst_response),
    .list_final_seen   (list_final_seen),
    .cfg_qshift        (cfg_qshift),
    .cfg_eshift        (cfg_eshift),
    .cfg_sss_shift     (cfg_sss_shift),
    .cfg_win_start     (cfg_win_start),
    .cfg_win_len       (cfg_win_len),
    .cfg_accum         (cfg_accum),
    .capture_first     (capture_first),
    .capture_halfframe (capture_halfframe),
    .capture_remainder (capture_remainder),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .en_valid          (en_valid),
    .en_rank           (en_rank),
    .list_final        (list_final),
    .capture_done      (capture_done),
    .results_complete  (results_complete),
    .packet_done       (packet_done),
    .stream_idle       (stream_idle)
  );

  // --------------------------------------------------------------------------
  // Register bus and crossings
  // --------------------------------------------------------------------------

  apb_regs u_regs (
    .clk              (pclk),
    .rst_n            (bus_reset_n),
    .test_enable      (scan_en),
    .core_up          (core_up),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .irq              (irq),
    .command_valid    (command_src_valid),
    .command_ready    (command_src_ready),
    .command_request  (command_src_request),
    .command_done     (command_src_done),
    .command_fail     (command_src_fail),
    .command_response (command_src_response),
    .bin_valid        (bin_src_valid),
    .bin_ready        (bin_src_ready),
    .bin_request      (bin_src_request),
    .bin_done         (bin_src_done),
    .bin_fail         (bin_src_fail),
    .bin_response     (bin_src_response),
    .result_valid     (result_src_valid),
    .result_ready     (result_src_ready),
    .result_request   (result_src_request),
    .result_done      (result_src_done),
    .result_fail      (result_src_fail),
    .result_response  (result_src_response),
    .status_valid     (status_src_valid),
    .status_ready     (status_src_ready),
    .status_done      (status_src_done),
    .status_fail      (status_src_fail),
    .status_response  (status_src_response),
    .list_final_seen  (list_final_seen_bus)
  );

  cdc_handshake #(
    .REQUEST_WIDTH  (45),
    .RESPONSE_WIDTH (2)
  ) u_command_crossing (
    .src_clk      (pclk),
    .src_rst_n    (bus_reset_n),
    .src_test_enable (scan_en),
    .src_peer_up  (core_up),
    .src_valid    (command_src_valid),
    .src_ready    (command_src_ready),
    .src_request  (command_src_request),
    .src_done     (command_src_done),
    .src_fail     (command_src_fail),
    .src_response (command_src_response),
    .dst_clk      (core_clk),
    .dst_rst_n    (core_reset_n),
    .dst_valid    (command_dst_valid),
    .dst_ready    (command_dst_ready),
    .dst_request  (command_dst_request),
    .dst_response (command_dst_response)
  );

  cdc_handshake #(
    .REQUEST_WIDTH  (13),
    .RESPONSE_WIDTH (64)
  ) u_bin_crossing (
    .src_clk      (pclk),
    .src_rst_n    (bus_reset_n),
    .src_test_enable (scan_en),
    .src_peer_up  (core_up),
    .src_valid    (bin_src_valid),
    .src_ready    (bin_src_ready),
    .src_request  (bin_src_request),
    .src_done     (bin_src_done),
    .src_fail     (bin_src_fail),
    .src_response (bin_src_response),
    .dst_clk      (core_clk),
    .dst_rst_n    (core_reset_n),
    .dst_valid    (bin_dst_valid),
    .dst_ready    (bin_dst_ready),
    .dst_request  (bin_dst_request),
    .dst_response (bin_dst_response)
  );

  cdc_handshake #(
    .REQUEST_WIDTH  (3),
    .RESPONSE_WIDTH (64)
  ) u_result_crossing (
    .src_clk      (pclk),
    .src_rst_n    (bus_reset_n),
    .src_test_enable (scan_en),
    .src_peer_up  (core_up),
    .src_valid    (result_src_valid),
    .src_ready    (result_src_ready),
    .src_request  (result_src_request),
    .src_done     (result_src_done),
    .src_fail     (result_src_fail),
    .src_response (result_src_response),
    .dst_clk      (core_clk),
    .dst_rst_n    (core_reset_n),
    .dst_valid    (result_dst_valid),
    .dst_ready    (result_dst_ready),
    .dst_request  (result_dst_request),
    .dst_response (result_dst_response)
  );

  cdc_handshake #(
    .REQUEST_WIDTH  (1),
    .RESPONSE_WIDTH (6)
  ) u_status_crossing (
    .src_clk      (pclk),
    .src_rst_n    (bus_reset_n),
    .src_test_enable (scan_en),
    .src_peer_up  (core_up),
    .src_valid    (status_src_valid),
    .src_ready    (status_src_ready),
    .src_request  (1'b0),
    .src_done     (status_src_done),
    .src_fail     (status_src_fail),
    .src_response (status_src_response),
    .dst_clk      (core_clk),
    .dst_rst_n    (core_reset_n),
    .dst_valid    (status_dst_valid),
    .dst_ready    (status_dst_ready),
    .dst_request  (status_dst_request_unused),
    .dst_response (status_dst_response)
  );

  // PHASE 3 level, a register of search control
  sync_cell u_phase_crossing (
    .clk   (pclk),
    .rst_n (bus_reset_n),
    .d     (list_final_seen),
    .q     (list_final_seen_bus)
  );

endmodule
