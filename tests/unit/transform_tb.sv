// ============================================================================
// transform_tb.sv        Unit testbench of the detector's transform
// ============================================================================

`timescale 1ns/1ps

// The kit's model keeps the array here. The bench reads it at the end of each
// job to see that every write reached the SRAM through the port register.
`define CAPTURE_ARRAY0 u_ram_0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
`define CAPTURE_ARRAY1 u_ram_1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory

module transform_tb;

  localparam int TAPS         = 128;
  localparam int PASSES       = 5;
  localparam int WRITES       = TAPS * PASSES;
  localparam int SEARCH_READS = 992;
  localparam int READS        = WRITES + SEARCH_READS;
  localparam int WORDS        = 1024;
  localparam int JOB_FIELDS   = 9;
  localparam int JOBS_MAX     = 64;
  localparam int SYMBOLS_MAX  = 64;
  localparam int ABORTS       = 6;

  realtime period        = 10.0;
  string   cases         = "tests/cases/transform";
  int      seed          = 1;
  int      max_errors    = 10;
  int      cycle_limit   = 0;
  int      stall_penalty = -1;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        search_abort  = 1'b0;
  logic [4:0]  cfg_sss_shift = 5'd9;
  logic        job_valid     = 1'b0;
  logic [2:0]  job_slot      = '0;
  logic [2:0]  job_offset    = '0;
  logic [1:0]  job_nid2      = '0;
  logic        job_odd       = 1'b0;
  wire         job_ready;

  wire         res_valid;
  wire  [2:0]  res_slot;
  wire  [7:0]  res_nid1;
  wire         res_subframe;
  wire  [15:0] res_metric;
  wire         res_ok;

  wire         req_valid;
  wire         req_write;
  wire  [9:0]  req_addr;
  wire  [31:0] req_data0;
  wire  [31:0] req_data1;
  wire         req_ready;
  wire  [31:0] rd_data0;
  wire  [31:0] rd_data1;
  wire         busy;
  wire  [2:0]  busy_slot;

  logic        cap_write = 1'b0;
  logic [9:0]  cap_addr  = '0;
  logic [31:0] cap_data0 = '0;
  logic [31:0] cap_data1 = '0;

  wire         port_en;
  wire         port_we;
  wire  [9:0]  port_addr;
  wire  [31:0] port_data0;
  wire  [31:0] port_data1;

  sss_detector u_detector (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .busy          (busy),
    .busy_slot     (busy_slot)
  );

  capture_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .det_busy   (busy),
    .det_slot   (busy_slot),
    .port_en    (port_en),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_data0 (port_data0),
    .port_data1 (port_data1)
  );

  capture_ram u_ram_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .en        (port_en),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_data0),
    .rdata     (rd_data0)
  );

  capture_ram u_ram_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .en        (port_en),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_data1),
    .rdata     (rd_data1)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    error_count = 0;
  string first_error = "";
  int    jobs_done   = 0;
  int    words_done  = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("UNIT PASS transform: %0d jobs, %0d words", jobs_done, words_done);
    end else begin
      $display("UNIT FAIL transform: %0d errors in %0d jobs, first: %s", error_count, jobs_done, first_error);
      $error("transform_tb: %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (error_count == 0) first_error = message;
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= max_errors) finish_run();
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [63:0] inputs    [SYMBOLS_MAX * TAPS];
  logic [63:0] expected  [JOBS_MAX * WRITES];
  logic [31:0] job_table [JOBS_MAX * JOB_FIELDS];
  int          job_count = 0;

  function automatic int field(int job, int index);
    return int'(job_table[job * JOB_FIELDS + index]);
  endfunction

  function automatic int symbol_of(int job);
    return field(job, 0);
  endfunction

  function automatic int k_off_of(int job);
    return field(job, 1) - 3;
  endfunction

  task automatic read_cases();
    $readmemh({cases, "/inputs.hex"}, inputs);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/jobs.hex"}, job_table);
    while (job_count < JOBS_MAX && !$isunknown(job_table[job_count * JOB_FIELDS + JOB_FIELDS - 1]))
      job_count++;
    if (job_count == 0) begin
      fail($sformatf("no jobs read from %s/jobs.hex", cases));
      finish_run();
    end
    for (int job = 0; job < job_count; job++) begin
      if (symbol_of(job) >= SYMBOLS_MAX || $isunknown(inputs[symbol_of(job) * TAPS + TAPS - 1]))
        fail($sformatf("job %0d: symbol %0d missing from %s/inputs.hex", job, symbol_of(job), cases));
      if ($isunknown(expected[job * WRITES + WRITES - 1]))
        fail($sformatf("job %0d: words missing from %s/expected.hex", job, cases));
    end
    if (error_count != 0) finish_run();
    $display("cases %s: %0d jobs", cases, job_count);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Every write into either buffer, capture or detector, as the SRAMs must
  // hold it once the port register has passed it on
  logic [31:0] shadow0 [WORDS];
  logic [31:0] shadow1 [WORDS];

  // Job in progress
  bit     job_open     = 1'b0;
  bit     job_accepted = 1'b0;
  bit     job_finished = 1'b0;
  bit     abort_seen   = 1'b0;
  int     job_row      = 0;
  int     job_number   = 0;
  int     open_slot    = 0;
  string  job_phase    = "";
  int     job_cycles   = 0;
  int     write_count  = 0;
  int     read_count   = 0;
  int     search_reads = 0;
  int     stall_cycles = 0;
  int     stall_bursts = 0;
  bit     stalled_last = 1'b0;
  bit     written [TAPS];

  function automatic string job_name();
    return $sformatf("job %0d (%s, row %0d, symbol %0d, k_off %0d, slot %0d)", job_number, job_phase,
                     job_row, symbol_of(job_row), k_off_of(job_row), open_slot);
  endfunction

  function automatic void check_write(logic [9:0] address, logic [31:0] data0, logic [31:0] data1);
    int pass;
    int index;
    logic [63:0] want;

    if (!job_open) begin
      fail($sformatf("detector write at address %0d outside a job", address));
      return;
    end
    if (abort_seen) begin
      fail($sformatf("%s: write at address %0d after search_abort", job_name(), address));
      return;
    end
    if (write_count >= WRITES) begin
      fail($sformatf("%s: write %0d at address %0d, past the %0d of the transform", job_name(),
                     write_count, address, WRITES));
      return;
    end
    if (address[9:7] != 3'(open_slot)) begin
      fail($sformatf("%s: write %0d at address %0d, outside slot %0d", job_name(), write_count,
                     address, open_slot));
      write_count++;
      return;
    end

    pass  = write_count / TAPS;
    index = address[6:0];
    if (written[index])
      fail($sformatf("%s: pass %0d wrote address %0d twice", job_name(), pass, address));
    written[index] = 1'b1;

    want = expected[job_row * WRITES + pass * TAPS + index];
    if (data0 !== want[31:0])
      fail($sformatf("%s: word mismatch in pass %0d at address %0d antenna 0: expected %08h, got %08h",
                     job_name(), pass, address, want[31:0], data0));
    if (data1 !== want[63:32])
      fail($sformatf("%s: word mismatch in pass %0d at address %0d antenna 1: expected %08h, got %08h",
                     job_name(), pass, address, want[63:32], data1));
    words_done += 2;
    write_count++;

    if (write_count % TAPS == 0) begin
      int missing;
      missing = 0;
      foreach (written[n]) begin
        if (!written[n]) missing++;
        written[n] = 1'b0;
      end
      if (missing != 0)
        fail($sformatf("%s: pass %0d left %0d words of the slot unwritten", job_name(), pass, missing));
    end
  endfunction

  function automatic void check_result();
    int ok;
    int nid1;
    int subframe;
    int metric;
    ok       = field(job_row, 5);
    nid1     = field(job_row, 6);
    subframe = field(job_row, 7);
    metric   = field(job_row, 8);
    if (res_slot !== 3'(open_slot) || res_ok !== 1'(ok) || res_nid1 !== 8'(nid1) ||
        res_subframe !== 1'(subframe) || res_metric !== 16'(metric))
      fail($sformatf("%s: result slot %0d ok %0d nid1 %0d subframe %0d metric %0d, expected %0d %0d %0d %0d %0d",
                     job_name(), res_slot, res_ok, res_nid1, res_subframe, res_metric,
                     open_slot, ok, nid1, subframe, metric));
    if (write_count != WRITES)
      fail($sformatf("%s: result after %0d writes, not %0d", job_name(), write_count, WRITES));
  endfunction

  always @(posedge clk) begin : monitor
    if (rst_n === 1'b1) begin
      if (job_open && job_accepted) begin
        job_cycles++;
        if (cap_write === 1'b1) begin
          stall_cycles++;
          if (!stalled_last) stall_bursts++;
        end
        stalled_last = cap_write === 1'b1;
      end

      if (cap_write === 1'b1) begin
        shadow0[cap_addr] = cap_data0;
        shadow1[cap_addr] = cap_data1;
        if (req_ready !== 1'b0) fail("req_ready high during a capture write");
      end else if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (req_write === 1'b1) begin
          shadow0[req_addr] = req_data0;
          shadow1[req_addr] = req_data1;
          check_write(req_addr, req_data0, req_data1);
        end else if (!job_open) begin
          fail($sformatf("detector read at address %0d outside a job", req_addr));
        end else begin
          if (req_addr[9:7] != 3'(open_slot))
            fail($sformatf("%s: read at address %0d, outside slot %0d", job_name(), req_addr, open_slot));
          read_count++;
          if (write_count == WRITES) search_reads++;
        end
      end else if ($isunknown(req_valid)) begin
        fail("req_valid unknown");
      end

      if (res_valid === 1'b1) begin
        if (!job_open || !job_accepted || abort_seen) begin
          fail($sformatf("result for slot %0d outside a running job", res_slot));
        end else begin
          check_result();
          job_finished = 1'b1;
        end
      end

      if (search_abort === 1'b1 && job_open) abort_seen = 1'b1;

      if (job_valid === 1'b1 && job_ready === 1'b1 && search_abort === 1'b0) begin
        job_accepted = 1'b1;
        job_cycles   = 1;
        stalled_last = cap_write === 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Capture writes into the other slots. A stall is a single cycle, a short
  // burst, or a long one of up to two and a half symbols.
  int stall_gap   = 0;
  int stall_left  = 0;
  int stall_slot  = 0;
  int stall_index = 0;

  task automatic stall_step(input int busy_slot_now);
    if (stall_left == 0 && stall_gap == 0) begin
      int kind;
      kind       = random_range(0, 9);
      stall_left = kind < 4 ? 1 : kind < 8 ? random_range(2, 8) : random_range(64, 320);
      stall_gap  = random_range(1, 150);
      stall_slot = (busy_slot_now + random_range(1, 7)) % 8;
    end
    if (stall_left > 0) begin
      cap_write   = 1'b1;
      cap_addr    = {3'(stall_slot), 7'(stall_index)};
      cap_data0   = random_word();
      cap_data1   = random_word();
      stall_index = (stall_index + 1) % TAPS;
      stall_left--;
    end else begin
      cap_write = 1'b0;
      stall_gap--;
    end
  endtask

  // Capture writes of one symbol into a slot, one address a cycle
  task automatic load_slot(input int slot, input int symbol);
    for (int n = 0; n < TAPS; n++) begin
      @(negedge clk);
      cap_write = 1'b1;
      cap_addr  = {3'(slot), 7'(n)};
      cap_data0 = inputs[symbol * TAPS + n][31:0];
      cap_data1 = inputs[symbol * TAPS + n][63:32];
    end
    @(negedge clk);
    cap_write = 1'b0;
  endtask

  task automatic wait_idle(input string after);
    int waited;
    waited = 0;
    while (!(job_ready === 1'b1 && busy === 1'b0)) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail($sformatf("detector not idle 200 cycles after %s", after));
        finish_run();
      end
    end
  endtask

  // The SRAMs against every write seen at the port
  task automatic check_arrays(input string after);
    int differ;
    int first;
    repeat (3) @(negedge clk);
    differ = 0;
    first  = -1;
    for (int address = 0; address < WORDS; address++) begin
      if (!$isunknown(shadow0[address]) &&
          (`CAPTURE_ARRAY0[address] !== shadow0[address] || `CAPTURE_ARRAY1[address] !== shadow1[address])) begin
        if (first < 0) first = address;
        differ++;
      end
    end
    if (differ != 0)
      fail($sformatf("after %s, %0d SRAM words differ from the writes at the port, first at address %0d: %08h %08h, expected %08h %08h",
                     after, differ, first, `CAPTURE_ARRAY1[first], `CAPTURE_ARRAY0[first], shadow1[first], shadow0[first]));
  endtask

  // One job: load its slot, issue it and run it with or without stalls. An
  // aborted job takes search_abort after abort_at writes, or after
  // abort_at - 640 reads of the search, and must give no result.
  task automatic run_job(input string phase, input int row, input int slot, input bit stalls,
                         input int abort_at = -1);
    int limit;
    int watchdog;

    wait_idle("the previous job");
    load_slot(slot, symbol_of(row));

    foreach (written[n]) written[n] = 1'b0;
    job_phase    = phase;
    job_row      = row;
    open_slot    = slot;
    write_count  = 0;
    read_count   = 0;
    search_reads = 0;
    stall_cycles = 0;
    stall_bursts = 0;
    job_accepted = 1'b0;
    job_finished = 1'b0;
    abort_seen   = 1'b0;
    stall_gap    = random_range(0, 20);
    stall_left   = 0;
    job_open     = 1'b1;

    @(negedge clk);
    job_valid     = 1'b1;
    job_slot      = 3'(slot);
    job_offset    = 3'(field(row, 1));
    job_nid2      = 2'(field(row, 2));
    job_odd       = 1'(field(row, 3));
    cfg_sss_shift = 5'(field(row, 4));

    watchdog = 0;
    forever begin
      @(negedge clk);
      if (job_accepted) job_valid = 1'b0;
      search_abort = 1'b0;

      if (job_finished) break;
      if (abort_seen) begin
        cap_write = 1'b0;
        wait_idle("search_abort");
        break;
      end

      if (stalls && job_accepted) stall_step(slot);
      else cap_write = 1'b0;

      if (abort_at >= 0 && job_accepted &&
          (abort_at < WRITES ? write_count >= abort_at : search_reads >= abort_at - WRITES))
        search_abort = 1'b1;

      limit = cycle_limit + stall_cycles + stall_penalty * stall_bursts;
      if (++watchdog > 2 * limit + 1000) begin
        fail($sformatf("%s: no result %0d cycles after its start (%0d writes, %0d reads)",
                       job_name(), watchdog, write_count, read_count));
        finish_run();
      end
    end
    cap_write = 1'b0;

    if (job_finished) begin
      limit = cycle_limit + stall_cycles + stall_penalty * stall_bursts;
      $display("JOB %0d %s row %0d symbol %0d k_off %0d slot %0d: %0d cycles, %0d stall cycles in %0d bursts, %0d reads",
               job_number, phase, row, symbol_of(row), k_off_of(row), slot, job_cycles, stall_cycles,
               stall_bursts, read_count);
      if (job_cycles > limit)
        fail($sformatf("%s: %0d cycles, above the bound of %0d", job_name(), job_cycles, limit));
      if (!stalls && read_count != READS)
        fail($sformatf("%s: %0d reads without stalls, not %0d", job_name(), read_count, READS));
      jobs_done++;
      record_cycles(job_cycles, stall_cycles);
    end else begin
      $display("JOB %0d %s row %0d symbol %0d k_off %0d slot %0d: aborted after %0d writes and %0d reads",
               job_number, phase, row, symbol_of(row), k_off_of(row), slot, write_count, read_count);
    end
    job_open = 1'b0;
    check_arrays(job_name());
    job_number++;
  endtask

  // ==========================================================================
  // Cycle figures
  // ==========================================================================

  int plain_min   = 0;
  int plain_max   = 0;
  int stalled_max = 0;
  int net_min     = 0;
  int net_max     = 0;

  // Stalled jobs are also counted without their stall cycles
  function automatic void record_cycles(int cycles, int stalls);
    if (stalls == 0) begin
      if (plain_min == 0 || cycles < plain_min) plain_min = cycles;
      if (cycles > plain_max) plain_max = cycles;
    end else begin
      if (cycles > stalled_max) stalled_max = cycles;
      if (net_min == 0 || cycles - stalls < net_min) net_min = cycles - stalls;
      if (cycles - stalls > net_max) net_max = cycles - stalls;
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("stall_penalty=%d", stall_penalty));
    random_state = random_state ^ 32'(seed);
    if (cycle_limit <= 0 || stall_penalty < 0) begin
      fail("the cycle bound needs +cycle_limit and +stall_penalty");
      finish_run();
    end
    read_cases();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Every job alone, then every job beside capture writes
    for (int row = 0; row < job_count; row++) run_job("plain", row, row % 8, 1'b0);
    for (int row = 0; row < job_count; row++) run_job("stalled", row, (row + 5) % 8, 1'b1);

    // An abort in each pass and one in the search, each followed by a
    // fresh job in the same slot
    for (int abort = 0; abort < ABORTS; abort++) begin
      int row;
      int slot;
      int at;
      row  = (7 * abort + 2) % job_count;
      slot = (3 * abort + 1) % 8;
      at   = abort < PASSES ? abort * TAPS + random_range(1, TAPS - 2) : WRITES + random_range(1, SEARCH_READS - 2);
      run_job("aborted", row, slot, abort % 2 == 1, at);
      run_job("after abort", (row + 11) % job_count, slot, abort % 2 == 0);
    end

    $display("UNIT CYCLES a job: %0d to %0d without stalls; up to %0d with stalls, %0d to %0d less the stall cycles",
             plain_min, plain_max, stalled_max, net_min, net_max);
    finish_run();
  end

endmodule
