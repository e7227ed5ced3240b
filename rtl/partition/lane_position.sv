// ============================================================================
// lane_position.sv : crossbar, write queue and SRAM of one position
// ============================================================================
module lane_position
  import repack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic [BEAT_BITS-1:0]           spill_data,
  input  logic [SEL_BITS-1:0]            spill_sel,
  input  logic [SLOT_BITS+PAIR_BITS-1:0] spill_address,
  input  logic                           spill_valid,
  input  logic                           spill_odd,
  input  logic                           read_valid,
  input  logic [SLOT_BITS+PAIR_BITS-1:0] read_address,
  input  logic                           buffer_push,
  input  logic                           buffer_write_entry,
  input  logic                           buffer_read_entry,
  input  logic                           output_load,
  input  logic                           output_half,
  output logic [LANE_BITS-1:0]           refill_data
);

  logic [LANE_BITS-1:0]           lane_select;
  logic [LANE_BITS-1:0]           crossbar_q;
  logic                           even_load;
  logic                           crossbar_clk;
  logic                           queue_push;
  logic [RECORD_WORD-1:0]         push_word;
  logic                           head_valid;
  logic [SLOT_BITS+PAIR_BITS-1:0] head_address;
  logic [RECORD_WORD-1:0]         head_data;
  logic                           write_grant;
  logic                           sram_enable;
  logic [SLOT_BITS+PAIR_BITS-1:0] sram_address;
  logic [RECORD_WORD-1:0]         sram_read_data;

  // Crossbar select and register
  assign lane_select = spill_data[spill_sel*LANE_BITS +: LANE_BITS];
  assign even_load   = spill_valid && !spill_odd;

  clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  always_ff @(posedge crossbar_clk) begin
    crossbar_q <= lane_select;
  end

  // The crossbar register keeps only the even half. The odd half goes from
  // the select straight into the write queue beside it.
  assign queue_push = spill_valid && spill_odd;
  assign push_word  = {lane_select, crossbar_q};

  lane_write_queue u_write_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_address (spill_address),
    .push_data    (push_word),
    .pop          (write_grant),
    .head_valid   (head_valid),
    .head_address (head_address),
    .head_data    (head_data)
  );

  // SRAM port, read first
  assign write_grant  = head_valid && !read_valid;
  assign sram_enable  = read_valid || head_valid;
  assign sram_address = read_valid ? read_address : head_address;

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_grant),
    .address    (sram_address),
    .write_data (head_data),
    .read_data  (sram_read_data)
  );

  // Read buffer and output register
  lane_read_buffer u_read_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .push         (buffer_push),
    .write_entry  (buffer_write_entry),
    .read_entry   (buffer_read_entry),
    .output_load  (output_load),
    .output_half  (output_half),
    .sram_data    (sram_read_data),
    .refill_data  (refill_data)
  );

endmodule
