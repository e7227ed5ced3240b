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

  logic                 data_expected;
  logic                 data_own;
  logic                 write_open;
  logic                 pending;
  logic                 reply_header_due;
  logic                 reply_data_due;
  logic                 acknowledge_synced;
  logic [RING_BITS-1:0] reply_hold;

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
  logic       idle;

  assign in_header   = ring_in_valid & !data_expected;
  assign in_type     = ring_in_data[15:14];
  assign in_hops     = ring_in_data[13:6];
  assign in_command  = in_header & ((in_type == FLIT_WRITE) | (in_type == FLIT_READ));
  assign in_own      = in_command & (in_hops == 8'd0);
  assign in_own_data = ring_in_valid & data_expected & data_own;
  assign forward     = ring_in_valid & !in_own & !in_own_data;

  assign idle = !pending & !request & !reply_header_due & !reply_data_due;

  // Frame state
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_expected <= 1'b0;
      data_own      <= 1'b0;
    end else if (ring_in_valid) begin
      data_expected <= in_header & ((in_type == FLIT_WRITE) | (in_type == FLIT_REPLY));
      data_own      <= in_own & (in_type == FLIT_WRITE);
    end
  end

  // ==========================================================================
  // Command capture
  // ==========================================================================
  // The command fields are held, not reset, and load only while the node is
  // idle. A ring reset therefore never changes what the register block may be
  // sampling, and a command that arrives while one is in flight is dropped.
  logic take_header;
  logic take_data;
  logic take_read;

  assign take_header = in_own & idle;
  assign take_data   = in_own_data & write_open;
  assign take_read   = take_header & (in_type == FLIT_READ);

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      command_write <= (in_type == FLIT_WRITE);
      command_index <= ring_in_data[5:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_data) begin
      command_data <= ring_in_data[13:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_open <= 1'b0;
    end else if (ring_in_valid) begin
      write_open <= take_header & (in_type == FLIT_WRITE);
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

  logic raise;
  logic complete;
  logic send_header;
  logic send_data;

  assign raise       = pending & !acknowledge_synced;
  assign complete    = request & acknowledge_synced;
  assign send_header = !forward & reply_header_due;
  assign send_data   = !forward & !reply_header_due & reply_data_due;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending          <= 1'b0;
      request          <= 1'b0;
      reply_header_due <= 1'b0;
      reply_data_due   <= 1'b0;
    end else begin
      if (take_read | take_data) begin
        pending <= 1'b1;
      end else if (raise) begin
        pending <= 1'b0;
      end

      if (raise) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        reply_header_due <= 1'b1;
      end else if (send_header) begin
        reply_header_due <= 1'b0;
      end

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
  assign reply_flit   = reply_header_due ? {FLIT_REPLY, 8'd0, command_index} : reply_hold;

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
