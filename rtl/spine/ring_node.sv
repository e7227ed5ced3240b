// ============================================================================
// ring_node.sv : control ring node with its register block
// ============================================================================
module ring_node
  import repack_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 ring_rst_n,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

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

  // Crossing between ring_clk and clk
  logic                 request;
  logic                 command_write;
  logic [5:0]           command_index;
  logic [13:0]          command_data;
  logic                 acknowledge;
  logic [RING_BITS-1:0] reply_data;

  ring_link u_link (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .command_write  (command_write),
    .command_index  (command_index),
    .command_data   (command_data),
    .acknowledge    (acknowledge),
    .reply_data     (reply_data)
  );

  ring_csr u_csr (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ring_rst_n       (ring_rst_n),
    .request          (request),
    .command_write    (command_write),
    .command_index    (command_index),
    .command_data     (command_data),
    .acknowledge      (acknowledge),
    .reply_data       (reply_data),
    .cfg_enable       (cfg_enable),
    .cfg_page_base    (cfg_page_base),
    .cfg_page_limit   (cfg_page_limit),
    .cfg_drain        (cfg_drain),
    .stat_free_slots  (stat_free_slots),
    .stat_drain_busy  (stat_drain_busy),
    .stat_reload_busy (stat_reload_busy),
    .stat_free_pages  (stat_free_pages),
    .event_spill      (event_spill),
    .event_refill     (event_refill),
    .event_evict      (event_evict),
    .event_reload     (event_reload)
  );

endmodule
