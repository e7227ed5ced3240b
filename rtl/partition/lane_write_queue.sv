// ============================================================================
// lane_write_queue.sv : two-entry record write queue of one position
// ============================================================================
module lane_write_queue
  import repack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           push,
  input  logic [SLOT_BITS+PAIR_BITS-1:0] push_address,
  input  logic [RECORD_WORD-1:0]         push_data,
  input  logic                           pop,
  output logic                           head_valid,
  output logic [SLOT_BITS+PAIR_BITS-1:0] head_address,
  output logic [RECORD_WORD-1:0]         head_data
);

  logic                           head_valid_q;
  logic [SLOT_BITS+PAIR_BITS-1:0] head_address_q;
  logic [RECORD_WORD-1:0]         head_data_q;
  logic                           second_valid_q;
  logic [SLOT_BITS+PAIR_BITS-1:0] second_address_q;
  logic [RECORD_WORD-1:0]         second_data_q;
  logic [1:0]                     remaining;
  logic                           head_from_second;
  logic                           head_from_push;
  logic                           second_from_push;
  logic                           head_load;
  logic                           head_clk;
  logic                           second_clk;

  // Entries left after this cycle's write
  assign remaining = {1'b0, head_valid_q} + {1'b0, second_valid_q} - {1'b0, pop};

  assign head_from_second = pop && second_valid_q;
  assign head_from_push   = push && remaining == 2'd0;
  assign second_from_push = push && remaining == 2'd1;
  assign head_load        = head_from_second || head_from_push;

  // Valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q   <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      head_valid_q   <= remaining != 2'd0 || push;
      second_valid_q <= remaining == 2'd2 || second_from_push;
    end
  end

  // Head entry drives the SRAM pins directly
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_second) begin
      head_address_q <= second_address_q;
      head_data_q    <= second_data_q;
    end else begin
      head_address_q <= push_address;
      head_data_q    <= push_data;
    end
  end

  // Second entry
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_from_push),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_address_q <= push_address;
    second_data_q    <= push_data;
  end

  assign head_valid   = head_valid_q;
  assign head_address = head_address_q;
  assign head_data    = head_data_q;

  // Overflow check
  write_queue_overflow : assert property (
    @(posedge clk) disable iff (rst)
    !(push && remaining == 2'd2)
  );

endmodule
