// ============================================================================
// spill_ingress.sv : spill port, beat staging and partition drive
// ============================================================================
module spill_ingress
  import repack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           spill_valid,
  output logic                           spill_ready,
  input  logic [BEAT_BITS-1:0]           spill_data,
  input  logic [NUM_LANES*KEY_BITS-1:0]  spill_key,
  input  logic [NUM_LANES-1:0]           spill_mask,
  input  logic [REGS_BITS-1:0]           spill_regs,

  input  logic                           reload_beat_valid,
  output logic                           reload_beat_ready,
  input  logic [OVF_DATA_BITS-1:0]       reload_beat_data,

  output logic [BEAT_BITS-1:0]           part_spill_data,
  output logic [NUM_LANES*SEL_BITS-1:0]  part_spill_sel,
  output logic [NUM_LANES*SLOT_BITS-1:0] part_spill_slot,
  output logic [NUM_LANES-1:0]           part_spill_valid,
  output logic [PAIR_BITS-1:0]           part_spill_pair,
  output logic                           part_spill_odd,

  output logic                           event_spill,

  output logic [NUM_LANES*NUM_BUCKETS-1:0] first_lane_match,
  output logic [NUM_LANES-1:0]           first_mask,
  output logic [REGS_BITS-1:0]           first_regs,
  output logic                           first_load,
  output logic                           port_idle,
  output logic                           pass_start,
  output logic                           lane_release,
  output logic                           warp_done,
  output logic                           reload_done,

  input  logic                           alloc_busy_next,
  input  logic                           port_stop,
  input  logic                           lane_valid,
  input  logic                           steer_valid,
  input  logic [NUM_LANES*SEL_BITS-1:0]  steer_sel,
  input  logic [NUM_LANES*SLOT_BITS-1:0] steer_slot,
  input  logic [NUM_LANES-1:0]           steer_valid_mask,
  input  logic                           steer_more,
  input  logic                           reload_active,
  input  logic [SLOT_BITS-1:0]           reload_active_slot,
  input  logic [FILL_BITS-1:0]           reload_active_count,
  input  logic [REGS_BITS-1:0]           reload_active_regs
);

  localparam int QUARTER = BEAT_BITS / NUM_PARTITIONS;

  typedef enum logic [2:0] {
    RELOAD_FILL,
    RELOAD_WAIT,
    RELOAD_ODD,
    RELOAD_LAST_EVEN,
    RELOAD_LAST_ODD
  } reload_state_t;

  // ==========================================================================
  // Port framing
  // ==========================================================================
  logic                 hold;
  logic                 hold_next;
  logic [REGS_BITS-1:0] port_beat;
  logic [REGS_BITS-1:0] port_regs;
  logic                 phantom_pending;
  logic                 accept;
  logic                 accept_first;
  logic                 accept_last;
  logic [REGS_BITS-1:0] beat_regs;
  logic                 beat_last_pair;
  logic                 phantom_next;
  logic [REGS_BITS-1:0] port_beat_next;
  logic                 boundary_next;

  assign accept         = spill_valid & spill_ready;
  assign accept_first   = accept & (port_beat == '0);
  assign beat_regs      = accept_first ? spill_regs : port_regs;
  assign accept_last    = accept & (port_beat == beat_regs);
  assign beat_last_pair = (port_beat[2:1] == beat_regs[2:1]);

  // An odd warp is padded with a phantom odd beat that carries no data
  assign phantom_next   = (accept_last & ~beat_regs[0]) | (phantom_pending & hold);
  assign port_beat_next = accept_last ? '0 : (accept ? port_beat + 1'b1 : port_beat);
  assign boundary_next  = (port_beat_next == '0) & ~phantom_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_beat       <= '0;
      port_regs       <= '0;
      phantom_pending <= 1'b0;
      spill_ready     <= 1'b0;
      event_spill     <= 1'b0;
    end else begin
      port_beat       <= port_beat_next;
      phantom_pending <= phantom_next;
      spill_ready     <= ~hold_next & ~phantom_next & ~(boundary_next & port_stop);
      event_spill     <= accept_first;
      if (accept_first) begin
        port_regs <= spill_regs;
      end
    end
  end

  // ==========================================================================
  // Ingress register
  // ==========================================================================
  logic                 in_valid;
  logic                 in_first;
  logic                 in_last_pair;
  logic [REGS_BITS-1:0] in_reg;
  logic [BEAT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid     <= 1'b0;
      in_first     <= 1'b0;
      in_last_pair <= 1'b0;
      in_reg       <= '0;
    end else if (!hold) begin
      in_valid     <= accept | phantom_pending;
      in_first     <= accept_first;
      in_last_pair <= accept ? beat_last_pair : 1'b1;
      in_reg       <= accept ? port_beat : port_regs + 1'b1;
    end
  end

  for (genvar q = 0; q < NUM_PARTITIONS; q++) begin : g_ingress
    spill_bank #(.WIDTH(QUARTER)) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (accept),
      .d       (spill_data[q*QUARTER +: QUARTER]),
      .q       (in_data[q*QUARTER +: QUARTER])
    );
  end

  // Bucket match of each live lane, decoded ahead of the register
  logic [NUM_LANES*NUM_BUCKETS-1:0] spill_match;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_match
    logic [KEY_BITS-1:0] key;

    assign key = spill_key[lane*KEY_BITS +: KEY_BITS];

    for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket
      assign spill_match[lane*NUM_BUCKETS + b] = spill_mask[lane] & (key % KEY_BITS'(NUM_BUCKETS) == KEY_BITS'(b));
    end
  end

  spill_bank #(.WIDTH(NUM_LANES*NUM_BUCKETS + NUM_LANES + REGS_BITS)) u_sideband (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept_first),
    .d       ({spill_match, spill_mask, spill_regs}),
    .q       ({first_lane_match, first_mask, first_regs})
  );

  assign first_load = ~hold & in_valid & in_first;

  // ==========================================================================
  // Delay registers
  // ==========================================================================
  localparam int DELAYS = 3;

  logic                 dl_valid     [DELAYS];
  logic                 dl_last_pair [DELAYS];
  logic [REGS_BITS-1:0] dl_reg       [DELAYS];
  logic [BEAT_BITS-1:0] dl_data      [DELAYS];
  logic                 dl3_valid;
  logic                 dl3_last_pair;
  logic [REGS_BITS-1:0] dl3_reg;
  logic [BEAT_BITS-1:0] dl3_data;
  logic                 st_take;

  // Delay register 3 also empties into staging while the hold is raised, so
  // the last pair of the warp ahead can leave when a later warp holds the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DELAYS; i++) begin
        dl_valid[i]     <= 1'b0;
        dl_last_pair[i] <= 1'b0;
        dl_reg[i]       <= '0;
      end
    end else if (!hold) begin
      dl_valid[0]     <= in_valid;
      dl_last_pair[0] <= in_last_pair;
      dl_reg[0]       <= in_reg;
      for (int i = 1; i < DELAYS; i++) begin
        dl_valid[i]     <= dl_valid[i-1];
        dl_last_pair[i] <= dl_last_pair[i-1];
        dl_reg[i]       <= dl_reg[i-1];
      end
    end else if (st_take) begin
      dl_valid[DELAYS-1] <= 1'b0;
    end
  end

  for (genvar q = 0; q < NUM_PARTITIONS; q++) begin : g_delay
    spill_bank #(.WIDTH(QUARTER)) u_bank_1 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (~hold & in_valid),
      .d       (in_data[q*QUARTER +: QUARTER]),
      .q       (dl_data[0][q*QUARTER +: QUARTER])
    );

    spill_bank #(.WIDTH(QUARTER)) u_bank_2 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (~hold & dl_valid[0]),
      .d       (dl_data[0][q*QUARTER +: QUARTER]),
      .q       (dl_data[1][q*QUARTER +: QUARTER])
    );

    spill_bank #(.WIDTH(QUARTER)) u_bank_3 (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (~hold & dl_valid[1]),
      .d       (dl_data[1][q*QUARTER +: QUARTER]),
      .q       (dl_data[2][q*QUARTER +: QUARTER])
    );
  end

  assign dl3_valid     = dl_valid[DELAYS-1];
  assign dl3_last_pair = dl_last_pair[DELAYS-1];
  assign dl3_reg       = dl_reg[DELAYS-1];
  assign dl3_data      = dl_data[DELAYS-1];

  assign port_idle = ~spill_ready & (port_beat == '0) & ~phantom_pending & ~in_valid
                   & ~dl_valid[0] & ~dl_valid[1] & ~dl_valid[2];

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================
  // A pair is sent as one or more passes of an even beat and its odd beat.
  // Between passes the staging and drive registers swap the two beats. The
  // drive register takes the steer register of the allocator at each pass
  // start, and a pass start is never stopped by the hold.
  logic                 st_valid;
  logic                 st_last_pair;
  logic [REGS_BITS-1:0] st_reg;
  logic [BEAT_BITS-1:0] st_data;
  logic [REGS_BITS-1:0] dr_reg;
  logic                 dr_last_pair;
  logic [BEAT_BITS-1:0] dr_data;
  logic                 pass_first;
  logic                 pass_odd;
  logic                 pass_recirc;
  logic                 pass_hold;
  logic                 pair_last;
  logic                 spill_idle;
  logic                 even_next;
  logic                 pair_end;
  logic                 st_recirc;
  logic                 st_wait_next;
  logic                 rl_mode;
  logic                 rl_mode_next;

  assign spill_idle   = ~pass_odd & ~pass_recirc;
  assign pass_first   = spill_idle & st_valid & ~st_reg[0] & dl3_valid & steer_valid & ~rl_mode;
  assign even_next    = pass_recirc;
  assign pass_start   = pass_first | even_next;
  assign pair_end     = pass_odd & ~pass_hold;
  assign lane_release = pair_end & pair_last;
  assign st_take      = pass_first | (dl3_valid & (pair_end | (spill_idle & ~st_valid)));
  assign st_recirc    = even_next | (pass_odd & pass_hold);

  // First pair of a warp in staging at the next edge with no pass started
  assign st_wait_next = ~pass_start & ~(pass_odd & pass_hold)
                      & (st_take ? (dl3_reg == '0) : (st_valid & ~pair_end & (st_reg == '0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid     <= 1'b0;
      st_last_pair <= 1'b0;
      st_reg       <= '0;
      dr_reg       <= '0;
      dr_last_pair <= 1'b0;
      pass_odd     <= 1'b0;
      pass_recirc  <= 1'b0;
      pass_hold    <= 1'b0;
      pair_last    <= 1'b0;
      warp_done    <= 1'b0;
    end else begin
      if (st_take) begin
        st_valid     <= 1'b1;
        st_last_pair <= dl3_last_pair;
        st_reg       <= dl3_reg;
      end else if (st_recirc) begin
        st_last_pair <= dr_last_pair;
        st_reg       <= dr_reg;
      end else if (pair_end) begin
        st_valid <= 1'b0;
      end

      if (pass_start || pass_odd) begin
        dr_reg       <= st_reg;
        dr_last_pair <= st_last_pair;
      end

      if (pass_first) begin
        pair_last <= st_last_pair;
      end

      if (pass_start) begin
        pass_hold <= steer_more;
      end

      pass_odd    <= pass_start;
      pass_recirc <= pass_odd & pass_hold;
      warp_done   <= lane_release;
    end
  end

  for (genvar q = 0; q < NUM_PARTITIONS; q++) begin : g_staging
    spill_bank #(.WIDTH(QUARTER)) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (st_take | st_recirc),
      .d       (st_take ? dl3_data[q*QUARTER +: QUARTER] : dr_data[q*QUARTER +: QUARTER]),
      .q       (st_data[q*QUARTER +: QUARTER])
    );
  end

  // Nothing in delay register 3 may be dropped while the upstream shifts
  always_comb begin
    if (!rst && !hold && dl3_valid) begin
      assert (st_take);
    end
  end

  // A repeated pass finds its steering ready
  always_comb begin
    if (!rst && even_next) begin
      assert (steer_valid);
    end
  end

  // ==========================================================================
  // Reload sequencing
  // ==========================================================================
  // Each register pair of a page is written one partition at a time. The
  // drive register collects the even register, and each odd quarter is
  // loaded into it right after its partition's even beat was sent.
  reload_state_t        rl_state;
  reload_state_t        rl_state_next;
  logic [1:0]           rl_part;
  logic [REGS_BITS-1:0] rl_reg;
  logic                 rl_accept;
  logic                 rl_run;
  logic                 rl_even_start;
  logic                 rl_last_even;
  logic                 rl_odd_load;
  logic                 rl_finish;
  logic                 rl_pair_last;
  logic                 rl_has_odd;
  logic                 spill_idle_next;
  logic                 ready_next;

  assign rl_run        = rl_mode & spill_idle;
  assign rl_accept     = reload_beat_valid & reload_beat_ready;
  assign rl_has_odd    = (rl_reg | 3'd1) <= reload_active_regs;
  assign rl_pair_last  = (rl_reg[2:1] == reload_active_regs[2:1]);
  assign rl_even_start = rl_run & (rl_state == RELOAD_WAIT) & reload_beat_valid;
  assign rl_last_even  = rl_run & (rl_state == RELOAD_LAST_EVEN);
  assign rl_odd_load   = (rl_state == RELOAD_ODD) & rl_accept;
  assign rl_finish     = (rl_odd_load & (rl_part == 2'd3) & rl_pair_last) | (rl_state == RELOAD_LAST_ODD);

  always_comb begin
    rl_state_next = rl_state;
    case (rl_state)
      RELOAD_FILL: begin
        if (rl_accept && rl_part == 2'd3) begin
          if (rl_has_odd) begin
            rl_state_next = RELOAD_WAIT;
          end else begin
            rl_state_next = RELOAD_LAST_EVEN;
          end
        end
      end
      RELOAD_WAIT: begin
        if (rl_even_start) begin
          rl_state_next = RELOAD_ODD;
        end
      end
      RELOAD_ODD: begin
        if (rl_accept) begin
          if (rl_part != 2'd3) begin
            rl_state_next = RELOAD_WAIT;
          end else begin
            rl_state_next = RELOAD_FILL;
          end
        end
      end
      RELOAD_LAST_EVEN: begin
        if (rl_last_even) begin
          rl_state_next = RELOAD_LAST_ODD;
        end
      end
      default: begin
        rl_state_next = RELOAD_FILL;
      end
    endcase
  end

  assign rl_mode_next    = rl_mode ? ~rl_finish : (reload_active & reload_beat_valid);
  assign spill_idle_next = ~pass_start & ~(pass_odd & pass_hold);
  assign ready_next      = (rl_mode_next & spill_idle_next & ~rl_finish & (rl_state_next == RELOAD_FILL))
                         | rl_even_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      rl_mode           <= 1'b0;
      rl_state          <= RELOAD_FILL;
      rl_part           <= '0;
      rl_reg            <= '0;
      reload_beat_ready <= 1'b0;
      reload_done       <= 1'b0;
    end else begin
      rl_mode           <= rl_mode_next;
      reload_beat_ready <= ready_next;
      reload_done       <= rl_finish;
      if (rl_finish) begin
        rl_state <= RELOAD_FILL;
        rl_part  <= '0;
        rl_reg   <= '0;
      end else begin
        rl_state <= rl_state_next;
        if (rl_accept) begin
          rl_part <= rl_part + 1'b1;
        end
        if (rl_odd_load && rl_part == 2'd3) begin
          rl_reg <= rl_reg + 3'd2;
        end
      end
    end
  end

  always_comb begin
    if (!rst && rl_state == RELOAD_ODD && rl_mode) begin
      assert (reload_beat_valid);
    end
  end

  // ==========================================================================
  // Drive register
  // ==========================================================================
  logic [NUM_LANES-1:0]           rl_valid_mask;
  logic [NUM_LANES*SEL_BITS-1:0]  rl_sel;
  logic [NUM_LANES*SLOT_BITS-1:0] rl_slot;
  logic [SLOT_BITS-1:0]           rl_slot_copy;
  logic                           spill_drive;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_reload_steer
    assign rl_sel[k*SEL_BITS +: SEL_BITS]    = SEL_BITS'(k);
    assign rl_slot[k*SLOT_BITS +: SLOT_BITS] = rl_slot_copy;
    assign rl_valid_mask[k] = (FILL_BITS'(k) < reload_active_count)
                            & (rl_last_even | (k / PART_POSITIONS == int'(rl_part)));
  end

  // The reload slot is copied next to the drive register, so that the
  // allocator's register does not fan out to all 192 slot bits across the
  // spine. The copy lags by one cycle, which is safe because the slot is set
  // before the reload starts and its first pass follows four L1 beats.
  always_ff @(posedge clk) begin
    rl_slot_copy <= reload_active_slot;
  end

  always_comb begin
    if (!rst && (rl_even_start || rl_last_even)) begin
      assert (rl_slot_copy == reload_active_slot);
    end
  end

  assign spill_drive = pass_start | pass_odd;

  // The data select comes straight from the reload ready flop rather than
  // from the pass logic, to keep the 1024 selects off the pass timing path.
  // Ready is never high while a pass drives the register.
  for (genvar q = 0; q < NUM_PARTITIONS; q++) begin : g_drive
    spill_bank #(.WIDTH(QUARTER)) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (spill_drive | (rl_accept & (rl_part == 2'(q)))),
      .d       (reload_beat_ready ? reload_beat_data : st_data[q*QUARTER +: QUARTER]),
      .q       (dr_data[q*QUARTER +: QUARTER])
    );
  end

  always_comb begin
    if (!rst) begin
      assert (!(reload_beat_ready && spill_drive));
    end
  end

  assign part_spill_data = dr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_spill_sel   <= '0;
      part_spill_slot  <= '0;
      part_spill_valid <= '0;
      part_spill_pair  <= '0;
      part_spill_odd   <= 1'b0;
    end else if (pass_start) begin
      part_spill_sel   <= steer_sel;
      part_spill_slot  <= steer_slot;
      part_spill_valid <= steer_valid_mask;
      part_spill_pair  <= st_reg[2:1];
      part_spill_odd   <= 1'b0;
    end else if (rl_even_start || rl_last_even) begin
      part_spill_sel   <= rl_sel;
      part_spill_slot  <= rl_slot;
      part_spill_valid <= rl_valid_mask;
      part_spill_pair  <= rl_reg[2:1];
      part_spill_odd   <= 1'b0;
    end else if (pass_odd || rl_odd_load || rl_state == RELOAD_LAST_ODD) begin
      part_spill_odd   <= 1'b1;
    end else begin
      part_spill_valid <= '0;
    end
  end

  // ==========================================================================
  // Hold
  // ==========================================================================
  // The hold is registered, so every source below is known one cycle ahead
  // of the edge it must stop. A warp that stays at A2 holds the port only
  // when the next first beat is in the ingress, because a hold on the beats
  // of the warps ahead of it would stop the passes that free the lane vector.
  logic next_in_first;

  assign next_in_first = accept_first | (hold & in_valid & in_first);

  assign hold_next = (pass_start ? steer_more : pass_hold)
                   | rl_mode_next
                   | (next_in_first & alloc_busy_next)
                   | (st_wait_next & ~steer_valid & ~lane_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else begin
      hold <= hold_next;
    end
  end

endmodule
