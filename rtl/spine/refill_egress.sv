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
  output logic                      egress_job_retire,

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
  localparam int JOB_BITS   = 1 + BUCKET_BITS + FILL_BITS + REGS_BITS;
  localparam int TAG_BITS   = 3 + BUCKET_BITS + FILL_BITS + REGS_BITS;
  localparam int QUARTERS   = BEAT_BITS / OVF_DATA_BITS;

  // ==========================================================================
  // Job descriptors
  // ==========================================================================
  logic [JOB_BITS-1:0]    job_entry [JOB_DEPTH];
  logic [1:0]             job_write;
  logic [1:0]             job_read;
  logic [2:0]             job_level;
  logic                   job_evict;
  logic [BUCKET_BITS-1:0] job_bucket;
  logic [FILL_BITS-1:0]   job_count;
  logic [REGS_BITS-1:0]   job_regs;
  logic                   arrive_done;

  always_ff @(posedge clk) begin
    if (egress_job_valid) begin
      job_entry[job_write] <= {egress_job_evict, egress_job_bucket, egress_job_count, egress_job_regs};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= '0;
      job_read  <= '0;
      job_level <= '0;
    end else begin
      if (egress_job_valid) begin
        job_write <= job_write + 1'b1;
      end
      if (arrive_done) begin
        job_read <= job_read + 1'b1;
      end
      job_level <= job_level + egress_job_valid - arrive_done;
    end
  end

  assign {job_evict, job_bucket, job_count, job_regs} = job_entry[job_read];

  // ==========================================================================
  // Beat arrival
  // ==========================================================================
  // The partitions always send both halves of a pair, so the odd beat after
  // the last register of an odd count is dropped here.
  logic                beat_arrive;
  logic [2:0]          arrive_index;
  logic                arrive_keep;
  logic [TAG_BITS-1:0] arrive_tag;

  assign beat_arrive = part_refill_valid[0];
  assign arrive_keep = beat_arrive && (arrive_index <= job_regs);
  assign arrive_done = beat_arrive && (arrive_index == {job_regs[REGS_BITS-1:1], 1'b1});
  assign arrive_tag  = {job_evict, (arrive_index == '0), (arrive_index == job_regs), job_bucket, job_count, job_regs};

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_index      <= '0;
      egress_job_retire <= 1'b0;
    end else begin
      egress_job_retire <= arrive_done;
      if (arrive_done) begin
        arrive_index <= '0;
      end else if (beat_arrive) begin
        arrive_index <= arrive_index + 1'b1;
      end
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
  logic                   evict_valid;
  logic                   out_valid;
  logic                   out_last;
  logic [1:0]             quarter;
  logic                   page_free;
  logic                   page_load;
  logic                   evict_depart;
  logic                   depart;
  logic                   out_free;
  logic                   out_load;
  logic [TAG_BITS-1:0]    load_tag;
  logic [BEAT_BITS-1:0]   load_data;
  logic                   load_evict;
  logic                   load_first;
  logic                   load_last;
  logic [BUCKET_BITS-1:0] load_bucket;
  logic [FILL_BITS-1:0]   load_count;
  logic [REGS_BITS-1:0]   load_regs;
  logic                   out_clk;

  assign out_valid    = refill_valid || evict_valid;
  assign page_free    = !page_beat_valid || page_beat_ready;
  assign page_load    = evict_valid && page_free;
  assign evict_depart = page_load && (quarter == 2'(QUARTERS - 1));
  assign depart       = (refill_valid && refill_ready) || evict_depart;
  assign out_free     = !out_valid || depart;
  assign out_load     = out_free && (!skid_empty || arrive_keep);
  assign skid_pop     = out_load && !skid_empty;
  assign skid_push    = arrive_keep && !(out_free && skid_empty);

  assign load_tag  = skid_empty ? arrive_tag : skid_tag[skid_read];
  assign load_data = skid_empty ? part_refill_data : skid_data[skid_read];
  assign {load_evict, load_first, load_last, load_bucket, load_count, load_regs} = load_tag;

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
      evict_valid  <= 1'b0;
      event_refill <= 1'b0;
    end else begin
      event_refill <= refill_valid && refill_ready && out_last;
      if (out_load) begin
        refill_valid <= !load_evict;
        evict_valid  <= load_evict;
      end else if (depart) begin
        refill_valid <= 1'b0;
        evict_valid  <= 1'b0;
      end
    end
  end

  // Sideband of the first beat
  always_ff @(posedge clk) begin
    if (out_load && load_first && !load_evict) begin
      refill_bucket <= load_bucket;
      refill_regs   <= load_regs;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        refill_mask[lane] <= (lane < load_count);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_previous <= 1'b0;
    end else begin
      freeze_previous <= part_read_freeze;
    end
  end

  assign level        = out_valid + skid_level;
  assign level_hold   = level + beat_arrive - evict_depart;
  assign level_send   = level_hold - refill_valid;
  assign beats_coming = {2'b00, !part_read_freeze} + {2'b00, !freeze_previous};
  assign freeze_hold  = (level_hold + beats_coming) >= 3'(CAPACITY);
  assign freeze_send  = (level_send + beats_coming) >= 3'(CAPACITY);

  assign egress_freeze_next = refill_ready ? freeze_send : freeze_hold;

  // ==========================================================================
  // Page quarters
  // ==========================================================================
  logic page_clk;

  clock_gate u_page_gate (
    .clk         (clk),
    .enable      (page_load),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    page_beat_data <= refill_data[quarter*OVF_DATA_BITS +: OVF_DATA_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_beat_valid <= 1'b0;
      quarter         <= '0;
    end else begin
      if (page_load) begin
        page_beat_valid <= 1'b1;
        quarter         <= quarter + 1'b1;
      end else if (page_beat_ready) begin
        page_beat_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (part_refill_valid == '0 || part_refill_valid == '1);
      assert (!(beat_arrive && job_level == '0));
      assert (!(egress_job_valid && job_level == JOB_DEPTH[2:0]));
      assert (!(skid_push && !skid_pop && skid_level == SKID_DEPTH[1:0]));
    end
  end

endmodule
