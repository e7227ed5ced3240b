// ============================================================================
// overflow_engine.sv : L1 page lists, eviction and reload control
// ============================================================================
module overflow_engine
  import repack_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic [13:0]                        cfg_page_base,
  input  logic [PAGE_BITS:0]                 cfg_page_limit,

  // Eviction from the allocator
  input  logic                               evict_valid,
  output logic                               evict_ready,
  input  logic [SLOT_BITS-1:0]               evict_slot,
  input  logic [BUCKET_BITS-1:0]             evict_bucket,
  input  logic [FILL_BITS-1:0]               evict_count,
  input  logic [REGS_BITS-1:0]               evict_regs,

  // Reload from the allocator
  input  logic                               reload_valid,
  output logic                               reload_ready,
  input  logic [BUCKET_BITS-1:0]             reload_bucket,
  input  logic [SLOT_BITS-1:0]               reload_slot,

  // Status to the allocator
  output logic                               page_available,
  output logic [NUM_BUCKETS-1:0]             chain_valid,
  output logic [NUM_BUCKETS*FILL_BITS-1:0]   head_count,
  output logic [NUM_BUCKETS*REGS_BITS-1:0]   head_regs,
  output logic                               reload_busy,

  // Reload beats to the spill ingress
  output logic                               reload_beat_valid,
  input  logic                               reload_beat_ready,
  output logic [OVF_DATA_BITS-1:0]           reload_beat_data,

  // Eviction read job to the refill scheduler
  output logic                               evict_read_valid,
  input  logic                               evict_read_ready,
  output logic [SLOT_BITS-1:0]               evict_read_slot,
  output logic [REGS_BITS-1:0]               evict_read_regs,

  // Evicted page beats from the refill egress
  input  logic                               page_beat_valid,
  output logic                               page_beat_ready,
  input  logic [OVF_DATA_BITS-1:0]           page_beat_data,

  // L1 channel
  output logic                               ovf_req_valid,
  input  logic                               ovf_req_ready,
  output logic                               ovf_req_write,
  output logic [OVF_ADDR_BITS-1:0]           ovf_req_addr,
  output logic [OVF_DATA_BITS-1:0]           ovf_req_data,
  input  logic                               ovf_ret_valid,
  output logic                               ovf_ret_ready,
  input  logic [OVF_DATA_BITS-1:0]           ovf_ret_data,

  // Statistics
  output logic [PAGE_BITS:0]                 stat_free_pages,
  output logic                               event_evict,
  output logic                               event_reload
);

  localparam int BEAT_INDEX_BITS = 5;

  // Link entry of a page: the next page of its list, and for a chain the
  // fill and register count of that next page
  localparam int LINK_NEXT_LSB  = 0;
  localparam int LINK_COUNT_LSB = PAGE_BITS;
  localparam int LINK_REGS_LSB  = PAGE_BITS + FILL_BITS;

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  logic evict_accept;
  logic reload_accept;
  logic page_write;
  logic page_read;
  logic return_accept;
  logic read_valid;
  logic read_ready;

  assign evict_accept  = evict_valid && evict_ready;
  assign reload_accept = reload_valid && reload_ready;
  assign page_write    = page_beat_valid && page_beat_ready;
  assign page_read     = read_valid && read_ready;

  // ==========================================================================
  // Link SRAM operations
  // ==========================================================================
  // One access per cycle. Writes go first, so an unlink read never sees a
  // link before its append. A free list push waits for a pop in progress
  // because both move the stack head.
  logic                   append_pending;
  logic [PAGE_BITS-1:0]   append_page;
  logic [31:0]            append_entry;
  logic                   pop_pending;
  logic                   pop_reading;
  logic [PAGE_BITS-1:0]   pop_page;
  logic                   unlink_pending;
  logic                   unlink_reading;
  logic [PAGE_BITS-1:0]   unlink_page;
  logic [BUCKET_BITS-1:0] unlink_bucket;
  logic                   push_pending;
  logic [PAGE_BITS-1:0]   push_page;
  logic [PAGE_BITS-1:0]   stack_head;
  logic                   do_append;
  logic                   do_pop;
  logic                   do_unlink;
  logic                   do_push;
  logic                   link_enable;
  logic                   link_write;
  logic [PAGE_BITS-1:0]   link_address;
  logic [31:0]            link_write_data;
  logic [31:0]            link_read_data;

  assign do_append = append_pending;
  assign do_pop    = pop_pending && !do_append;
  assign do_unlink = unlink_pending && !do_append && !do_pop;
  assign do_push   = push_pending && !do_append && !do_unlink
                     && !pop_pending && !pop_reading && !evict_accept;

  assign link_enable = do_append || do_pop || do_unlink || do_push;
  assign link_write  = do_append || do_push;

  always_comb begin
    link_address    = push_page;
    link_write_data = {{(32 - PAGE_BITS){1'b0}}, stack_head};
    if (do_append) begin
      link_address    = append_page;
      link_write_data = append_entry;
    end else if (do_pop) begin
      link_address    = pop_page;
    end else if (do_unlink) begin
      link_address    = unlink_page;
    end
  end

  sram_256x32 u_link (
    .clk        (clk),
    .enable     (link_enable),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_reading    <= 1'b0;
      unlink_reading <= 1'b0;
    end else begin
      pop_reading    <= do_pop;
      unlink_reading <= do_unlink;
    end
  end

  // ==========================================================================
  // Page free list
  // ==========================================================================
  // Pages never used since reset come from a counter and freed pages go on
  // a stack linked through the SRAM, so the list never reads a link that
  // was not written after reset.
  logic [PAGE_BITS:0]   fresh_count;
  logic [PAGE_BITS:0]   stack_depth;
  logic [PAGE_BITS:0]   pages_in_use;
  logic [PAGE_BITS:0]   pages_in_use_next;
  logic                 take_from_stack;
  logic [PAGE_BITS-1:0] new_page;
  logic                 page_release;
  logic [PAGE_BITS-1:0] reload_page;

  assign take_from_stack = (stack_depth != '0);
  assign new_page        = take_from_stack ? stack_head : fresh_count[PAGE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_count  <= '0;
      stack_depth  <= '0;
      pages_in_use <= '0;
      pop_pending  <= 1'b0;
      push_pending <= 1'b0;
    end else begin
      pages_in_use <= pages_in_use_next;
      if (evict_accept && take_from_stack) begin
        pop_pending <= 1'b1;
      end else if (do_pop) begin
        pop_pending <= 1'b0;
      end
      if (page_release) begin
        push_pending <= 1'b1;
      end else if (do_push) begin
        push_pending <= 1'b0;
      end
      if (evict_accept && !take_from_stack) begin
        fresh_count <= fresh_count + 1'b1;
      end
      stack_depth <= stack_depth + do_push - (evict_accept && take_from_stack);
    end
  end

  always_ff @(posedge clk) begin
    if (evict_accept) begin
      pop_page <= new_page;
    end
    if (page_release) begin
      push_page <= reload_page;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_reading) begin
      stack_head <= link_read_data[LINK_NEXT_LSB +: PAGE_BITS];
    end else if (do_push) begin
      stack_head <= push_page;
    end
  end

  assign pages_in_use_next = pages_in_use + evict_accept - page_release;

  // ==========================================================================
  // Bucket chains
  // ==========================================================================
  logic [PAGE_BITS-1:0] head_page [NUM_BUCKETS];
  logic [PAGE_BITS-1:0] tail_page [NUM_BUCKETS];
  logic                 append_start;

  for (genvar bucket = 0; bucket < NUM_BUCKETS; bucket++) begin : g_chain
    logic append_here;
    logic reload_here;
    logic unlink_here;
    logic single_page;

    assign append_here = evict_accept && (evict_bucket == BUCKET_BITS'(bucket));
    assign reload_here = reload_accept && (reload_bucket == BUCKET_BITS'(bucket));
    assign unlink_here = unlink_reading && (unlink_bucket == BUCKET_BITS'(bucket));
    assign single_page = (head_page[bucket] == tail_page[bucket]);

    always_ff @(posedge clk) begin
      if (rst) begin
        chain_valid[bucket] <= 1'b0;
      end else if (append_here) begin
        chain_valid[bucket] <= 1'b1;
      end else if (reload_here && single_page) begin
        chain_valid[bucket] <= 1'b0;
      end
    end

    // An eviction into an empty chain, or into a chain whose only page is
    // reloaded in the same cycle, makes the new page the head.
    always_ff @(posedge clk) begin
      if (append_here && (!chain_valid[bucket] || (reload_here && single_page))) begin
        head_page[bucket]                               <= new_page;
        tail_page[bucket]                               <= new_page;
        head_count[bucket*FILL_BITS +: FILL_BITS]       <= evict_count;
        head_regs[bucket*REGS_BITS +: REGS_BITS]        <= evict_regs;
      end else begin
        if (append_here) begin
          tail_page[bucket] <= new_page;
        end
        if (unlink_here) begin
          head_page[bucket]                             <= link_read_data[LINK_NEXT_LSB +: PAGE_BITS];
          head_count[bucket*FILL_BITS +: FILL_BITS]     <= link_read_data[LINK_COUNT_LSB +: FILL_BITS];
          head_regs[bucket*REGS_BITS +: REGS_BITS]      <= link_read_data[LINK_REGS_LSB +: REGS_BITS];
        end
      end
    end
  end

  // Append and unlink requests
  logic                   evict_chain_valid;
  logic                   evict_chain_single;
  logic [PAGE_BITS-1:0]   evict_chain_tail;
  logic                   reload_chain_valid;
  logic                   reload_chain_single;
  logic [PAGE_BITS-1:0]   reload_head_page;
  logic [REGS_BITS-1:0]   reload_head_regs;

  always_comb begin
    evict_chain_valid  = 1'b0;
    evict_chain_tail   = '0;
    evict_chain_single = 1'b0;
    reload_chain_valid  = 1'b0;
    reload_head_page    = '0;
    reload_head_regs    = '0;
    reload_chain_single = 1'b0;
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
      if (evict_bucket == BUCKET_BITS'(bucket)) begin
        evict_chain_valid  = chain_valid[bucket];
        evict_chain_tail   = tail_page[bucket];
        evict_chain_single = (head_page[bucket] == tail_page[bucket]);
      end
      if (reload_bucket == BUCKET_BITS'(bucket)) begin
        reload_chain_valid  = chain_valid[bucket];
        reload_head_page    = head_page[bucket];
        reload_head_regs    = head_regs[bucket*REGS_BITS +: REGS_BITS];
        reload_chain_single = (head_page[bucket] == tail_page[bucket]);
      end
    end
  end

  assign append_start = evict_accept && evict_chain_valid
                        && !(reload_accept && (reload_bucket == evict_bucket) && evict_chain_single);

  always_ff @(posedge clk) begin
    if (rst) begin
      append_pending <= 1'b0;
      unlink_pending <= 1'b0;
    end else begin
      if (append_start) begin
        append_pending <= 1'b1;
      end else if (do_append) begin
        append_pending <= 1'b0;
      end
      if (reload_accept && !reload_chain_single) begin
        unlink_pending <= 1'b1;
      end else if (do_unlink) begin
        unlink_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_start) begin
      append_page  <= evict_chain_tail;
      append_entry <= {{(32 - PAGE_BITS - FILL_BITS - REGS_BITS){1'b0}}, evict_regs, evict_count, new_page};
    end
    if (reload_accept) begin
      unlink_page   <= reload_head_page;
      unlink_bucket <= reload_bucket;
    end
  end

  // ==========================================================================
  // Eviction
  // ==========================================================================
  logic                       evict_busy;
  logic [PAGE_BITS-1:0]       evict_page;
  logic [BEAT_INDEX_BITS-1:0] write_beat;
  logic [BEAT_INDEX_BITS-1:0] write_last;
  logic                       evict_done;
  logic [OVF_ADDR_BITS-1:0]   write_address;
  logic                       page_left;

  assign evict_done    = page_write && (write_beat == write_last);
  assign write_address = {cfg_page_base, evict_page, write_beat};
  assign page_left     = take_from_stack || !fresh_count[PAGE_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_busy       <= 1'b0;
      evict_read_valid <= 1'b0;
      event_evict      <= 1'b0;
    end else begin
      event_evict <= evict_done;
      if (evict_accept) begin
        evict_busy       <= 1'b1;
        evict_read_valid <= 1'b1;
      end else begin
        if (evict_done) begin
          evict_busy <= 1'b0;
        end
        if (evict_read_ready) begin
          evict_read_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_accept) begin
      evict_page      <= new_page;
      evict_read_slot <= evict_slot;
      evict_read_regs <= evict_regs;
      write_last      <= {evict_regs, 2'b11};
      write_beat      <= '0;
    end else if (page_write) begin
      write_beat <= write_beat + 1'b1;
    end
  end

  // One eviction at a time, and only once the free list and the chain
  // links of the previous one are settled
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_ready <= 1'b0;
    end else begin
      evict_ready <= !evict_accept && !(evict_busy && !evict_done)
                     && !pop_pending && !pop_reading && !append_pending && page_left;
    end
  end

  // ==========================================================================
  // Reload
  // ==========================================================================
  logic                       reading;
  logic [BEAT_INDEX_BITS-1:0] read_beat;
  logic [BEAT_INDEX_BITS-1:0] read_last;
  logic [BEAT_INDEX_BITS-1:0] return_beat;
  logic                       reload_done;
  logic                       page_writing;
  logic [OVF_ADDR_BITS-1:0]   read_address;

  // A reload may target the page still being written by the eviction in
  // progress, so its reads wait until that page's last beat has reached
  // the request path, where writes keep their place ahead of reads.
  assign page_writing = evict_busy && (evict_page == reload_page);
  assign read_valid   = reading && !page_writing;
  assign read_address = {cfg_page_base, reload_page, read_beat};
  assign reload_done  = return_accept && (return_beat == read_last);
  assign page_release = reload_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_busy  <= 1'b0;
      reading      <= 1'b0;
      event_reload <= 1'b0;
    end else begin
      event_reload <= reload_done;
      if (reload_accept) begin
        reload_busy <= 1'b1;
        reading     <= 1'b1;
      end else begin
        if (reload_done) begin
          reload_busy <= 1'b0;
        end
        if (page_read && (read_beat == read_last)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload_accept) begin
      reload_page <= reload_head_page;
      read_last   <= {reload_head_regs, 2'b11};
      read_beat   <= '0;
      return_beat <= '0;
    end else begin
      if (page_read) begin
        read_beat <= read_beat + 1'b1;
      end
      if (return_accept) begin
        return_beat <= return_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_ready <= 1'b0;
    end else begin
      reload_ready <= !reload_accept && !(reload_busy && !reload_done)
                      && !unlink_pending && !push_pending && !page_release;
    end
  end

  // ==========================================================================
  // L1 port
  // ==========================================================================
  ovf_l1_port u_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (page_beat_valid),
    .write_ready   (page_beat_ready),
    .write_address (write_address),
    .write_data    (page_beat_data),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .return_accept (return_accept),
    .return_valid  (reload_beat_valid),
    .return_ready  (reload_beat_ready),
    .return_data   (reload_beat_data),
    .ovf_req_valid (ovf_req_valid),
    .ovf_req_ready (ovf_req_ready),
    .ovf_req_write (ovf_req_write),
    .ovf_req_addr  (ovf_req_addr),
    .ovf_req_data  (ovf_req_data),
    .ovf_ret_valid (ovf_ret_valid),
    .ovf_ret_ready (ovf_ret_ready),
    .ovf_ret_data  (ovf_ret_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      page_available  <= 1'b0;
      stat_free_pages <= '0;
    end else begin
      page_available  <= (pages_in_use_next < cfg_page_limit) && !(evict_valid && !evict_ready);
      stat_free_pages <= (pages_in_use < cfg_page_limit) ? cfg_page_limit - pages_in_use : '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(reload_accept && !reload_chain_valid));
      assert (!(page_release && push_pending));
      assert (!(page_write && !evict_busy));
    end
  end

endmodule
