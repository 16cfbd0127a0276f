// ============================================================================
// bin_accumulator.sv        Bin read-modify-write pipeline
// ============================================================================

module bin_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        search_abort,

  // Energy register
  input  logic        en_valid,
  input  logic [12:0] en_position,
  input  logic        en_first,
  input  logic        en_rank,
  input  logic        en_last,
  input  logic [15:0] en_energy0,
  input  logic [15:0] en_energy1,
  input  logic [15:0] en_energy2,
  input  logic [2:0]  en_offset0,
  input  logic [2:0]  en_offset1,
  input  logic [2:0]  en_offset2,
  input  logic        en_sample0,
  input  logic        en_sample1,
  input  logic        en_sample2,

  // Candidate offers
  output logic        offer_valid,
  output logic [15:0] offer_energy,
  output logic [12:0] offer_position,
  output logic [1:0]  offer_nid2,
  output logic [2:0]  offer_offset,
  output logic        offer_sample,
  output logic        list_final,

  // Bin reads from the register bus
  input  logic        read_valid,
  input  logic [12:0] read_position,
  output logic        read_ready,
  output logic [63:0] read_word
);

  function automatic logic [4:0] bank_select(input logic [2:0] bank);
    logic [4:0] select;
    for (int b = 0; b < 5; b++) begin
      select[b] = (bank == 3'(b));
    end
    return select;
  endfunction

  // Update held from edge 1 to edge 5
  logic              update_live;
  logic [12:0]       update_position;
  logic [4:0]        update_select;
  logic              update_first;
  logic              update_rank;
  logic              update_last;
  logic [2:0][15:0]  update_energy;
  logic [2:0][2:0]   update_offset;
  logic [2:0]        update_sample;
  logic              update_1;
  logic              update_2;
  logic              update_3;
  logic              update_4;

  // Read path
  logic [4:0]        read_select_1;
  logic [4:0]        read_select_2;
  logic [63:0]       merge;
  logic [63:0]       merge_next;
  logic [63:0]       write_word;
  logic [63:0]       write_next;
  logic [2:0][15:0]  energy_next;

  // Bus reads
  logic              bus_busy;
  logic              bus_pending;
  logic              bus_issue;
  logic [12:0]       bus_position;
  logic              bus_1;
  logic              bus_2;
  logic              bus_3;

  // Banks
  logic [4:0]        bank_en;
  logic              bank_we;
  logic [9:0]        bank_addr;
  logic [4:0][63:0]  bank_rdata;

  // Offers
  logic              offer_active;
  logic [1:0]        offer_root;

  // --------------------------------------------------------------------------
  // Edge 1: bank read, update held
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      update_4 <= 1'b0;
    end else begin
      update_1 <= en_valid;
      update_2 <= update_1;
      update_3 <= update_2;
      update_4 <= update_3;
    end
  end

  always_ff @(posedge clk) begin
    if (en_valid) begin
      update_position  <= en_position;
      update_select    <= bank_select(en_position[12:10]);
      update_first     <= en_first;
      update_rank      <= en_rank;
      update_last      <= en_last;
      update_energy[0] <= en_energy0;
      update_energy[1] <= en_energy1;
      update_energy[2] <= en_energy2;
      update_offset[0] <= en_offset0;
      update_offset[1] <= en_offset1;
      update_offset[2] <= en_offset2;
      update_sample[0] <= en_sample0;
      update_sample[1] <= en_sample1;
      update_sample[2] <= en_sample2;
    end
  end

  // Bank port: the write of edge 5, the update read of edge 1, then a bus
  // read in any cycle that neither holds
  assign bus_issue = bus_pending && !en_valid && !update_4;

  always_comb begin
    if (update_4) begin
      bank_en   = update_select;
      bank_we   = 1'b1;
      bank_addr = update_position[9:0];
    end else if (en_valid) begin
      bank_en   = bank_select(en_position[12:10]);
      bank_we   = 1'b0;
      bank_addr = en_position[9:0];
    end else begin
      bank_en   = bus_issue ? bank_select(bus_position[12:10]) : 5'd0;
      bank_we   = 1'b0;
      bank_addr = bus_position[9:0];
    end
  end

  bin_bank u_bank_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .en        (bank_en[0]),
    .we        (bank_we),
    .addr      (bank_addr),
    .wdata     (write_word),
    .rdata     (bank_rdata[0])
  );

  bin_bank u_bank_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .en        (bank_en[1]),
    .we        (bank_we),
    .addr      (bank_addr),
    .wdata     (write_word),
    .rdata     (bank_rdata[1])
  );

  bin_bank u_bank_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .en        (bank_en[2]),
    .we        (bank_we),
    .addr      (bank_addr),
    .wdata     (write_word),
    .rdata     (bank_rdata[2])
  );

  bin_bank u_bank_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .en        (bank_en[3]),
    .we        (bank_we),
    .addr      (bank_addr),
    .wdata     (write_word),
    .rdata     (bank_rdata[3])
  );

  bin_bank u_bank_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .en        (bank_en[4]),
    .we        (bank_we),
    .addr      (bank_addr),
    .wdata     (write_word),
    .rdata     (bank_rdata[4])
  );

  // --------------------------------------------------------------------------
  // Edges 2 and 3: read registers, merge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_1 <= 5'd0;
      read_select_2 <= 5'd0;
    end else begin
      read_select_1 <= bank_we ? 5'd0 : bank_en;
      read_select_2 <= read_select_1;
    end
  end

  always_comb begin
    merge_next = 64'd0;
    for (int b = 0; b < 5; b++) begin
      merge_next = merge_next | (bank_rdata[b] & {64{read_select_2[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|read_select_2) begin
      merge <= merge_next;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 4: saturating add, write register
  // --------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [15:0] stored;
      logic [16:0] sum;
      stored = merge[19*r +: 16];
      sum    = {1'b0, stored} + {1'b0, update_energy[r]};
      if (update_first) begin
        energy_next[r] = update_energy[r];
      end else if (sum[16]) begin
        energy_next[r] = 16'hFFFF;
      end else begin
        energy_next[r] = sum[15:0];
      end
    end
  end

  assign write_next = {7'd0,
                       update_offset[2], energy_next[2],
                       update_offset[1], energy_next[1],
                       update_offset[0], energy_next[0]};

  always_ff @(posedge clk) begin
    if (update_3) begin
      write_word <= write_next;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate offers
  // --------------------------------------------------------------------------

  // Roots 25, 29 and 34 are offered in turn from the write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_live  <= 1'b0;
      offer_active <= 1'b0;
      offer_root   <= 2'd0;
      list_final   <= 1'b0;
    end else if (search_abort) begin
      update_live  <= 1'b0;
      offer_active <= 1'b0;
      offer_root   <= 2'd0;
      list_final   <= 1'b0;
    end else begin
      if (en_valid) begin
        update_live <= 1'b1;
      end

      if (update_3 && update_live && update_rank) begin
        offer_active <= 1'b1;
        offer_root   <= 2'd0;
      end else if (offer_active && offer_root == 2'd2) begin
        offer_active <= 1'b0;
      end else if (offer_active) begin
        offer_root <= offer_root + 2'd1;
      end

      list_final <= offer_active && (offer_root == 2'd2) && update_last;
    end
  end

  assign offer_valid    = offer_active && !search_abort;
  assign offer_position = update_position;
  assign offer_nid2     = offer_root;

  always_comb begin
    case (offer_root)
      2'd0: begin
        offer_energy = write_word[15:0];
        offer_offset = write_word[18:16];
        offer_sample = update_sample[0];
      end
      2'd1: begin
        offer_energy = write_word[34:19];
        offer_offset = write_word[37:35];
        offer_sample = update_sample[1];
      end
      default: begin
        offer_energy = write_word[53:38];
        offer_offset = write_word[56:54];
        offer_sample = update_sample[2];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Bus reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_busy    <= 1'b0;
      bus_pending <= 1'b0;
      bus_1       <= 1'b0;
      bus_2       <= 1'b0;
      bus_3       <= 1'b0;
    end else begin
      if (!bus_busy && read_valid) begin
        bus_busy    <= 1'b1;
        bus_pending <= 1'b1;
      end else if (bus_issue) begin
        bus_pending <= 1'b0;
      end else if (bus_3) begin
        bus_busy <= 1'b0;
      end

      bus_1 <= bus_issue;
      bus_2 <= bus_1;
      bus_3 <= bus_2;
    end
  end

  // The request is taken into a core register before it reaches a bank
  always_ff @(posedge clk) begin
    if (!bus_busy && read_valid) begin
      bus_position <= read_position;
    end
  end

  assign read_ready = bus_3;
  assign read_word  = merge;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // The bank samples the read at edge 1 and the write at edge 5
  property bin_read_at_edge_1;
    @(posedge clk) disable iff (!rst_n)
      en_valid |-> (bank_en == bank_select(en_position[12:10])) && !bank_we && (bank_addr == en_position[9:0]);
  endproperty

  property bin_write_at_edge_5;
    @(posedge clk) disable iff (!rst_n)
      $past(en_valid, 4) |-> (bank_en == $past(bank_select(en_position[12:10]), 4)) && bank_we
                             && (bank_addr == $past(en_position[9:0], 4)) && (write_word == $past(write_next, 1));
  endproperty

  property updates_never_overlap;
    @(posedge clk) disable iff (!rst_n)
      en_valid |-> !(update_1 || update_2 || update_3 || update_4);
  endproperty

  assert property (bin_read_at_edge_1);
  assert property (bin_write_at_edge_5);
  assert property (updates_never_overlap);
  /* verilator lint_on SYNCASYNCNET */

endmodule
