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

  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_data0,
  output logic [31:0] req_data1,
  input  logic        req_ready,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,

  output logic        busy,
  output logic [2:0]  busy_slot
);


  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  // Pass 0 derotates, passes 1 to 3 run the stage pairs (1, 2), (3, 4) and
  // (5, 6), and pass 4 runs stage 7 alone. Group g of a pair pass is the
  // words i + p h/2, p = 0 to 3, where i is g with two zero bits put in at
  // h and h/2. The lone stage takes the words 4g to 4g + 3 as positions 0,
  // 2, 1 and 3, so that its pairs are (0, 2) and (1, 3) as in the others.
  localparam logic [2:0] DEROTATION = 3'd0;
  localparam logic [2:0] LONE_STAGE = 3'd4;

  function automatic logic [6:0] group_address(input logic [2:0] pass, input logic [4:0] group, input logic [1:0] position);
    case (pass)
      3'd1    : group_address = {position, group};
      3'd2    : group_address = {group[4:3], position, group[2:0]};
      3'd3    : group_address = {group[4:1], position, group[0]};
      default : group_address = {group, position[0], position[1]};
    endcase
  endfunction

  // Stage s twiddle of the group's pair (0, 2): W((i mod h) 128 / h)
  function automatic logic [5:0] group_twiddle(input logic [2:0] pass, input logic [4:0] group);
    case (pass)
      3'd1    : group_twiddle = {group, 1'b0};
      3'd2    : group_twiddle = {group[2:0], 3'd0};
      3'd3    : group_twiddle = {group[0], 5'd0};
      default : group_twiddle = 6'd0;
    endcase
  endfunction

  // A search pass is 496 reads, read r at step 32 (r / 31) + r mod 31, so
  // the low five bits give the subcarrier.
  function automatic logic [8:0] next_search_step(input logic [8:0] step);
    next_search_step = step + ((step[4:0] == 5'd30) ? 9'd2 : 9'd1);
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

  logic        accept;
  logic        granted;
  logic        transform_end;
  logic        search_done;
  logic [4:0]  search_shift;
  logic [33:0] search_metric;
  logic        even_end;
  logic        odd_end;
  logic        searching;

  assign job_ready = state == IDLE;
  assign accept    = job_valid & job_ready & ~search_abort;
  assign even_end  = (state == EVEN) & search_done;
  assign odd_end   = (state == ODD) & search_done;
  assign searching = (state == EVEN) | (state == ODD);
  assign busy      = state != IDLE;
  assign busy_slot = slot;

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
  // Transform sequence
  // --------------------------------------------------------------------------

  // Derotation: read sample k, write sample k - 3, from k = 0 to 130. Pair
  // passes: read group g, write group g - 1, from g = 0 to 32. Port order
  // alone keeps every read of a pass behind the write of the pass before,
  // since a pass ends on its last write.
  logic [2:0] pass;
  logic [7:0] count;
  logic [2:0] op;
  logic [3:0] since_start;

  logic       derotating;
  logic       lone;
  logic       op_read;
  logic [1:0] op_position;
  logic       op_starts;
  logic       multiplier_free;
  logic [7:0] write_sample;
  logic [7:0] write_group;
  logic [2:0] write_entry;
  logic [6:0] transform_address;
  logic       transform_valid;
  logic       transform_take;
  logic       pass_end;
  logic [7:0] entry_ready;
  logic [31:0] entry_data0;
  logic [31:0] entry_data1;

  assign derotating      = pass == DEROTATION;
  assign lone            = pass == LONE_STAGE;
  assign op_read         = derotating ? ~op[0] : ~op[2];
  assign op_position     = {op[0], op[1]};
  assign op_starts       = derotating | (op == 3'd3);
  assign multiplier_free = since_start >= (derotating ? 4'd2 : 4'd8);
  assign write_sample    = count - 8'd3;
  assign write_group     = count - 8'd1;
  assign write_entry     = derotating ? write_sample[2:0] : {write_group[0], op_position};

  always_comb begin
    if (derotating) begin
      transform_address = op_read ? count[6:0] : write_sample[6:0];
    end else begin
      transform_address = group_address(pass, op_read ? count[4:0] : write_group[4:0], op_position);
    end
  end

  assign transform_valid = op_read ? (~op_starts | multiplier_free) : entry_ready[write_entry];
  assign transform_take  = (state == TRANSFORM) & granted;
  assign pass_end        = transform_take & ~op_read & (derotating ? (count == 8'd130) : (op == 3'd7) & (count == 8'd32));
  assign transform_end   = pass_end & lone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass  <= DEROTATION;
      count <= 8'd0;
      op    <= 3'd0;
    end else if (search_abort || accept || pass_end) begin
      pass  <= (search_abort || accept) ? DEROTATION : pass + 3'd1;
      count <= 8'd0;
      op    <= 3'd0;
    end else if (transform_take) begin
      if (derotating) begin
        if (op_read) begin
          count <= (count < 8'd3) ? count + 8'd1 : count;
          op[0] <= count >= 8'd3;
        end else begin
          count <= count + 8'd1;
          op[0] <= count >= 8'd127;
        end
      end else if (op == 3'd3) begin
        count <= (count == 8'd0) ? 8'd1 : count;
        op    <= (count == 8'd0) ? 3'd0 : 3'd4;
      end else if (op == 3'd7) begin
        count <= count + 8'd1;
        op    <= (count == 8'd31) ? 3'd4 : 3'd0;
      end else begin
        op <= op + 3'd1;
      end
    end
  end

  // Cycles since the last read that starts a group or sample, which holds
  // the multiplier for eight or two cycles from its return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 4'd15;
    end else if (search_abort || accept) begin
      since_start <= 4'd15;
    end else if (transform_take && op_read && op_starts) begin
      since_start <= 4'd1;
    end else if (since_start != 4'd15) begin
      since_start <= since_start + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Search sequence
  // --------------------------------------------------------------------------

  // Read 495 of a search, group 15 and subcarrier 30
  localparam logic [8:0] SEARCH_LAST = 9'd510;

  logic       restart;
  logic [8:0] issue_step;
  logic       issue_done;
  logic       search_take;

  assign restart     = accept | transform_end | even_end;
  assign search_take = searching & granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= 9'd0;
      issue_done <= 1'b0;
    end else if (search_abort || restart) begin
      issue_step <= 9'd0;
      issue_done <= 1'b0;
    end else if (search_take) begin
      issue_step <= next_search_step(issue_step);
      issue_done <= issue_step == SEARCH_LAST;
    end
  end

  // --------------------------------------------------------------------------
  // Port requests
  // --------------------------------------------------------------------------

  always_comb begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr  = {slot, subcarrier_address(issue_step[4:0], state == ODD)};
    if (state == TRANSFORM) begin
      req_valid = transform_valid;
      req_write = ~op_read;
      req_addr  = {slot, transform_address};
    end else if (searching) begin
      req_valid = ~issue_done;
    end
  end

  assign granted   = req_valid & req_ready;
  assign req_data0 = entry_data0;
  assign req_data1 = entry_data1;

  // --------------------------------------------------------------------------
  // Returned reads
  // --------------------------------------------------------------------------

  // A read taken in cycle t is in the read registers in cycle t + 3,
  // whatever the port does meanwhile.
  typedef struct packed {
    logic       valid;
    logic       search;
    logic       starts;
    logic [1:0] position;
    logic [6:0] index;
  } tag_t;

  tag_t returning [3];
  logic [8:0] consume_step;
  logic       take;
  logic       group_early;
  logic       load_word;
  logic       sample_start;
  logic [7:0] sample_twiddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '{default: '0};
    end else if (search_abort || restart) begin
      returning <= '{default: '0};
    end else begin
      returning[0].valid    <= granted & ~req_write;
      returning[0].search   <= searching;
      returning[0].starts   <= op_starts;
      returning[0].position <= op_position;
      returning[0].index    <= count[6:0];
      returning[1]          <= returning[0];
      returning[2]          <= returning[1];
    end
  end

  assign take           = returning[2].valid & returning[2].search;
  assign group_early    = returning[1].valid & ~returning[1].search & ~derotating & returning[1].starts;
  assign load_word      = returning[2].valid & ~returning[2].search & ~derotating & ~returning[2].starts;
  assign sample_start   = returning[2].valid & ~returning[2].search & derotating;
  assign sample_twiddle = 8'(offset * $signed({1'b0, returning[2].index}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_step <= 9'd0;
    end else if (search_abort || restart) begin
      consume_step <= 9'd0;
    end else if (take) begin
      consume_step <= next_search_step(consume_step);
    end
  end

  // --------------------------------------------------------------------------
  // Transform datapath
  // --------------------------------------------------------------------------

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

  sss_group u_group (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (search_abort | restart),
    .derotate       (derotating),
    .single         (lone),
    .data0          (rd_data0),
    .data1          (rd_data1),
    .load_word      (load_word),
    .load_position  (returning[2].position),
    .group_early    (group_early),
    .sample_start   (sample_start),
    .group_twiddle  (group_twiddle(pass, returning[1].index[4:0])),
    .group_buffer   (returning[1].index[0]),
    .sample_twiddle (sample_twiddle),
    .sample_entry   (returning[2].index[2:0]),
    .x1             (transform_x1),
    .y1             (transform_y1),
    .x2             (transform_x2),
    .y2             (transform_y2),
    .x3             (transform_x3),
    .y3             (transform_y3),
    .p1             (p1),
    .p2             (p2),
    .p3             (p3),
    .entry_ready    (entry_ready),
    .entry_taken    (transform_take & ~op_read),
    .entry_index    (write_entry),
    .entry_data0    (entry_data0),
    .entry_data1    (entry_data1)
  );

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
    .take        (take),
    .read_group  (consume_step[8:5]),
    .read_index  (consume_step[4:0]),
    .data0       (rd_data0),
    .data1       (rd_data1),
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
    .enable (1'b1),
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

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // Words of the job's slot read in this pass and not yet written back. No
  // read may find its word here, and a transform ends with none left.
  logic [127:0] awaiting_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_write <= '0;
    end else if (search_abort || accept) begin
      awaiting_write <= '0;
    end else if (transform_take) begin
      awaiting_write[transform_address] <= op_read;
    end
  end

  read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    granted && !req_write |-> !awaiting_write[req_addr[6:0]]);

  written_before_search : assert property (@(posedge clk) disable iff (!rst_n)
    transform_end |-> (awaiting_write & ~(128'd1 << transform_address)) == '0);

  write_once : assert property (@(posedge clk) disable iff (!rst_n)
    transform_take && !op_read |-> awaiting_write[transform_address]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
