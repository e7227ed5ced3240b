// ============================================================================
// lane_partition.sv : eight lane positions with their record SRAMs
// ============================================================================
module lane_partition
  import repack_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [BEAT_BITS-1:0]                spill_data,
  input  logic [PART_POSITIONS*SEL_BITS-1:0]  spill_sel,
  input  logic [PART_POSITIONS*SLOT_BITS-1:0] spill_slot,
  input  logic [PART_POSITIONS-1:0]           spill_valid,
  input  logic [PAIR_BITS-1:0]                spill_pair,
  input  logic                                spill_odd,
  input  logic [SLOT_BITS-1:0]                read_slot,
  input  logic [PAIR_BITS-1:0]                read_pair,
  input  logic                                read_valid,
  input  logic                                read_freeze,
  output logic [PART_DATA_BITS-1:0]           refill_data,
  output logic                                refill_valid,
  input  logic                                scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]         scan_in,
  output logic [PART_SCAN_CHAINS-1:0]         scan_out
);

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic                                rst_q;
  logic [PART_POSITIONS-1:0]           spill_valid_q;
  logic [BEAT_BITS-1:0]                spill_data_q;
  logic [PART_POSITIONS*SEL_BITS-1:0]  spill_sel_q;
  logic [PART_POSITIONS*SLOT_BITS-1:0] spill_slot_q;
  logic [PAIR_BITS-1:0]                spill_pair_q;
  logic                                spill_odd_q;
  logic                                read_valid_q;
  logic [SLOT_BITS-1:0]                read_slot_q;
  logic [PAIR_BITS-1:0]                read_pair_q;
  logic                                read_freeze_q;
  logic                                spill_any;
  logic                                spill_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The edge valids clear on the pin reset rather than on rst_q, so that a
  // command in the first cycle after the pin reset falls is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      spill_valid_q <= '0;
      read_valid_q  <= 1'b0;
      read_freeze_q <= 1'b0;
    end else begin
      spill_valid_q <= spill_valid;
      read_valid_q  <= read_valid;
      read_freeze_q <= read_freeze;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= read_slot;
    read_pair_q <= read_pair;
  end

  // Spill beat bank
  assign spill_any = |spill_valid;

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_any),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_data_q <= spill_data;
    spill_sel_q  <= spill_sel;
    spill_slot_q <= spill_slot;
    spill_pair_q <= spill_pair;
    spill_odd_q  <= spill_odd;
  end

  // ==========================================================================
  // Read buffer control
  // ==========================================================================

  logic       read_capture_q;
  logic [1:0] buffer_count_q;
  logic       buffer_write_entry_q;
  logic       buffer_read_entry_q;
  logic       buffer_half_q;
  logic       refill_valid_q;
  logic       buffer_push;
  logic       output_load;
  logic       buffer_pop;

  assign buffer_push = read_capture_q;
  assign output_load = !read_freeze_q && buffer_count_q != 2'd0;
  assign buffer_pop  = output_load && buffer_half_q;

  // Read data capture
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_capture_q <= 1'b0;
    end else begin
      read_capture_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_count_q       <= 2'd0;
      buffer_write_entry_q <= 1'b0;
      buffer_read_entry_q  <= 1'b0;
      buffer_half_q        <= 1'b0;
      refill_valid_q       <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};

      if (buffer_push) begin
        buffer_write_entry_q <= !buffer_write_entry_q;
      end

      if (buffer_pop) begin
        buffer_read_entry_q <= !buffer_read_entry_q;
      end

      if (output_load) begin
        buffer_half_q <= !buffer_half_q;
      end

      refill_valid_q <= output_load;
    end
  end

  assign refill_valid = refill_valid_q;

  // ==========================================================================
  // Lane positions
  // ==========================================================================

  for (genvar k = 0; k < PART_POSITIONS; k++) begin : g_position
    lane_position u_position (
      .clk                (clk),
      .rst                (rst_q),
      .scan_en            (scan_en),
      .spill_data         (spill_data_q),
      .spill_sel          (spill_sel_q[k*SEL_BITS +: SEL_BITS]),
      .spill_address      ({spill_slot_q[k*SLOT_BITS +: SLOT_BITS], spill_pair_q}),
      .spill_valid        (spill_valid_q[k]),
      .spill_odd          (spill_odd_q),
      .read_valid         (read_valid_q),
      .read_address       ({read_slot_q, read_pair_q}),
      .buffer_push        (buffer_push),
      .buffer_write_entry (buffer_write_entry_q),
      .buffer_read_entry  (buffer_read_entry_q),
      .output_load        (output_load),
      .output_half        (buffer_half_q),
      .refill_data        (refill_data[k*LANE_BITS +: LANE_BITS])
    );
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  read_buffer_overflow : assert property (
    @(posedge clk) disable iff (rst_q)
    !(buffer_push && buffer_count_q == 2'd2 && !buffer_pop)
  );

  // The odd beat is checked at the pins while its even beat sits in the edge register.
  for (genvar k = 0; k < PART_POSITIONS; k++) begin : g_pass_check
    spill_odd_follows_even : assert property (
      @(posedge clk) disable iff (rst || rst_q)
      !(spill_valid_q[k] && !spill_odd_q) ||
      (spill_valid[k] &&
       spill_odd &&
       spill_pair == spill_pair_q &&
       spill_sel[k*SEL_BITS +: SEL_BITS] == spill_sel_q[k*SEL_BITS +: SEL_BITS] &&
       spill_slot[k*SLOT_BITS +: SLOT_BITS] == spill_slot_q[k*SLOT_BITS +: SLOT_BITS])
    );
  end

endmodule
