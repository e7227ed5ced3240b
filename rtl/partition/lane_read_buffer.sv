// ============================================================================
// lane_read_buffer.sv : two-entry read buffer and refill output register
// ============================================================================
module lane_read_buffer
  import repack_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic                   write_entry,
  input  logic                   read_entry,
  input  logic                   output_load,
  input  logic                   output_half,
  input  logic [RECORD_WORD-1:0] sram_data,
  output logic [LANE_BITS-1:0]   refill_data
);

  logic [RECORD_WORD-1:0] entry_word [2];
  logic [RECORD_WORD-1:0] head_word;
  logic [LANE_BITS-1:0]   output_word;
  logic [LANE_BITS-1:0]   refill_data_q;
  logic                   output_clk;

  // Buffer entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                   entry_load;
    logic                   entry_clk;
    logic [RECORD_WORD-1:0] entry_q;

    assign entry_load = push && write_entry == 1'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= sram_data;
    end

    assign entry_word[i] = entry_q;
  end

  // Even half first, then odd half
  assign head_word   = entry_word[read_entry];
  assign output_word = output_half ? head_word[RECORD_WORD-1:LANE_BITS] : head_word[LANE_BITS-1:0];

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    refill_data_q <= output_word;
  end

  assign refill_data = refill_data_q;

endmodule
