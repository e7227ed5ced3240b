// ============================================================================
// ring_csr.sv : control and status registers and event counters
// ============================================================================
module ring_csr
  import repack_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 ring_rst_n,

  // Handshake from the ring link
  input  logic                 request,
  input  logic                 command_write,
  input  logic [5:0]           command_index,
  input  logic [13:0]          command_data,
  output logic                 acknowledge,
  output logic [RING_BITS-1:0] reply_data,

  // Configuration
  output logic                 cfg_enable,
  output logic [13:0]          cfg_page_base,
  output logic [8:0]           cfg_page_limit,
  output logic                 cfg_drain,

  // Status and events
  input  logic [6:0]           stat_free_slots,
  input  logic                 stat_drain_busy,
  input  logic                 stat_reload_busy,
  input  logic [8:0]           stat_free_pages,
  input  logic                 event_spill,
  input  logic                 event_refill,
  input  logic                 event_evict,
  input  logic                 event_reload
);

  localparam logic [5:0] INDEX_CONTROL      = 6'd0;
  localparam logic [5:0] INDEX_PAGE_BASE    = 6'd1;
  localparam logic [5:0] INDEX_PAGE_LIMIT   = 6'd2;
  localparam logic [5:0] INDEX_STATUS       = 6'd3;
  localparam logic [5:0] INDEX_FREE_PAGES   = 6'd4;
  localparam logic [5:0] INDEX_SPILL_COUNT  = 6'd5;
  localparam logic [5:0] INDEX_REFILL_COUNT = 6'd6;
  localparam logic [5:0] INDEX_EVICT_COUNT  = 6'd7;
  localparam logic [5:0] INDEX_RELOAD_COUNT = 6'd8;

  localparam int NUM_EVENTS = 4;

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================
  logic request_synced;
  logic serving;
  logic execute;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (!rst),
    .d     (request),
    .q     (request_synced)
  );

  // The ring reset pin, synchronized into clk. It reads 0 while the clk
  // domain is in reset and while the ring reset is asserted, and it falls
  // before the ring side drops a request that the ring reset voids. A request
  // is served only while it reads 1, so a command that a ring reset has voided
  // is never applied, whichever reset is released first.
  logic ring_running;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_ring_running_sync (
    .clk   (clk),
    .rst_n (!rst),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  // The command fields are stable while the request is high, so they are
  // sampled directly in the cycle the synchronized request is first seen.
  assign execute = request_synced & ring_running & !acknowledge & !serving;

  always_ff @(posedge clk) begin
    if (rst) begin
      serving     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      serving <= execute;

      if (serving) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic       write_strobe;
  logic       config_gate_enable;
  logic       config_clk;
  logic [8:0] limit_written;

  assign write_strobe       = execute & command_write;
  assign config_gate_enable = rst | write_strobe;

  // Limits above the page count are stored as 256, the value in effect
  assign limit_written = (command_data[8] & (command_data[7:0] != 8'd0)) ? 9'd256 : command_data[8:0];

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable     <= 1'b1;
      cfg_page_base  <= 14'd0;
      cfg_page_limit <= 9'd256;
    end else begin
      if (command_index == INDEX_CONTROL) begin
        cfg_enable <= command_data[0];
      end

      if (command_index == INDEX_PAGE_BASE) begin
        cfg_page_base <= command_data[13:0];
      end

      if (command_index == INDEX_PAGE_LIMIT) begin
        cfg_page_limit <= limit_written;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_drain <= 1'b0;
    end else begin
      cfg_drain <= write_strobe & (command_index == INDEX_CONTROL) & command_data[1];
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [NUM_EVENTS-1:0]       event_pulse;
  logic [NUM_EVENTS-1:0][15:0] event_count;

  assign event_pulse = {event_reload, event_evict, event_refill, event_spill};

  for (genvar e = 0; e < NUM_EVENTS; e++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (rst | event_pulse[e]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign event_count[e] = count;
  end

  // ==========================================================================
  // Reply
  // ==========================================================================
  // The reply is read one cycle after the write, so it holds the value after
  // the command. The drain pulse counts as busy until the allocator reports it.
  logic                 drain_busy;
  logic [RING_BITS-1:0] read_value;
  logic                 reply_clk;

  assign drain_busy = stat_drain_busy | cfg_drain;

  always_comb begin
    case (command_index)
      INDEX_CONTROL      : read_value = {14'd0, drain_busy, cfg_enable};
      INDEX_PAGE_BASE    : read_value = {2'd0, cfg_page_base};
      INDEX_PAGE_LIMIT   : read_value = {7'd0, cfg_page_limit};
      INDEX_STATUS       : read_value = {7'd0, stat_reload_busy, drain_busy, stat_free_slots};
      INDEX_FREE_PAGES   : read_value = {7'd0, stat_free_pages};
      INDEX_SPILL_COUNT  : read_value = event_count[0];
      INDEX_REFILL_COUNT : read_value = event_count[1];
      INDEX_EVICT_COUNT  : read_value = event_count[2];
      INDEX_RELOAD_COUNT : read_value = event_count[3];
      default            : read_value = 16'd0;
    endcase
  end

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (serving),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= read_value;
  end

endmodule
