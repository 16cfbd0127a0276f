// ============================================================================
// apb_regs.sv        APB register file on pclk
// ============================================================================

module apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_up,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // Address bits [1:0] and write data above the widest field are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Command crossing
  output logic        command_valid,
  input  logic        command_ready,
  output logic [44:0] command_request,
  input  logic        command_done,
  input  logic        command_fail,
  input  logic [1:0]  command_response,

  // Bin read crossing
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [12:0] bin_request,
  input  logic        bin_done,
  input  logic        bin_fail,
  input  logic [63:0] bin_response,

  // Result read crossing
  output logic        result_valid,
  input  logic        result_ready,
  output logic [2:0]  result_request,
  input  logic        result_done,
  input  logic        result_fail,
  input  logic [63:0] result_response,

  // Status crossing
  output logic        status_valid,
  input  logic        status_ready,
  input  logic        status_done,
  input  logic        status_fail,
  input  logic [5:0]  status_response,

  // Capture phase level of the core, synchronized
  input  logic        list_final_seen
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_ID          = 10'h000;
  localparam logic [9:0]  ADDR_CTRL        = 10'h001;
  localparam logic [9:0]  ADDR_STATUS      = 10'h002;
  localparam logic [9:0]  ADDR_WIN_START   = 10'h003;
  localparam logic [9:0]  ADDR_WIN_LEN     = 10'h004;
  localparam logic [9:0]  ADDR_ACCUM       = 10'h005;
  localparam logic [9:0]  ADDR_QSHIFT      = 10'h006;
  localparam logic [9:0]  ADDR_ESHIFT      = 10'h007;
  localparam logic [9:0]  ADDR_SSS_SHIFT   = 10'h008;
  localparam logic [9:0]  ADDR_IRQ_ENABLE  = 10'h009;
  localparam logic [9:0]  ADDR_IRQ_STATUS  = 10'h00A;
  localparam logic [9:0]  ADDR_BIN_ADDR    = 10'h00C;
  localparam logic [9:0]  ADDR_BIN_DATA_LO = 10'h00D;
  localparam logic [9:0]  ADDR_BIN_DATA_HI = 10'h00E;
  localparam logic [5:0]  ADDR_RESULTS     = 6'h01;
  localparam logic [31:0] BLOCK_ID         = 32'h4353_0101;

  typedef enum logic [2:0] {
    BUS_IDLE      = 3'd0,
    START_LAUNCH  = 3'd1,
    START_WAIT    = 3'd2,
    START_STATUS  = 3'd3,
    BIN_LAUNCH    = 3'd4,
    BIN_WAIT      = 3'd5,
    RESULT_LAUNCH = 3'd6,
    RESULT_WAIT   = 3'd7
  } bus_state_t;

  bus_state_t       state;
  bus_state_t       state_next;

  // Registers
  logic [12:0]      win_start;
  logic [12:0]      win_len;
  logic [4:0]       accum;
  logic [2:0]       qshift;
  logic [4:0]       eshift;
  logic [4:0]       sss_shift;
  logic [1:0]       irq_enable;
  logic [1:0]       irq_status;
  logic [12:0]      bin_addr;
  logic [31:0]      bin_high;
  logic [7:0][31:0] result_high;
  logic             bin_load;
  logic [7:0]       result_load;
  logic             read_clk;
  logic             bin_clk;
  logic [7:0]       result_clk;
  logic [2:0]       result_rank;

  // Core status as last seen
  logic             view_busy;
  logic             view_done;
  logic             view_aborted;
  logic [2:0]       view_phase;
  logic             status_fresh;
  logic             view_valid;
  logic [2:0]       status_phase;

  // Access decode
  logic [9:0]       word;
  logic             setup_phase;
  logic             missed_setup;
  logic             access_start;
  logic             is_ctrl;
  logic             is_result;
  logic             known;
  logic             config_bad;
  logic             abort_pending;
  logic             abort_pending_next;
  logic             abort_wait;
  logic             abort_fresh;
  logic             abort_seen;
  logic             start_held;
  logic             done_shown;
  logic             done_taken;
  logic [31:0]      read_data;
  logic             complete;
  logic             error;
  logic             load_data;
  logic [31:0]      data_next;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign word      = paddr[11:2];
  assign is_ctrl   = word == ADDR_CTRL;
  assign is_result = word[9:4] == ADDR_RESULTS;

  // An access phase whose setup phase fell in reset is decoded late and gets
  // one wait state
  assign setup_phase  = psel && !penable;
  assign missed_setup = psel && penable && !pready && (state == BUS_IDLE);
  assign access_start = (setup_phase || missed_setup) && !start_held;

  // A START written after an ABORT is not decoded until the first status
  // snapshot requested after the ABORT's handshake has loaded the view. The
  // access phase repeats as a missed setup meanwhile. The wait is bounded by
  // the two crossings alone, never by the report stream.
  assign start_held = abort_wait && !abort_seen && is_ctrl && pwrite && pwdata[0] && !pwdata[1];

  always_comb begin
    case (word)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_WIN_START,
      ADDR_WIN_LEN,
      ADDR_ACCUM,
      ADDR_QSHIFT,
      ADDR_ESHIFT,
      ADDR_SSS_SHIFT,
      ADDR_IRQ_ENABLE,
      ADDR_IRQ_STATUS,
      ADDR_BIN_ADDR,
      ADDR_BIN_DATA_LO,
      ADDR_BIN_DATA_HI: known = 1'b1;
      default:          known = is_result;
    endcase
  end

  always_comb begin
    case (word)
      ADDR_ID:          read_data = BLOCK_ID;
      ADDR_STATUS:      read_data = {25'd0, status_phase, !core_up, view_aborted, view_done, view_busy};
      ADDR_WIN_START:   read_data = {19'd0, win_start};
      ADDR_WIN_LEN:     read_data = {19'd0, win_len};
      ADDR_ACCUM:       read_data = {27'd0, accum};
      ADDR_QSHIFT:      read_data = {29'd0, qshift};
      ADDR_ESHIFT:      read_data = {27'd0, eshift};
      ADDR_SSS_SHIFT:   read_data = {27'd0, sss_shift};
      ADDR_IRQ_ENABLE:  read_data = {30'd0, irq_enable};
      ADDR_IRQ_STATUS:  read_data = {30'd0, irq_status};
      ADDR_BIN_ADDR:    read_data = {19'd0, bin_addr};
      ADDR_BIN_DATA_HI: read_data = bin_high;
      default:          read_data = (is_result && word[0]) ? result_high[word[3:1]] : 32'd0;
    endcase
  end

  assign config_bad = (win_start > 13'd4799) || (win_len < 13'd64) || (win_len > 13'd4800)
                      || (accum == 5'd0) || (accum > 5'd16) || (qshift > 3'd6);

  // --------------------------------------------------------------------------
  // Access sequencer
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    complete   = 1'b0;
    error      = 1'b0;
    load_data  = 1'b0;
    data_next  = 32'd0;

    case (state)
      BUS_IDLE: begin
        if (access_start) begin
          if (!known) begin
            complete  = 1'b1;
            error     = 1'b1;
            load_data = 1'b1;
          end else if (pwrite) begin
            if (is_ctrl && !pwdata[1] && pwdata[0]) begin
              // While the aborted search still closes its packet the view
              // shows BUSY, and the START ends with PSLVERR here rather than
              // at the core, so that no START reaches the core before the
              // view has loaded ABORTED and IRQ_STATUS[1] is set
              if (config_bad || !core_up || abort_wait) begin
                complete = 1'b1;
                error    = 1'b1;
              end else begin
                state_next = START_LAUNCH;
              end
            end else begin
              complete = 1'b1;
            end
          end else if (word == ADDR_BIN_DATA_LO) begin
            if ((bin_addr > 13'd4799) || !core_up) begin
              complete  = 1'b1;
              error     = 1'b1;
              load_data = 1'b1;
            end else begin
              state_next = BIN_LAUNCH;
            end
          end else if (is_result && !word[0]) begin
            if (!core_up) begin
              complete  = 1'b1;
              error     = 1'b1;
              load_data = 1'b1;
            end else begin
              state_next = RESULT_LAUNCH;
            end
          end else begin
            complete  = 1'b1;
            load_data = 1'b1;
            data_next = read_data;
          end
        end
      end

      START_LAUNCH: begin
        if (command_ready && !abort_pending) begin
          state_next = START_WAIT;
        end
      end

      START_WAIT: begin
        if (command_done && command_response[0]) begin
          state_next = START_STATUS;
        end else if (command_done || command_fail) begin
          state_next = BUS_IDLE;
          complete   = 1'b1;
          error      = 1'b1;
        end
      end

      // BUSY must reach this side before the write ends, so only a snapshot
      // requested after the START was taken counts
      START_STATUS: begin
        if (status_done && status_fresh) begin
          state_next = BUS_IDLE;
          complete   = 1'b1;
        end else if (status_fail) begin
          state_next = BUS_IDLE;
          complete   = 1'b1;
          error      = 1'b1;
        end
      end

      BIN_LAUNCH: begin
        if (bin_ready) begin
          state_next = BIN_WAIT;
        end
      end

      BIN_WAIT: begin
        if (bin_done || bin_fail) begin
          state_next = BUS_IDLE;
          complete   = 1'b1;
          error      = !bin_done;
          load_data  = 1'b1;
          data_next  = bin_done ? bin_response[31:0] : 32'd0;
        end
      end

      RESULT_LAUNCH: begin
        if (result_ready) begin
          state_next = RESULT_WAIT;
        end
      end

      default: begin
        if (result_done || result_fail) begin
          state_next = BUS_IDLE;
          complete   = 1'b1;
          error      = !result_done;
          load_data  = 1'b1;
          data_next  = result_done ? result_response[31:0] : 32'd0;
        end
      end
    endcase
  end

  // PREADY, PSLVERR and PRDATA all come from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= BUS_IDLE;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      state   <= state_next;
      pready  <= complete;
      pslverr <= error;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // ABORT completes at once and waits here for the command crossing. A START
  // written after it goes out behind it.
  always_comb begin
    if (access_start && pwrite && is_ctrl && pwdata[1] && core_up) begin
      abort_pending_next = 1'b1;
    end else if (command_ready) begin
      abort_pending_next = 1'b0;
    end else begin
      abort_pending_next = abort_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_pending_next;
    end
  end

  // From an ABORT until a snapshot requested after its handshake shows BUSY
  // low. The handshake is over once the command crossing is ready again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_wait <= 1'b0;
    end else if (abort_pending_next) begin
      abort_wait <= 1'b1;
    end else if (!core_up || (status_done && abort_fresh && !status_response[0])) begin
      abort_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_fresh <= 1'b0;
    end else if (!abort_wait) begin
      abort_fresh <= 1'b0;
    end else if (!abort_pending && command_ready && status_ready) begin
      abort_fresh <= 1'b1;
    end
  end

  // The first snapshot requested after the ABORT's handshake has loaded the
  // view: a START is decoded from then on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
    end else if (!abort_wait) begin
      abort_seen <= 1'b0;
    end else if (status_done && abort_fresh) begin
      abort_seen <= 1'b1;
    end
  end

  assign command_valid   = abort_pending || (state == START_LAUNCH);
  assign command_request = {!abort_pending, sss_shift, eshift, qshift, accum, win_len, win_start};

  assign bin_valid      = state == BIN_LAUNCH;
  assign bin_request    = bin_addr;
  assign result_valid   = state == RESULT_LAUNCH;
  assign result_request = result_rank;

  // Status snapshots run back to back
  assign status_valid = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_fresh <= 1'b0;
    end else if (state != START_STATUS) begin
      status_fresh <= 1'b0;
    end else if (status_ready) begin
      status_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_busy    <= 1'b0;
      view_done    <= 1'b0;
      view_aborted <= 1'b0;
      view_phase   <= 3'd0;
    end else if (status_fail || !core_up) begin
      view_busy    <= 1'b0;
      view_done    <= 1'b0;
      view_aborted <= 1'b0;
      view_phase   <= 3'd0;
    end else if (status_done) begin
      view_busy    <= status_response[0];
      view_done    <= status_response[1];
      view_aborted <= status_response[2];
      view_phase   <= status_response[5:3];
    end
  end

  // PHASE 3 is shown from the synchronized level, because the snapshot loop
  // lags the core by up to 300 ns, longer than PHASE 3 leads sample F. The
  // core clears the level when it takes a START, and the START write ends only
  // on a snapshot requested after that, so the clear has passed both
  // synchronizer stages before any read of the new search.
  assign status_phase = (view_busy && list_final_seen && (view_phase < 3'd3)) ? 3'd3 : view_phase;

  // The first snapshot after a register file reset only loads the view, since
  // the core may hold DONE or ABORTED of a search that ended before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_valid <= 1'b0;
    end else if (status_done) begin
      view_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start  <= 13'd0;
      win_len    <= 13'd64;
      accum      <= 5'd1;
      qshift     <= 3'd0;
      eshift     <= 5'd16;
      sss_shift  <= 5'd16;
      irq_enable <= 2'd0;
      bin_addr   <= 13'd0;
    end else if (access_start && pwrite) begin
      case (word)
        ADDR_WIN_START:  win_start  <= pwdata[12:0];
        ADDR_WIN_LEN:    win_len    <= pwdata[12:0];
        ADDR_ACCUM:      accum      <= pwdata[4:0];
        ADDR_QSHIFT:     qshift     <= pwdata[2:0];
        ADDR_ESHIFT:     eshift     <= pwdata[4:0];
        ADDR_SSS_SHIFT:  sss_shift  <= pwdata[4:0];
        ADDR_IRQ_ENABLE: irq_enable <= pwdata[1:0];
        ADDR_BIN_ADDR:   bin_addr   <= pwdata[12:0];
        default:         ;
      endcase
    end
  end

  // A search that completes or aborts sets its IRQ_STATUS bit ahead of a
  // clearing write. DONE is set by the snapshot that first shows it, or by
  // the answer to a START that the core takes before any snapshot has shown
  // it, since that START clears it. The core holds DONE only while idle, so
  // an answer that carries DONE is always one to a START taken. ABORTED needs
  // no such term: no START reaches the core after an ABORT before a snapshot
  // has shown BUSY = 0, which loads ABORTED.
  assign done_shown = status_done && status_response[1];
  assign done_taken = (state == START_WAIT) && command_done && command_response[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status[0] <= 1'b0;
    end else if ((done_shown || done_taken) && !view_done && core_up && view_valid) begin
      irq_status[0] <= 1'b1;
    end else if (access_start && pwrite && (word == ADDR_IRQ_STATUS) && pwdata[0]) begin
      irq_status[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status[1] <= 1'b0;
    end else if (status_done && status_response[2] && !view_aborted && core_up && view_valid) begin
      irq_status[1] <= 1'b1;
    end else if (access_start && pwrite && (word == ADDR_IRQ_STATUS) && pwdata[1]) begin
      irq_status[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_rank <= 3'd0;
    end else if (access_start && is_result) begin
      result_rank <= word[3:1];
    end
  end

  // Upper words of bin and result reads
  assign bin_load = (state == BIN_WAIT) && bin_done;

  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (bin_load),
    .test_enable (test_enable),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_high <= 32'd0;
    end else begin
      bin_high <= bin_response[63:32];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_result
    assign result_load[k] = (state == RESULT_WAIT) && result_done && (result_rank == 3'(k));

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load[k]),
      .test_enable (test_enable),
      .gated_clk   (result_clk[k])
    );

    always_ff @(posedge result_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        result_high[k] <= 32'd0;
      end else begin
        result_high[k] <= result_response[63:32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // The snapshot that ends a START finds the level of the last search cleared
  start_view_clear : assert property (@(posedge clk) disable iff (!rst_n)
    (state == START_STATUS) && status_done && status_fresh && status_response[0] && core_up
      |-> !list_final_seen);
  /* verilator lint_on SYNCASYNCNET */

endmodule
