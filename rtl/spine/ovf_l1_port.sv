// ============================================================================
// ovf_l1_port.sv : L1 request and return registers
// ============================================================================
module ovf_l1_port
  import repack_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Page beat writes
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [OVF_ADDR_BITS-1:0] write_address,
  input  logic [OVF_DATA_BITS-1:0] write_data,

  // Page reads
  input  logic                     read_valid,
  output logic                     read_ready,
  input  logic [OVF_ADDR_BITS-1:0] read_address,

  // Read returns
  output logic                     return_accept,
  output logic                     return_valid,
  input  logic                     return_ready,
  output logic [OVF_DATA_BITS-1:0] return_data,

  // L1 channel
  output logic                     ovf_req_valid,
  input  logic                     ovf_req_ready,
  output logic                     ovf_req_write,
  output logic [OVF_ADDR_BITS-1:0] ovf_req_addr,
  output logic [OVF_DATA_BITS-1:0] ovf_req_data,
  input  logic                     ovf_ret_valid,
  output logic                     ovf_ret_ready,
  input  logic [OVF_DATA_BITS-1:0] ovf_ret_data
);

  // Reads in flight never exceed the beats of one page
  localparam int PENDING_BITS = 6;

  // ==========================================================================
  // Write hold register
  // ==========================================================================
  // write_ready comes from a flop, so a beat accepted while the request
  // register is busy waits here. Writes go ahead of reads.
  logic                     write_accept;
  logic                     hold_valid;
  logic [OVF_ADDR_BITS-1:0] hold_address;
  logic [OVF_DATA_BITS-1:0] hold_data;
  logic                     request_load;
  logic                     load_hold;
  logic                     load_write;
  logic                     load_read;
  logic                     hold_capture;
  logic                     hold_clk;

  assign write_accept = write_valid && write_ready;
  assign request_load = !ovf_req_valid || ovf_req_ready;
  assign load_hold    = request_load && hold_valid;
  assign load_write   = request_load && !hold_valid && write_accept;
  assign load_read    = request_load && !hold_valid && !write_accept && read_valid;
  assign read_ready   = request_load && !hold_valid && !write_accept;
  assign hold_capture = write_accept && !load_write;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= write_address;
    hold_data    <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid  <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      hold_valid  <= hold_capture || (hold_valid && !load_hold);
      write_ready <= !(hold_capture || (hold_valid && !load_hold));
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================
  logic request_write_load;
  logic request_clk;

  assign request_write_load = load_hold || load_write;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_write_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    ovf_req_data <= load_hold ? hold_data : write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ovf_req_valid <= 1'b0;
    end else if (request_load) begin
      ovf_req_valid <= load_hold || load_write || load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_hold) begin
      ovf_req_write <= 1'b1;
      ovf_req_addr  <= hold_address;
    end else if (load_write) begin
      ovf_req_write <= 1'b1;
      ovf_req_addr  <= write_address;
    end else if (load_read) begin
      ovf_req_write <= 1'b0;
      ovf_req_addr  <= read_address;
    end
  end

  // ==========================================================================
  // Return registers
  // ==========================================================================
  // ovf_ret_ready is a flop and promises room for one return, so a second
  // register catches the return that lands while return_ready is low.
  logic                     read_issue;
  logic [PENDING_BITS-1:0]  reads_pending;
  logic [PENDING_BITS-1:0]  reads_pending_next;
  logic                     spare_valid;
  logic [OVF_DATA_BITS-1:0] spare_data;
  logic                     return_free;
  logic                     return_load;
  logic                     spare_capture;
  logic                     spare_valid_next;
  logic                     return_valid_next;
  logic                     return_clk;
  logic                     spare_clk;

  assign read_issue         = ovf_req_valid && ovf_req_ready && !ovf_req_write;
  assign return_accept      = ovf_ret_valid && ovf_ret_ready;
  assign reads_pending_next = reads_pending + read_issue - return_accept;

  assign return_free   = !return_valid || return_ready;
  assign return_load   = return_free && (spare_valid || return_accept);
  assign spare_capture = return_accept && !(return_free && !spare_valid);

  assign return_valid_next = return_load || (return_valid && !return_ready);
  assign spare_valid_next  = spare_capture || (spare_valid && !return_load);

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_capture),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= spare_valid ? spare_data : ovf_ret_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= ovf_ret_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_pending <= '0;
      return_valid  <= 1'b0;
      spare_valid   <= 1'b0;
      ovf_ret_ready <= 1'b0;
    end else begin
      reads_pending <= reads_pending_next;
      return_valid  <= return_valid_next;
      spare_valid   <= spare_valid_next;
      ovf_ret_ready <= (reads_pending_next != '0) && !(return_valid_next && spare_valid_next);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && write_ready && hold_valid));
      assert (!(spare_capture && spare_valid && !return_load));
    end
  end

endmodule
