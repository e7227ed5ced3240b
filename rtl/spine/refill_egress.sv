// ============================================================================
// refill_egress.sv : refill output slice, freeze skid and page quarters
// ============================================================================
module refill_egress
  import repack_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Partition refill beats
  input  logic [BEAT_BITS-1:0]      part_refill_data,
  input  logic [NUM_PARTITIONS-1:0] part_refill_valid,
  input  logic                      part_read_freeze,

  // Refill scheduler
  output logic                      egress_freeze_next,
  input  logic                      egress_job_valid,
  input  logic                      egress_job_evict,
  input  logic [BUCKET_BITS-1:0]    egress_job_bucket,
  input  logic [FILL_BITS-1:0]      egress_job_count,
  input  logic [REGS_BITS-1:0]      egress_job_regs,
  input  logic [REGS_BITS-1:0]      egress_job_start,
  output logic                      egress_job_retire,
  output logic                      egress_refill_retire,
  output logic                      egress_evict_retire,
  input  logic                      egress_evict_wait,
  output logic                      egress_cut,
  output logic [REGS_BITS-1:0]      egress_resume_beat,

  // Refill port
  output logic                      refill_valid,
  input  logic                      refill_ready,
  output logic [BEAT_BITS-1:0]      refill_data,
  output logic [BUCKET_BITS-1:0]    refill_bucket,
  output logic [NUM_LANES-1:0]      refill_mask,
  output logic [REGS_BITS-1:0]      refill_regs,
  output logic                      event_refill,

  // Evicted page beats to the overflow engine
  output logic                      page_beat_valid,
  input  logic                      page_beat_ready,
  output logic [OVF_DATA_BITS-1:0]  page_beat_data
);

  // A stall seen on refill_ready in cycle t freezes the partitions from
  // cycle t+3, so the beats of cycles t, t+1 and t+2 land behind the beat
  // held in the output register. Three skid entries take them.
  localparam int SKID_DEPTH = 3;
  localparam int CAPACITY   = SKID_DEPTH + 1;
  localparam int JOB_DEPTH  = 4;  // grant limit of refill_scheduler
  localparam int JOB_BITS   = 1 + BUCKET_BITS + FILL_BITS + REGS_BITS + REGS_BITS;
  localparam int TAG_BITS   = 2 + BUCKET_BITS + FILL_BITS + REGS_BITS;
  localparam int QUARTERS   = BEAT_BITS / OVF_DATA_BITS;

  // ==========================================================================
  // Job descriptors
  // ==========================================================================
  // A refill that is cut keeps its descriptor, marked to drop, until the
  // beats of its issued reads have drained out of the partitions.
  logic [JOB_BITS-1:0]    job_entry [JOB_DEPTH];
  logic [JOB_DEPTH-1:0]   job_valid;
  logic [JOB_DEPTH-1:0]   job_drop;
  logic [JOB_DEPTH-1:0]   job_is_evict;
  logic [1:0]             job_write;
  logic [1:0]             job_read;
  logic                   job_evict;
  logic [BUCKET_BITS-1:0] job_bucket;
  logic [FILL_BITS-1:0]   job_count;
  logic [REGS_BITS-1:0]   job_regs;
  logic [REGS_BITS-1:0]   job_start;
  logic                   head_valid;
  logic                   head_drop;
  logic                   refill_open;
  logic                   evict_open;
  logic                   cut_start;
  logic                   arrive_done;

  always_ff @(posedge clk) begin
    if (egress_job_valid) begin
      job_entry[job_write] <= {egress_job_evict, egress_job_bucket, egress_job_count, egress_job_regs, egress_job_start};
    end
  end

  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_job
    logic entry_push;
    logic entry_pop;

    assign entry_push = egress_job_valid && (job_write == 2'(entry));
    assign entry_pop  = arrive_done && (job_read == 2'(entry));

    always_ff @(posedge clk) begin
      if (rst) begin
        job_valid[entry] <= 1'b0;
        job_drop[entry]  <= 1'b0;
      end else begin
        if (entry_push) begin
          job_valid[entry] <= 1'b1;
          job_drop[entry]  <= cut_start && !egress_job_evict;
        end else begin
          if (entry_pop) begin
            job_valid[entry] <= 1'b0;
          end
          if (cut_start && !job_is_evict[entry]) begin
            job_drop[entry] <= 1'b1;
          end
        end
      end
    end

    assign job_is_evict[entry] = job_entry[entry][JOB_BITS-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= '0;
      job_read  <= '0;
    end else begin
      if (egress_job_valid) begin
        job_write <= job_write + 1'b1;
      end
      if (arrive_done) begin
        job_read <= job_read + 1'b1;
      end
    end
  end

  assign {job_evict, job_bucket, job_count, job_regs, job_start} = job_entry[job_read];
  assign head_valid  = job_valid[job_read];
  assign head_drop   = job_drop[job_read];
  assign refill_open = |(job_valid & ~job_drop & ~job_is_evict);
  assign evict_open  = |(job_valid & job_is_evict);

  // ==========================================================================
  // Beat arrival
  // ==========================================================================
  // The partitions always send both halves of a pair, so the odd beat after
  // the last register of an odd count is dropped here, as is the even beat
  // ahead of a replay that resumes on an odd register.
  logic                 beat_arrive;
  logic [2:0]           arrive_index;
  logic [REGS_BITS-1:0] arrive_register;
  logic                 arrive_in_range;
  logic                 refill_keep;
  logic                 evict_keep;
  logic [TAG_BITS-1:0]  arrive_tag;

  assign beat_arrive     = part_refill_valid[0];
  assign arrive_register = {job_start[REGS_BITS-1:1] + arrive_index[2:1], arrive_index[0]};
  assign arrive_in_range = (arrive_register >= job_start) && (arrive_register <= job_regs);
  assign arrive_done     = beat_arrive && (arrive_register == {job_regs[REGS_BITS-1:1], 1'b1});
  assign refill_keep     = beat_arrive && !job_evict && !head_drop && arrive_in_range;
  assign evict_keep      = beat_arrive && job_evict && arrive_in_range;
  assign arrive_tag      = {(arrive_register == '0), (arrive_register == job_regs), job_bucket, job_count, job_regs};

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_index         <= '0;
      egress_job_retire    <= 1'b0;
      egress_refill_retire <= 1'b0;
      egress_evict_retire  <= 1'b0;
    end else begin
      egress_job_retire    <= arrive_done;
      egress_refill_retire <= arrive_done && !job_evict && !head_drop;
      egress_evict_retire  <= arrive_done && job_evict;
      if (arrive_done) begin
        arrive_index <= '0;
      end else if (beat_arrive) begin
        arrive_index <= arrive_index + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Refill cut
  // ==========================================================================
  // An eviction reads through the same partition registers as the refills
  // ahead of it. When the refill port stalls with an eviction waiting, the
  // refill beats that have not reached the output slice are dropped and
  // read again after the eviction. Without the cut, an SM that needs the
  // spill to finish before it takes the refill hangs both ports.
  logic slice_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_cut <= 1'b0;
    end else begin
      egress_cut <= cut_start;
    end
  end

  assign cut_start          = slice_stall && egress_evict_wait && refill_open;
  // A replay that starts on an odd register and is cut again before its
  // first beat resumes at that register, not at the even half before it.
  always_comb begin
    egress_resume_beat = '0;
    if (head_valid && !job_evict) begin
      egress_resume_beat = (arrive_register < job_start) ? job_start : arrive_register;
    end
  end

  // ==========================================================================
  // Skid entries
  // ==========================================================================
  logic [BEAT_BITS-1:0] skid_data [SKID_DEPTH];
  logic [TAG_BITS-1:0]  skid_tag  [SKID_DEPTH];
  logic [1:0]           skid_write;
  logic [1:0]           skid_read;
  logic [1:0]           skid_level;
  logic                 skid_empty;
  logic                 skid_push;
  logic                 skid_pop;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                 entry_write;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_data;
    logic [TAG_BITS-1:0]  entry_tag;

    assign entry_write = skid_push && (skid_write == 2'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= part_refill_data;
      entry_tag  <= arrive_tag;
    end

    assign skid_data[entry] = entry_data;
    assign skid_tag[entry]  = entry_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_level <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 1'b1;
      end
      skid_level <= skid_level + skid_push - skid_pop;
    end
  end

  assign skid_empty = (skid_level == '0);

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic                   out_last;
  logic                   out_free;
  logic                   out_load;
  logic [TAG_BITS-1:0]    load_tag;
  logic [BEAT_BITS-1:0]   load_data;
  logic                   load_first;
  logic                   load_last;
  logic [BUCKET_BITS-1:0] load_bucket;
  logic [FILL_BITS-1:0]   load_count;
  logic [REGS_BITS-1:0]   load_regs;
  logic                   out_clk;

  assign out_free  = !refill_valid || refill_ready;
  assign out_load  = out_free && (!skid_empty || refill_keep);
  assign skid_pop  = out_load && !skid_empty;
  assign skid_push = refill_keep && !(out_free && skid_empty);

  assign load_tag  = skid_empty ? arrive_tag : skid_tag[skid_read];
  assign load_data = skid_empty ? part_refill_data : skid_data[skid_read];
  assign {load_first, load_last, load_bucket, load_count, load_regs} = load_tag;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    refill_data <= load_data;
    out_last    <= load_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_valid <= 1'b0;
      event_refill <= 1'b0;
    end else begin
      event_refill <= refill_valid && refill_ready && out_last;
      if (out_load) begin
        refill_valid <= 1'b1;
      end else if (refill_ready) begin
        refill_valid <= 1'b0;
      end
    end
  end

  // Sideband of the first beat
  always_ff @(posedge clk) begin
    if (out_load && load_first) begin
      refill_bucket <= load_bucket;
      refill_regs   <= load_regs;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        refill_mask[lane] <= (lane < load_count);
      end
    end
  end

  // ==========================================================================
  // Page quarters
  // ==========================================================================
  // An evicted beat is held in the page register while its four quarters
  // leave. A second beat waits in the partition output registers, which
  // keep their value until the next beat, and moves up when the first has
  // left. Any arrival replaces that waiting beat, so the freeze admits no
  // beat at all while one waits.
  logic [BEAT_BITS-1:0] page_data;
  logic                 page_valid;
  logic                 page_waiting;
  logic [1:0]           quarter;
  logic                 page_free;
  logic                 quarter_load;
  logic                 page_done;
  logic                 page_capture;
  logic                 page_capture_clk;
  logic                 quarter_clk;

  assign page_free         = !page_beat_valid || page_beat_ready;
  assign quarter_load      = page_valid && page_free;
  assign page_done         = quarter_load && (quarter == 2'(QUARTERS - 1));
  assign page_capture      = (evict_keep && (!page_valid || page_done)) || (page_waiting && page_done);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (page_capture),
    .test_enable (scan_en),
    .gated_clk   (page_capture_clk)
  );

  always_ff @(posedge page_capture_clk) begin
    page_data <= part_refill_data;
  end

  clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (quarter_load),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    page_beat_data <= page_data[quarter*OVF_DATA_BITS +: OVF_DATA_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_valid      <= 1'b0;
      page_waiting    <= 1'b0;
      page_beat_valid <= 1'b0;
      quarter         <= '0;
    end else begin
      page_valid   <= page_capture || (page_valid && !page_done);
      page_waiting <= (page_waiting && !page_done) || (evict_keep && page_valid && !page_done);
      if (quarter_load) begin
        page_beat_valid <= 1'b1;
        quarter         <= quarter + 1'b1;
      end else if (page_beat_ready) begin
        page_beat_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Freeze request
  // ==========================================================================
  // A freeze sent in cycle c stops the partition outputs from cycle c+2, so
  // the two freezes already on their way bound the beats still to come.
  // refill_ready arrives late in the cycle, so both outcomes are formed from
  // flops first and refill_ready only selects between them. A dropped odd
  // beat is counted as kept to keep the job lookup off this path.
  logic       freeze_previous;
  logic [2:0] level;
  logic [2:0] level_hold;
  logic [2:0] level_send;
  logic [2:0] beats_coming;
  logic       freeze_hold;
  logic       freeze_send;
  logic       page_active;
  logic       page_freeze;
  logic       slice_freeze;

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_previous <= 1'b0;
    end else begin
      freeze_previous <= part_read_freeze;
    end
  end

  assign level        = refill_valid + skid_level;
  assign level_hold   = level + beat_arrive;
  assign level_send   = level_hold - refill_valid;
  assign beats_coming = {2'b00, !part_read_freeze} + {2'b00, !freeze_previous};
  assign freeze_hold  = refill_open && ((level_hold + beats_coming) >= 3'(CAPACITY));
  assign freeze_send  = refill_open && ((level_send + beats_coming) >= 3'(CAPACITY));

  // Evicted beats are let out in windows of at most two, and only once the
  // page register and the waiting beat are both clear. Two open cycles in a
  // row also give the scheduler room for the next read command. Any arrival
  // is counted, so the job lookup stays off this path. The freeze holds
  // through the cycle of the last quarter, because page_beat_ready comes
  // from the north edge and has no time left for the read command path.
  assign page_active = evict_open || page_valid || page_waiting;
  assign page_freeze = page_active
                       && (page_valid || page_waiting || beat_arrive || beats_coming == 3'd2);

  assign slice_freeze       = refill_ready ? freeze_send : freeze_hold;
  assign egress_freeze_next = slice_freeze || page_freeze;

  // Stall of the refill port behind a freeze of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_stall <= 1'b0;
    end else begin
      slice_stall <= slice_freeze && refill_valid && !refill_ready;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (part_refill_valid == '0 || part_refill_valid == '1);
      assert (!(beat_arrive && !head_valid));
      assert (!(egress_job_valid && job_valid[job_write]));
      assert (!(skid_push && !skid_pop && skid_level == SKID_DEPTH[1:0]));
      assert (!(beat_arrive && page_waiting));
      assert (!(egress_job_valid && !egress_job_evict && egress_cut));
    end
  end

endmodule
