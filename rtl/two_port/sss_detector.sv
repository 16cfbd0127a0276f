// ============================================================================
// sss_detector.sv        SSS transform, m-sequence search and decision
// ============================================================================

module sss_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  cfg_sss_shift,
  input  logic        search_abort,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_slot,
  input  logic [2:0]  job_offset,
  input  logic [1:0]  job_nid2,
  input  logic        job_odd,

  output logic        res_valid,
  output logic [2:0]  res_slot,
  output logic [7:0]  res_nid1,
  output logic        res_subframe,
  output logic [15:0] res_metric,
  output logic        res_ok,

  output logic        pb_en,
  output logic [9:0]  pb_addr,
  input  logic [31:0] pb_data0,
  input  logic [31:0] pb_data1,

  output logic        wb_valid,
  output logic [9:0]  wb_addr,
  output logic [31:0] wb_data0,
  output logic [31:0] wb_data1,
  input  logic        wb_ready
);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // A transform is one derotation pass (stage 0) and seven butterfly passes
  // (stages 1 to 7) of 256 and 128 steps. Every step reads one word: a
  // butterfly reads u then v, a derotation reads its sample twice and uses
  // the first. A search pass is 496 steps, read r at step 32 (r / 31) +
  // r mod 31, so the low five bits give the subcarrier.
  function automatic logic [6:0] butterfly_address(input logic [2:0] stage, input logic [5:0] pair, input logic upper);
    case (stage)
      3'd1    : butterfly_address = {upper, pair[5:0]};
      3'd2    : butterfly_address = {pair[5], upper, pair[4:0]};
      3'd3    : butterfly_address = {pair[5:4], upper, pair[3:0]};
      3'd4    : butterfly_address = {pair[5:3], upper, pair[2:0]};
      3'd5    : butterfly_address = {pair[5:2], upper, pair[1:0]};
      3'd6    : butterfly_address = {pair[5:1], upper, pair[0]};
      default : butterfly_address = {pair[5:0], upper};
    endcase
  endfunction

  function automatic logic stage_wraps(input logic [2:0] stage, input logic [7:0] step);
    stage_wraps = (stage == 3'd0) ? (step == 8'd255) : (step[6:0] == 7'd127);
  endfunction

  // A search never reaches subcarrier 31, so its stage stays 0
  function automatic logic [8:0] next_step(input logic search, input logic [2:0] stage, input logic [8:0] step);
    if (search) begin
      next_step = step + ((step[4:0] == 5'd30) ? 9'd2 : 9'd1);
    end else begin
      next_step = stage_wraps(stage, step[7:0]) ? 9'd0 : step + 9'd1;
    end
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int b = 0; b < 7; b++) begin
      reverse7[b] = value[6 - b];
    end
  endfunction

  // Address of Y(2i + odd), which is bin f(n) mod 128 at bit-reversed
  // address.
  function automatic logic [6:0] subcarrier_address(input logic [4:0] index, input logic odd);
    logic [5:0] n;
    logic [6:0] bin;
    n      = {index, odd};
    bin    = (n < 6'd31) ? 7'(n) + 7'd97 : 7'(n) - 7'd30;
    subcarrier_address = reverse7(bin);
  endfunction

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    TRANSFORM,
    EVEN,
    ODD
  } state_t;

  state_t            state;
  logic [2:0]        slot;
  logic signed [2:0] offset;
  logic [1:0]        nid2;
  logic              odd_occurrence;
  logic [4:0]        even_shift;

  logic        advance;
  logic        accept;
  logic        consume;
  logic        consume_done;
  logic        butterfly_busy;
  logic        search_done;
  logic [4:0]  search_shift;
  logic [33:0] search_metric;
  logic        transform_end;
  logic        even_end;
  logic        odd_end;

  assign job_ready     = state == IDLE;
  assign accept        = job_valid & job_ready & ~search_abort;
  assign transform_end = (state == TRANSFORM) & consume_done & ~butterfly_busy;
  assign even_end      = (state == EVEN) & search_done;
  assign odd_end       = (state == ODD) & search_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (search_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE      : state <= accept ? TRANSFORM : IDLE;
        TRANSFORM : state <= transform_end ? EVEN : TRANSFORM;
        EVEN      : state <= even_end ? ODD : EVEN;
        ODD       : state <= odd_end ? IDLE : ODD;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot           <= 3'd0;
      offset         <= 3'sd0;
      nid2           <= 2'd0;
      odd_occurrence <= 1'b0;
      even_shift     <= 5'd0;
    end else begin
      if (accept) begin
        slot           <= job_slot;
        offset         <= $signed(job_offset - 3'd3);
        nid2           <= job_nid2;
        odd_occurrence <= job_odd;
      end
      if (even_end) begin
        even_shift <= search_shift;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // A stalled write-back freezes the pipeline. Reads in flight at that moment
  // are dropped and issued again from the first step not yet consumed, since
  // the capture buffer returns them two cycles later whatever the stall.
  //
  // Reads need no interlock with write-back. A pass reads every word at least
  // 127 steps after the pass before it read the word, and a word is written
  // back within 12 steps of its read, stalls included. The search starts only
  // after the last write-back has been taken.
  // Read 495 of a search, group 15 and subcarrier 30
  localparam logic [8:0] SEARCH_LAST = 9'd510;

  logic       restart;
  logic       issue_enable;
  logic [2:0] issue_stage;
  logic [8:0] issue_step;
  logic       issue_done;
  logic [2:0] consume_stage;
  logic [8:0] consume_step;
  logic       read_pending;
  logic       data_valid;
  logic [6:0] issue_address;
  logic       issue_last;
  logic       consume_last;
  logic       searching;

  assign restart      = accept | transform_end | even_end;
  assign searching    = (state == EVEN) | (state == ODD);
  assign issue_enable = ((state == TRANSFORM) | searching) & ~issue_done;
  assign issue_last   = searching ? (issue_step == SEARCH_LAST) : (issue_stage == 3'd7) & (issue_step[6:0] == 7'd127);
  assign consume_last = searching ? (consume_step == SEARCH_LAST) : (consume_stage == 3'd7) & (consume_step[6:0] == 7'd127);

  always_comb begin
    if (searching) begin
      issue_address = subcarrier_address(issue_step[4:0], state == ODD);
    end else if (issue_stage == 3'd0) begin
      issue_address = issue_step[7:1];
    end else begin
      issue_address = butterfly_address(issue_stage, issue_step[6:1], issue_step[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_stage <= 3'd0;
      issue_step  <= 9'd0;
      issue_done  <= 1'b0;
      pb_en       <= 1'b0;
      pb_addr     <= 10'd0;
    end else if (search_abort || restart) begin
      issue_stage <= 3'd0;
      issue_step  <= 9'd0;
      issue_done  <= 1'b0;
      pb_en       <= 1'b0;
    end else if (!advance) begin
      issue_stage <= consume_stage;
      issue_step  <= consume_step;
      issue_done  <= consume_done;
      pb_en       <= 1'b0;
    end else if (issue_enable) begin
      issue_stage <= issue_stage + 3'(stage_wraps(issue_stage, issue_step[7:0]));
      issue_step  <= next_step(searching, issue_stage, issue_step);
      issue_done  <= issue_last;
      pb_en       <= 1'b1;
      pb_addr     <= {slot, issue_address};
    end else begin
      pb_en <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_valid   <= 1'b0;
    end else if (search_abort || restart) begin
      read_pending <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_pending <= pb_en & advance;
      data_valid   <= read_pending & advance;
    end
  end

  // --------------------------------------------------------------------------
  // Consume
  // --------------------------------------------------------------------------

  logic       derotate;
  logic [6:0] sample;
  logic [5:0] pair;
  logic [7:0] twiddle_index;
  logic [6:0] u_address;
  logic [6:0] v_address;
  logic       take_u;
  logic       take_v;

  assign consume = data_valid & advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_stage <= 3'd0;
      consume_step  <= 9'd0;
      consume_done  <= 1'b0;
    end else if (search_abort || restart) begin
      consume_stage <= 3'd0;
      consume_step  <= 9'd0;
      consume_done  <= 1'b0;
    end else if (consume) begin
      consume_stage <= consume_stage + 3'(stage_wraps(consume_stage, consume_step[7:0]));
      consume_step  <= next_step(searching, consume_stage, consume_step);
      consume_done  <= consume_last;
    end
  end

  // Sample n of the derotation uses W((k_off n) mod 256). Butterfly j of
  // stage g uses W(2 j 2^g), which is the pair index shifted by g + 1 and
  // taken mod 128.
  assign derotate = consume_stage == 3'd0;
  assign sample   = consume_step[7:1];
  assign pair     = consume_step[6:1];

  always_comb begin
    if (derotate) begin
      twiddle_index = 8'(offset * $signed({1'b0, sample}));
    end else begin
      twiddle_index = {1'b0, 7'({1'b0, pair} << consume_stage)};
    end
  end

  assign u_address = derotate ? sample : butterfly_address(consume_stage, pair, 1'b0);
  assign v_address = derotate ? sample : butterfly_address(consume_stage, pair, 1'b1);
  assign take_u    = consume & (state == TRANSFORM) & ~consume_step[0];
  assign take_v    = consume & (state == TRANSFORM) & consume_step[0];

  // --------------------------------------------------------------------------
  // Transform datapath
  // --------------------------------------------------------------------------

  logic [6:0]         out_address;
  logic signed [16:0] x1;
  logic signed [13:0] y1;
  logic signed [15:0] x2;
  logic signed [13:0] y2;
  logic signed [15:0] x3;
  logic signed [13:0] y3;
  logic signed [16:0] transform_x1;
  logic signed [13:0] transform_y1;
  logic signed [15:0] transform_x2;
  logic signed [13:0] transform_y2;
  logic signed [15:0] transform_x3;
  logic signed [13:0] transform_y3;
  logic signed [16:0] search_x1;
  logic signed [13:0] search_y1;
  logic signed [15:0] search_x2;
  logic signed [13:0] search_y2;
  logic signed [15:0] search_x3;
  logic signed [13:0] search_y3;
  logic signed [30:0] p1;
  logic signed [29:0] p2;
  logic signed [29:0] p3;

  sss_butterfly u_butterfly (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (search_abort),
    .advance       (advance),
    .take_u        (take_u),
    .take_v        (take_v),
    .derotate      (derotate),
    .twiddle_index (twiddle_index),
    .u_address     (u_address),
    .v_address     (v_address),
    .data0         (pb_data0),
    .data1         (pb_data1),
    .x1            (transform_x1),
    .y1            (transform_y1),
    .x2            (transform_x2),
    .y2            (transform_y2),
    .x3            (transform_x3),
    .y3            (transform_y3),
    .p1            (p1),
    .p2            (p2),
    .p3            (p3),
    .out_valid     (wb_valid),
    .out_address   (out_address),
    .out_data0     (wb_data0),
    .out_data1     (wb_data1),
    .busy          (butterfly_busy)
  );

  assign wb_addr = {slot, out_address};
  assign advance = ~wb_valid | wb_ready;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  sss_msearch u_msearch (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (search_abort),
    .start       (transform_end | even_end),
    .start_odd   (state == EVEN),
    .nid2        (nid2),
    .z_shift     (search_shift[2:0]),
    .take        (consume & searching),
    .read_group  (consume_step[8:5]),
    .read_index  (consume_step[4:0]),
    .data0       (pb_data0),
    .data1       (pb_data1),
    .x1          (search_x1),
    .y1          (search_y1),
    .x2          (search_x2),
    .y2          (search_y2),
    .x3          (search_x3),
    .y3          (search_y3),
    .p1          (p1),
    .p2          (p2),
    .p3          (p3),
    .done        (search_done),
    .best_shift  (search_shift),
    .best_metric (search_metric)
  );

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------

  // The transform uses the three products for its complex multiplications,
  // the search for its squares.
  assign x1 = searching ? search_x1 : transform_x1;
  assign y1 = searching ? search_y1 : transform_y1;
  assign x2 = searching ? search_x2 : transform_x2;
  assign y2 = searching ? search_y2 : transform_y2;
  assign x3 = searching ? search_x3 : transform_x3;
  assign y3 = searching ? search_y3 : transform_y3;

  sss_multiplier u_multiplier (
    .clk    (clk),
    .enable (advance),
    .x1     (x1),
    .y1     (y1),
    .x2     (x2),
    .y2     (y2),
    .x3     (x3),
    .y3     (y3),
    .p1     (p1),
    .p2     (p2),
    .p3     (p3)
  );

  // --------------------------------------------------------------------------
  // Decision and result
  // --------------------------------------------------------------------------

  logic        decoded_valid;
  logic [7:0]  decoded_nid1;
  logic        decoded_subframe;
  logic [33:0] scaled_metric;

  nid1_decode u_nid1_decode (
    .even_shift (even_shift),
    .odd_shift  (search_shift),
    .valid      (decoded_valid),
    .nid1       (decoded_nid1),
    .subframe   (decoded_subframe)
  );

  assign scaled_metric = search_metric >> cfg_sss_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_slot     <= 3'd0;
      res_nid1     <= 8'd0;
      res_subframe <= 1'b0;
      res_metric   <= 16'd0;
      res_ok       <= 1'b0;
    end else begin
      res_valid <= odd_end & ~search_abort;
      if (odd_end) begin
        res_slot     <= slot;
        res_nid1     <= decoded_nid1;
        res_subframe <= decoded_valid & (decoded_subframe ^ odd_occurrence);
        res_metric   <= (scaled_metric > 34'd65535) ? 16'hffff : scaled_metric[15:0];
        res_ok       <= decoded_valid;
      end
    end
  end

endmodule
