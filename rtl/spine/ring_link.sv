// ============================================================================
// ring_link.sv : ring flit forwarding, command capture and replies
// ============================================================================
module ring_link
  import repack_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Handshake to the register block
  output logic                 request,
  output logic                 command_write,
  output logic [5:0]           command_index,
  output logic [13:0]          command_data,
  input  logic                 acknowledge,
  input  logic [RING_BITS-1:0] reply_data
);

  localparam logic [1:0] FLIT_WRITE = 2'b01;
  localparam logic [1:0] FLIT_READ  = 2'b10;
  localparam logic [1:0] FLIT_REPLY = 2'b11;

  logic                 write_open;
  logic                 pending;
  logic                 reply_header_due;
  logic                 reply_data_due;
  logic                 acknowledge_synced;
  logic [RING_BITS-1:0] reply_hold;

  // ==========================================================================
  // Flit history
  // ==========================================================================
  // Commands are decoded two cycles behind the pins, in line with the reset
  // synchronizer, so a flit in the first cycle after ring_rst_n rises is
  // already outside the reset. The history is not reset for the same reason.
  logic                 late_valid;
  logic [RING_BITS-1:0] late_data;
  logic                 last_valid;
  logic [RING_BITS-1:0] last_data;

  always_ff @(posedge ring_clk) begin
    last_valid <= ring_in_valid;
    last_data  <= ring_in_data;
    late_valid <= last_valid;
    late_data  <= last_data;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  // The registered state is the one ahead of the late flit. The states ahead
  // of the two later flits are derived from it, so they are exact in the
  // first cycle after reset.
  logic data_expected;
  logic data_own;
  logic last_expected;
  logic last_own;
  logic in_expected;
  logic in_own_expected;

  // Returns {data expected, data is for this node} after one flit
  function automatic logic [1:0] frame_step(input logic                 expected,
                                            input logic                 own,
                                            input logic                 valid,
                                            input logic [RING_BITS-1:6] head);
    logic header;
    logic write;
    logic reply;

    header = !expected;
    write  = (head[15:14] == FLIT_WRITE);
    reply  = (head[15:14] == FLIT_REPLY);

    if (!valid) begin
      return {expected, own};
    end
    return {header & (write | reply), header & write & (head[13:6] == 8'd0)};
  endfunction

  assign {last_expected, last_own} = frame_step(data_expected, data_own, late_valid, late_data[RING_BITS-1:6]);
  assign {in_expected, in_own_expected} = frame_step(last_expected, last_own, last_valid, last_data[RING_BITS-1:6]);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_expected <= 1'b0;
      data_own      <= 1'b0;
    end else begin
      data_expected <= last_expected;
      data_own      <= last_own;
    end
  end

  // ==========================================================================
  // Flit decode
  // ==========================================================================
  logic       in_header;
  logic [1:0] in_type;
  logic [7:0] in_hops;
  logic       in_command;
  logic       in_own;
  logic       in_own_data;
  logic       forward;

  assign in_header   = ring_in_valid & !in_expected;
  assign in_type     = ring_in_data[15:14];
  assign in_hops     = ring_in_data[13:6];
  assign in_command  = in_header & ((in_type == FLIT_WRITE) | (in_type == FLIT_READ));
  assign in_own      = in_command & (in_hops == 8'd0);
  assign in_own_data = ring_in_valid & in_expected & in_own_expected;
  assign forward     = ring_in_valid & !in_own & !in_own_data;

  logic       late_header;
  logic [1:0] late_type;
  logic       late_command;
  logic       late_own;
  logic       late_own_data;
  logic       idle;

  assign late_header   = late_valid & !data_expected;
  assign late_type     = late_data[15:14];
  assign late_command  = late_header & ((late_type == FLIT_WRITE) | (late_type == FLIT_READ));
  assign late_own      = late_command & (late_data[13:6] == 8'd0);
  assign late_own_data = late_valid & data_expected & data_own;

  assign idle = !pending & !request & !reply_header_due & !reply_data_due;

  // ==========================================================================
  // Command capture
  // ==========================================================================
  // The command fields are held, not reset, and load only while the node is
  // idle and out of reset. A ring reset therefore never changes what the
  // register block may be sampling, and a command that arrives while one is
  // in flight is dropped.
  logic take_header;
  logic take_data;
  logic take_read;

  assign take_header = late_own & idle & !ring_rst;
  assign take_data   = late_own_data & write_open & !ring_rst;
  assign take_read   = take_header & (late_type == FLIT_READ);

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      command_write <= (late_type == FLIT_WRITE);
      command_index <= late_data[5:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_data) begin
      command_data <= late_data[13:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_open <= 1'b0;
    end else if (late_valid) begin
      write_open <= take_header & (late_type == FLIT_WRITE);
    end
  end

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================
  // The acknowledge synchronizer resets to 1, so after a ring reset no request
  // is raised before the register block has been seen to drop its acknowledge.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (!ring_rst),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  logic command_due;
  logic raise;
  logic complete;
  logic header_due;
  logic send_header;
  logic send_data;

  // The request may rise in the same cycle as the command fields load. The
  // clk side samples the fields two synchronizer stages after it sees the
  // request, which is beyond the crossing limit of the constraints.
  assign command_due = pending | take_read | take_data;
  assign raise       = command_due & !acknowledge_synced;
  assign complete    = request & acknowledge_synced;
  assign header_due  = reply_header_due | complete;
  assign send_header = !forward & header_due;
  assign send_data   = !forward & !header_due & reply_data_due;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending          <= 1'b0;
      request          <= 1'b0;
      reply_header_due <= 1'b0;
      reply_data_due   <= 1'b0;
    end else begin
      pending <= command_due & !raise;

      if (raise) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      reply_header_due <= header_due & !send_header;

      if (complete) begin
        reply_data_due <= 1'b1;
      end else if (send_data) begin
        reply_data_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      reply_hold <= reply_data;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic [RING_BITS-1:0] forward_flit;
  logic [RING_BITS-1:0] reply_flit;

  assign forward_flit = in_command ? {in_type, in_hops - 8'd1, ring_in_data[5:0]} : ring_in_data;
  assign reply_flit   = header_due ? {FLIT_REPLY, 8'd0, command_index} : reply_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | send_header | send_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_header | send_data) begin
      ring_out_data <= reply_flit;
    end else begin
      ring_out_data <= forward_flit;
    end
  end

endmodule
