// ============================================================================
// start_wait_probe.sv        START after ABORT in the register file
// ============================================================================

`timescale 1ns/1ps

// The register file runs alone. The probe is the APB master and the pclk side
// of the command and status crossings, with a small model of the core behind
// them, and it holds the register file to the START after ABORT rule of the
// interface (*ARCATA-SRCH Cell Searcher: Interface*, section 6.1).
module start_wait_probe;

  localparam realtime PCLK_NS = 20.0;

  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h028;
  localparam logic [31:0] CTRL_START      = 32'h1;
  localparam logic [31:0] CTRL_ABORT      = 32'h2;

  // STATUS[2:0] as ABORTED, DONE, BUSY
  localparam logic [2:0]  SHOWS_BUSY      = 3'b001;
  localparam logic [2:0]  SHOWS_ABORTED   = 3'b100;

  // Far side timing in pclk cycles
  localparam int COMMAND_CYCLES  = 6;
  localparam int COMMAND_DROP    = 4;
  localparam int STATUS_CYCLES   = 5;
  localparam int STATUS_DROP     = 2;
  localparam int STALE_SHORT     = 3;
  localparam int STALE_LONG      = 14;
  localparam int ABORT_STALL     = 3;
  localparam int LAUNCH_STALL    = 4;

  // Closing of the aborted search in pclk cycles. CLOSING_OVER ends within
  // the ABORT's handshake. CLOSING_STALLED stands for a report sink that holds
  // TREADY low, and is far beyond every bound below.
  localparam int CLOSING_OVER    = 2;
  localparam int CLOSING_CYCLES  = 40;
  localparam int CLOSING_STALLED = 5000;

  // Bounds in pclk cycles. START_BOUND holds the START's wait states in every
  // round: the ABORT's handshake, a stale snapshot that ends after it, the
  // first fresh one and a START that runs, with margin.
  localparam int START_BOUND     = 64;
  localparam int VIEW_TO_ERROR   = 2;
  localparam int VIEW_TO_START   = 32;
  localparam int SNAPSHOT_BOUND  = 2 * (STATUS_CYCLES + STATUS_DROP + 2);
  localparam int APB_TIMEOUT     = 400;

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------

  logic        pclk    = 1'b0;
  logic        presetn = 1'b0;

  always #(PCLK_NS / 2.0) pclk = ~pclk;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  wire         command_valid;
  logic        command_ready    = 1'b0;
  wire  [44:0] command_request;
  logic        command_done     = 1'b0;
  logic [1:0]  command_response = '0;

  wire         status_valid;
  logic        status_ready    = 1'b0;
  logic        status_done     = 1'b0;
  logic [5:0]  status_response = '0;

  wire         bin_valid;
  wire  [12:0] bin_request;
  wire         result_valid;
  wire  [2:0]  result_request;

  apb_regs u_regs (
    .clk              (pclk),
    .rst_n            (presetn),
    .test_enable      (1'b0),
    .core_up          (1'b1),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_request  (command_request),
    .command_done     (command_done),
    .command_fail     (1'b0),
    .command_response (command_response),
    .bin_valid        (bin_valid),
    .bin_ready        (1'b0),
    .bin_request      (bin_request),
    .bin_done         (1'b0),
    .bin_fail         (1'b0),
    .bin_response     (64'd0),
    .result_valid     (result_valid),
    .result_ready     (1'b0),
    .result_request   (result_request),
    .result_done      (1'b0),
    .result_fail      (1'b0),
    .result_response  (64'd0),
    .status_valid     (status_valid),
    .status_ready     (status_ready),
    .status_done      (status_done),
    .status_fail      (1'b0),
    .status_response  (status_response),
    .list_final_seen  (1'b0)
  );

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    $display("PROBE FAIL: %s", message);
    $error("start_wait_probe: %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Core model
  // --------------------------------------------------------------------------

  bit       core_busy      = 1'b0;
  bit       core_done      = 1'b0;
  bit       core_aborted   = 1'b0;
  bit [2:0] core_phase     = 3'd0;
  int       closing_left   = 0;
  int       closing_cycles = CLOSING_CYCLES;

  function automatic logic [5:0] core_status();
    return {core_phase, core_aborted, core_done, core_busy};
  endfunction

  // The core acts on a command when it acknowledges it, and answers with
  // DONE as it stood before the command and 1 for a START that it takes. It
  // never reaches PHASE 3, so its list final level stays low, and no search
  // of it completes.
  function automatic logic [1:0] core_command(input bit start);
    logic done_before;
    done_before = core_done;
    if (start) begin
      if (core_busy) return {done_before, 1'b0};
      core_busy    = 1'b1;
      core_done    = 1'b0;
      core_aborted = 1'b0;
      core_phase   = 3'd1;
      return {done_before, 1'b1};
    end
    if (core_busy && closing_left == 0) begin
      core_phase   = 3'd5;
      closing_left = closing_cycles;
    end
    return {done_before, 1'b0};
  endfunction

  function automatic void core_step();
    if (closing_left > 0) begin
      closing_left--;
      if (closing_left == 0) begin
        core_busy    = 1'b0;
        core_aborted = 1'b1;
        core_phase   = 3'd0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Round record
  // --------------------------------------------------------------------------

  // The ABORT's handshake is over once the command crossing is ready again.
  // Snapshots requested before that are stale, and the first fresh one to
  // load the view decides the START.
  typedef enum int {ABORT_NONE, ABORT_HANDSHAKE, ABORT_WAITING} abort_state_t;

  abort_state_t abort_state    = ABORT_NONE;
  bit           abort_answered = 1'b0;
  realtime      handshake_at   = -1.0;
  realtime      view_at        = -1.0;
  bit           view_busy      = 1'b0;
  int           stale_seen     = 0;
  int           starts_sent    = 0;
  realtime      start_sent_at  = -1.0;

  // --------------------------------------------------------------------------
  // Far side of the crossings
  // --------------------------------------------------------------------------

  typedef enum int {LINK_IDLE, LINK_WAIT, LINK_DONE, LINK_DROP} link_state_t;

  link_state_t command_state = LINK_IDLE;
  int          command_count = 0;
  bit          command_start = 1'b0;
  int          command_stall = 0;

  link_state_t status_state  = LINK_IDLE;
  int          status_count  = 0;
  bit          status_hold   = 1'b0;
  bit          status_fresh  = 1'b0;
  logic [5:0]  status_word   = '0;
  int          stale_delay   = STALE_SHORT;

  // Outputs to the unit change on the rising edge, as from registers, and
  // every decision reads the values that the unit sees at that edge. The
  // command side goes first, so that a snapshot requested in the cycle in
  // which the handshake completes counts as fresh.
  always @(posedge pclk or negedge presetn) begin : far_side
    if (!presetn) begin
      command_state    = LINK_IDLE;
      status_state     = LINK_IDLE;
      command_ready    <= 1'b0;
      command_done     <= 1'b0;
      command_response <= '0;
      status_ready     <= 1'b0;
      status_done      <= 1'b0;
    end else begin
      core_step();
      if (command_stall > 0) command_stall--;

      // Command crossing
      command_done <= 1'b0;
      case (command_state)
        LINK_IDLE: begin
          if (command_ready && abort_answered && abort_state == ABORT_HANDSHAKE) begin
            abort_state  = ABORT_WAITING;
            handshake_at = $realtime;
          end
          if (command_ready && command_valid) begin
            command_start = command_request[44];
            if (command_start) begin
              starts_sent++;
              start_sent_at = $realtime;
            end
            command_ready <= 1'b0;
            command_count = COMMAND_CYCLES;
            command_state = LINK_WAIT;
          end else begin
            command_ready <= command_stall == 0;
          end
        end
        LINK_WAIT: begin
          command_count--;
          if (command_count == 0) begin
            command_done     <= 1'b1;
            command_response <= core_command(command_start);
            command_state    = LINK_DONE;
          end
        end
        LINK_DONE: begin
          if (!command_start && abort_state == ABORT_HANDSHAKE) abort_answered = 1'b1;
          command_count = COMMAND_DROP;
          command_state = LINK_DROP;
        end
        default: begin
          command_count--;
          if (command_count == 0) begin
            command_ready <= command_stall == 0;
            command_state = LINK_IDLE;
          end
        end
      endcase

      // Status crossing, snapshots back to back
      status_done <= 1'b0;
      case (status_state)
        LINK_IDLE: begin
          if (status_ready && status_valid) begin
            status_fresh = abort_state != ABORT_HANDSHAKE;
            if (status_fresh) begin
              status_word  = core_status();
              status_count = STATUS_CYCLES;
            end else begin
              // A stale snapshot shows BUSY low whatever the core holds, so
              // that a register file that took it would end the wait early
              status_word  = 6'd0;
              status_count = stale_delay;
              stale_seen++;
            end
            status_ready <= 1'b0;
            status_state = LINK_WAIT;
          end else begin
            status_ready <= !status_hold;
          end
        end
        LINK_WAIT: begin
          status_count--;
          if (status_count == 0) begin
            status_done     <= 1'b1;
            status_response <= status_word;
            status_state    = LINK_DONE;
          end
        end
        LINK_DONE: begin
          // A START that runs meets a stalled command crossing, so that
          // START_LAUNCH waits
          if (abort_state == ABORT_WAITING && status_fresh) begin
            abort_state   = ABORT_NONE;
            view_at       = $realtime;
            view_busy     = status_word[0];
            command_stall = LAUNCH_STALL;
          end
          status_count = STATUS_DROP;
          status_state = LINK_DROP;
        end
        default: begin
          status_count--;
          if (status_count == 0) begin
            status_ready <= !status_hold;
            status_state = LINK_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // START_LAUNCH waits
  // --------------------------------------------------------------------------

  int launch_ready_low     = 0;
  int launch_abort_pending = 0;

  always @(posedge pclk) begin : launch_cover
    if (presetn && u_regs.state == u_regs.START_LAUNCH) begin
      if (!command_ready)         launch_ready_low++;
      if (u_regs.abort_pending)   launch_abort_pending++;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // A transfer starts on a falling edge, at once when the last one has just
  // ended, so that a START can follow an ABORT without an idle cycle. A
  // transfer still waiting after its limit is dropped with ready_at at -1, so
  // that the rounds after it still run.
  realtime free_at = -1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] read_value, output bit error,
                            output int waits, output realtime ready_at);
    if ($realtime != free_at) @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'd0;
    @(posedge pclk);
    @(negedge pclk);
    penable  = 1'b1;
    waits    = 0;
    ready_at = -1.0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        ready_at = $realtime;
        break;
      end
      if (waits == limit) break;
      waits++;
    end
    read_value = prdata;
    error      = pslverr === 1'b1;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    free_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           output int waits, output realtime ready_at);
    logic [31:0] unused;
    apb_access(1'b1, address, data, APB_TIMEOUT, unused, error, waits, ready_at);
    if (ready_at < 0) fail($sformatf("write of 0x%03h: no PREADY after %0d cycles", address, APB_TIMEOUT));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output int waits);
    bit      error;
    realtime ready_at;
    apb_access(1'b0, address, 32'd0, APB_TIMEOUT, value, error, waits, ready_at);
    if (ready_at < 0) fail($sformatf("read of 0x%03h: no PREADY after %0d cycles", address, APB_TIMEOUT));
    if (error) fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic expect_status(input logic [2:0] expected, input string when);
    logic [31:0] value;
    int          waits;
    apb_read(ADDR_STATUS, value, waits);
    if (value[2:0] != expected)
      fail($sformatf("STATUS 0x%08h %s, expected ABORTED, DONE and BUSY at %03b", value, when, expected));
  endtask

  // A START with the command crossing stalled, so that the START waits in
  // its launch for the crossing
  task automatic plain_start(input string when);
    bit      error;
    int      waits;
    realtime ready_at;
    int      sent_before;
    sent_before   = starts_sent;
    command_stall = 8;
    apb_write(ADDR_CTRL, CTRL_START, error, waits, ready_at);
    if (error) fail($sformatf("START %s ended with PSLVERR", when));
    if (starts_sent != sent_before + 1)
      fail($sformatf("START %s reached the command crossing %0d times, expected once", when, starts_sent - sent_before));
    expect_status(SHOWS_BUSY, $sformatf("after the START %s", when));
  endtask

  task automatic clear_aborted(input int round);
    logic [31:0] value;
    bit          error;
    int          waits;
    realtime     ready_at;
    apb_write(ADDR_IRQ_STATUS, 32'h2, error, waits, ready_at);
    apb_read(ADDR_IRQ_STATUS, value, waits);
    if (value[1]) fail($sformatf("round %0d: IRQ_STATUS 0x%08h after clearing ABORTED", round, value));
  endtask

  // The aborted search still closes when the first fresh snapshot loads the
  // view. The START ends with PSLVERR, and so does every START until a
  // snapshot shows the search stopped.
  task automatic closing_rest(input int round, input int sent_before);
    logic [31:0] value;
    logic [31:0] irq_value;
    bit          error;
    int          waits;
    realtime     ready_at;
    realtime     closed_at;
    int          cycles;

    // Further STARTs while it closes
    repeat (2) begin
      apb_write(ADDR_CTRL, CTRL_START, error, waits, ready_at);
      if (!error || waits != 0)
        fail($sformatf("round %0d: START while the aborted search closes ended after %0d wait states %s PSLVERR",
                       round, waits, error ? "with" : "without"));
    end
    if (starts_sent != sent_before)
      fail($sformatf("round %0d: %0d STARTs reached the command crossing while the aborted search closed",
                     round, starts_sent - sent_before));

    // Other accesses meanwhile
    apb_read(ADDR_STATUS, value, waits);
    if (waits != 0 || value[2:0] != SHOWS_BUSY)
      fail($sformatf("round %0d: STATUS 0x%08h after %0d wait states while the aborted search closes, expected BUSY at once",
                     round, value, waits));
    apb_read(ADDR_IRQ_STATUS, value, waits);
    if (waits != 0 || value[1])
      fail($sformatf("round %0d: IRQ_STATUS 0x%08h after %0d wait states while the aborted search closes, expected ABORTED clear at once",
                     round, value, waits));

    // Closing over
    cycles = 0;
    while (core_busy && cycles <= closing_cycles) begin
      @(negedge pclk);
      cycles++;
    end
    closed_at = $realtime;
    pclk_cycles(SNAPSHOT_BOUND);
    apb_read(ADDR_STATUS, value, waits);
    apb_read(ADDR_IRQ_STATUS, irq_value, waits);
    $display("PROBE ROUND %0d: closing over at %0.1f ns, STATUS 0x%08h and IRQ_STATUS 0x%08h %0d cycles later",
             round, closed_at, value, irq_value, SNAPSHOT_BOUND);
    if (value[2:0] != SHOWS_ABORTED)
      fail($sformatf("round %0d: STATUS 0x%08h %0d cycles after the closing, expected ABORTED alone",
                     round, value, SNAPSHOT_BOUND));
    if (!irq_value[1])
      fail($sformatf("round %0d: IRQ_STATUS 0x%08h %0d cycles after the closing, ABORTED never reached it",
                     round, irq_value, SNAPSHOT_BOUND));

    // A START from now on runs
    plain_start($sformatf("after the closing of round %0d", round));
  endtask

  // ABORT, then at once a START. Status snapshots are held until the ABORT
  // has been taken, so that the first one after it is requested during the
  // handshake and is stale.
  task automatic abort_then_start(input int round, input int stale, input int closing, input bit busy_aimed);
    bit          error;
    int          waits;
    realtime     ready_at;
    realtime     abort_at;
    logic [31:0] value;
    int          sent_before;
    int          sent;
    int          limit;
    int          after_view;
    int          failures_before;
    int          cycles;

    if (!core_busy) plain_start($sformatf("ahead of round %0d", round));
    failures_before = failures;
    status_hold = 1'b1;
    while (status_state != LINK_IDLE || command_state != LINK_IDLE) @(negedge pclk);
    @(negedge pclk);
    stale_delay    = stale;
    closing_cycles = closing;
    command_stall  = ABORT_STALL + 2;
    handshake_at   = -1.0;
    view_at        = -1.0;
    view_busy      = 1'b0;
    abort_answered = 1'b0;
    stale_seen     = 0;
    sent_before    = starts_sent;
    abort_state    = ABORT_HANDSHAKE;

    fork
      begin
        while (!(command_state == LINK_WAIT && !command_start)) @(negedge pclk);
        status_hold = 1'b0;
      end
    join_none

    apb_write(ADDR_CTRL, CTRL_ABORT, error, waits, abort_at);
    if (error || waits != 0)
      fail($sformatf("round %0d: ABORT ended with %0d wait states%s", round, waits, error ? " and PSLVERR" : ""));
    apb_access(1'b1, ADDR_CTRL, CTRL_START, START_BOUND, value, error, waits, ready_at);
    wait fork;
    sent = starts_sent - sent_before;

    // A START that ended too early is judged on the snapshot that follows
    cycles = 0;
    while (view_at < 0 && cycles < START_BOUND) begin
      @(negedge pclk);
      cycles++;
    end

    $display("PROBE ROUND %0d: closing %0d cycles, ABORT at %0.1f ns, handshake over at %0.1f ns, %0d stale snapshots, first fresh at %0.1f ns with BUSY %0d, START PREADY at %0.1f ns after %0d wait states %s PSLVERR, %0d STARTs to the command crossing",
             round, closing, abort_at, handshake_at, stale_seen, view_at, view_busy, ready_at, waits,
             error ? "with" : "without", sent);

    // Completion against the first fresh snapshot
    limit      = view_busy ? VIEW_TO_ERROR : VIEW_TO_START;
    after_view = int'((ready_at - view_at) / PCLK_NS);
    if (ready_at < 0)
      fail($sformatf("round %0d: START after ABORT without PREADY after %0d wait states, its bound",
                     round, START_BOUND));
    else if (view_at < 0 || ready_at <= view_at)
      fail($sformatf("round %0d: START after ABORT completed at %0.1f ns, before the first fresh snapshot loaded the view%s",
                     round, ready_at, view_at < 0 ? "" : $sformatf(" at %0.1f ns", view_at)));
    else if (after_view > limit)
      fail($sformatf("round %0d: START after ABORT completed %0d cycles after the first fresh snapshot loaded the view, bound %0d",
                     round, after_view, limit));

    if (view_busy) begin
      if (!error)
        fail($sformatf("round %0d: START after ABORT ended without PSLVERR while the view showed BUSY", round));
      if (sent != 0)
        fail($sformatf("round %0d: START after ABORT reached the command crossing at %0.1f ns while the view showed BUSY",
                       round, start_sent_at));
      closing_rest(round, sent_before);
    end else begin
      if (error)
        fail($sformatf("round %0d: START after ABORT ended with PSLVERR while the view showed the search stopped", round));
      if (sent != 1)
        fail($sformatf("round %0d: START after ABORT reached the command crossing %0d times, expected once", round, sent));
      else if (view_at < 0 || start_sent_at <= view_at)
        fail($sformatf("round %0d: START after ABORT reached the command crossing at %0.1f ns, before the first fresh snapshot loaded the view",
                       round, start_sent_at));
      apb_read(ADDR_IRQ_STATUS, value, waits);
      if (!value[1])
        fail($sformatf("round %0d: IRQ_STATUS 0x%08h after the START, ABORTED never reached it", round, value));
      expect_status(SHOWS_BUSY, $sformatf("after the START of round %0d", round));
    end
    clear_aborted(round);

    if (failures == failures_before && (stale_seen == 0 || view_at < 0 || view_busy != busy_aimed))
      fail($sformatf("round %0d: %0d stale snapshots and the first fresh one %s, the stimulus missed its aim",
                     round, stale_seen, view_at < 0 ? "never came" : $sformatf("with BUSY %0d", view_busy)));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : sequence_main
    pclk_cycles(8);
    presetn = 1'b1;
    pclk_cycles(30);

    plain_start("without ABORT");
    pclk_cycles(20);

    // The view shows BUSY, the stale snapshot ending within the handshake,
    // then after it
    abort_then_start(1, STALE_SHORT, CLOSING_STALLED, 1'b1);
    pclk_cycles(20);
    abort_then_start(2, STALE_LONG, CLOSING_CYCLES, 1'b1);
    pclk_cycles(20);

    // The closing is over before the first fresh snapshot
    abort_then_start(3, STALE_SHORT, CLOSING_OVER, 1'b0);
    pclk_cycles(20);
    abort_then_start(4, STALE_LONG, CLOSING_OVER, 1'b0);
    pclk_cycles(10);

    $display("PROBE LAUNCH: START_LAUNCH waited %0d cycles with command_ready low, %0d with the ABORT pending",
             launch_ready_low, launch_abort_pending);
    if (launch_ready_low + launch_abort_pending == 0)
      fail("START_LAUNCH never waited, its wait is not covered");

    if (failures == 0) $display("PROBE PASS");
    else               $display("PROBE FAIL: %0d failures, first: %s", failures, first_failure);
    $finish;
  end

endmodule
