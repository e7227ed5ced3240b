// ============================================================================
// refill_scheduler.sv : ready queue, grant and partition read commands
// ============================================================================
module refill_scheduler
  import repack_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cfg_enable,

  // Ready queue push from the allocator
  input  logic                   queue_push,
  input  logic [SLOT_BITS-1:0]   queue_slot,
  input  logic [BUCKET_BITS-1:0] queue_bucket,
  input  logic [REGS_BITS-1:0]   queue_regs,
  input  logic [FILL_BITS-1:0]   queue_count,

  // Slot release to the allocator
  output logic                   release_valid,
  output logic [SLOT_BITS-1:0]   release_slot,

  // Eviction read jobs from the overflow engine
  input  logic                   evict_read_valid,
  output logic                   evict_read_ready,
  input  logic [SLOT_BITS-1:0]   evict_read_slot,
  input  logic [REGS_BITS-1:0]   evict_read_regs,

  // Read commands to the partitions
  output logic [SLOT_BITS-1:0]   part_read_slot,
  output logic [PAIR_BITS-1:0]   part_read_pair,
  output logic                   part_read_valid,
  output logic                   part_read_freeze,

  // Refill egress
  input  logic                   egress_freeze_next,
  output logic                   egress_job_valid,
  output logic                   egress_job_evict,
  output logic [BUCKET_BITS-1:0] egress_job_bucket,
  output logic [FILL_BITS-1:0]   egress_job_count,
  output logic [REGS_BITS-1:0]   egress_job_regs,
  output logic [REGS_BITS-1:0]   egress_job_start,
  input  logic                   egress_job_retire,
  input  logic                   egress_refill_retire,
  input  logic                   egress_evict_retire,
  output logic                   egress_evict_wait,
  input  logic                   egress_cut,
  input  logic [REGS_BITS-1:0]   egress_resume_beat
);

  localparam int QUEUE_DEPTH = NUM_SLOTS;
  localparam int ENTRY_BITS  = SLOT_BITS + BUCKET_BITS + REGS_BITS + FILL_BITS;

  // Job descriptors the egress holds until their last beat arrives
  localparam int JOB_DEPTH   = 4;

  // ==========================================================================
  // Ready queue
  // ==========================================================================
  // An entry stays in place until its refill beats have all reached the
  // egress, so a cut refill can be granted again from the same entry. The
  // pointers carry a wrap bit because all 64 slots can be queued at once.
  logic [ENTRY_BITS-1:0]  queue_entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]  push_entry;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic [SLOT_BITS:0]     write_pointer;
  logic [SLOT_BITS:0]     read_pointer;
  logic [SLOT_BITS:0]     commit_pointer;
  logic [SLOT_BITS:0]     commit_pointer_next;
  logic [2:0]             rewind_jobs;
  logic                   queue_empty;
  logic                   head_valid;
  logic [SLOT_BITS-1:0]   head_slot;
  logic [BUCKET_BITS-1:0] head_bucket;
  logic [REGS_BITS-1:0]   head_regs;
  logic [FILL_BITS-1:0]   head_count;
  logic [SLOT_BITS-1:0]   commit_slot;
  logic                   grant_refill;

  assign push_entry = {queue_slot, queue_bucket, queue_regs, queue_count};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_value;

    assign entry_write = queue_push && (write_pointer[SLOT_BITS-1:0] == SLOT_BITS'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= push_entry;
    end

    assign queue_entry[entry] = entry_value;
  end

  assign commit_pointer_next = commit_pointer + egress_refill_retire;
  assign rewind_jobs         = 3'(read_pointer - commit_pointer_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      commit_pointer <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (egress_cut) begin
        read_pointer <= commit_pointer_next;
      end else if (grant_refill) begin
        read_pointer <= read_pointer + 1'b1;
      end
      commit_pointer <= commit_pointer_next;
    end
  end

  // An empty queue passes the push straight to the grant, so an idle
  // block grants a slot in the cycle it becomes ready.
  assign queue_empty  = (write_pointer == read_pointer);
  assign head_valid   = !queue_empty || queue_push;
  assign head_entry   = queue_empty ? push_entry : queue_entry[read_pointer[SLOT_BITS-1:0]];
  assign {head_slot, head_bucket, head_regs, head_count} = head_entry;
  assign commit_slot  = queue_entry[commit_pointer[SLOT_BITS-1:0]][ENTRY_BITS-1 -: SLOT_BITS];

  // ==========================================================================
  // Replay after a cut
  // ==========================================================================
  // The egress cuts the refills in flight when an eviction waits behind a
  // stalled refill port. The oldest cut refill resumes at the first beat
  // that missed the output slice. The cut refills were granted while
  // enabled, so they are granted again even with cfg_enable low.
  logic                 resume_pending;
  logic [REGS_BITS-1:0] resume_beat;
  logic [2:0]           replay_jobs;

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_pending <= 1'b0;
      replay_jobs    <= '0;
    end else if (egress_cut) begin
      resume_pending <= 1'b1;
      replay_jobs    <= rewind_jobs;
    end else if (grant_refill) begin
      resume_pending <= 1'b0;
      if (replay_jobs != '0) begin
        replay_jobs <= replay_jobs - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_cut) begin
      resume_beat <= egress_resume_beat;
    end
  end

  // ==========================================================================
  // Eviction job register
  // ==========================================================================
  logic                 evict_pending;
  logic [SLOT_BITS-1:0] evict_slot;
  logic [REGS_BITS-1:0] evict_regs;
  logic                 evict_open;
  logic [SLOT_BITS-1:0] evict_open_slot;
  logic                 grant_evict;

  assign evict_read_ready  = !evict_pending;
  assign egress_evict_wait = evict_pending || evict_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_pending <= 1'b0;
    end else if (evict_read_valid && !evict_pending) begin
      evict_pending <= 1'b1;
    end else if (grant_evict) begin
      evict_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_read_valid && !evict_pending) begin
      evict_slot <= evict_read_slot;
      evict_regs <= evict_read_regs;
    end
  end

  // Open from the grant until its last beat reaches the egress
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_open <= 1'b0;
    end else if (grant_evict) begin
      evict_open <= 1'b1;
    end else if (egress_evict_retire) begin
      evict_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_evict) begin
      evict_open_slot <= evict_slot;
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  logic                   sequence_active;
  logic [PAIR_BITS-1:0]   last_pair;
  logic [2:0]             jobs_open;
  logic [2:0]             jobs_open_retired;
  logic [2:0]             jobs_open_granted;
  logic                   command_open;
  logic                   can_grant;
  logic                   refill_request;
  logic                   evict_choice;
  logic                   grant;
  logic [SLOT_BITS-1:0]   grant_slot;
  logic [REGS_BITS-1:0]   grant_regs;
  logic [PAIR_BITS-1:0]   grant_first_pair;
  logic [PAIR_BITS-1:0]   grant_last_pair;

  // A read may go out only when the freeze is low in its own cycle and in
  // the cycle before. Spacing of two cycles and no read under freeze alone
  // let a freeze on every other cycle fill the partition read buffer with a
  // third pair. The freeze request of the egress settles late, so it gates
  // the grant last.
  assign command_open = !part_read_valid && !part_read_freeze;
  assign can_grant    = !sequence_active && command_open && (jobs_open != JOB_DEPTH[2:0]);

  // An eviction goes first, and no refill is granted while its beats are
  // still to come. Refill beats then only ever precede eviction beats, so a
  // cut of the refills always frees the path for the eviction.
  assign refill_request = head_valid && (cfg_enable || replay_jobs != '0)
                          && !egress_evict_wait && !egress_cut;
  assign evict_choice   = can_grant && evict_pending;
  assign grant_refill   = can_grant && refill_request && !egress_freeze_next;
  assign grant_evict    = evict_choice && !egress_freeze_next;
  assign grant          = grant_refill || grant_evict;

  assign grant_slot       = evict_choice ? evict_slot : head_slot;
  assign grant_regs       = evict_choice ? evict_regs : head_regs;
  assign grant_first_pair = (resume_pending && !evict_choice) ? resume_beat[REGS_BITS-1:1] : '0;
  assign grant_last_pair  = grant_regs[REGS_BITS-1:1];

  assign jobs_open_retired = jobs_open - egress_job_retire;
  assign jobs_open_granted = jobs_open_retired + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_open <= '0;
    end else begin
      jobs_open <= grant ? jobs_open_granted : jobs_open_retired;
    end
  end

  // ==========================================================================
  // Read command sequence
  // ==========================================================================
  logic                 next_pair_issue;
  logic [PAIR_BITS-1:0] next_pair;

  assign next_pair       = part_read_pair + 1'b1;
  assign next_pair_issue = sequence_active && command_open && !egress_freeze_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_read_valid  <= 1'b0;
      part_read_freeze <= 1'b0;
      sequence_active  <= 1'b0;
    end else begin
      part_read_valid  <= grant || next_pair_issue;
      part_read_freeze <= egress_freeze_next;
      if (grant) begin
        sequence_active <= (grant_first_pair != grant_last_pair);
      end else if (next_pair_issue) begin
        sequence_active <= (next_pair != last_pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      part_read_slot <= grant_slot;
      part_read_pair <= grant_first_pair;
      last_pair      <= grant_last_pair;
    end else if (next_pair_issue) begin
      part_read_pair <= next_pair;
    end
  end

  // ==========================================================================
  // Job descriptor to the egress
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_job_valid <= 1'b0;
    end else begin
      egress_job_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      egress_job_evict  <= evict_choice;
      egress_job_bucket <= head_bucket;
      egress_job_count  <= head_count;
      egress_job_regs   <= grant_regs;
      egress_job_start  <= (resume_pending && !evict_choice) ? resume_beat : '0;
    end
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================
  // A slot is released once its last beat has reached the egress, long
  // after the SRAMs captured its last read. A cut refill is read again, so
  // it keeps its slot until the replay delivers that beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= egress_refill_retire || egress_evict_retire;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= egress_evict_retire ? evict_open_slot : commit_slot;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && (write_pointer - commit_pointer) == QUEUE_DEPTH[SLOT_BITS:0]));
      assert (!(part_read_valid && part_read_freeze));
      assert (!(egress_job_retire && jobs_open == '0));
      assert (!(egress_refill_retire && commit_pointer == read_pointer));
      assert (!(egress_evict_retire && !evict_open));
      assert (!(egress_refill_retire && egress_evict_retire));
      assert (!(egress_cut && grant_refill));
    end
  end

endmodule
