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
  // Return input registers
  // ==========================================================================
  // ovf_ret_valid and ovf_ret_data are captured every cycle with no logic in
  // front, and a copy of ovf_ret_ready marks which captures are real returns.
  logic                     input_valid;
  logic [OVF_DATA_BITS-1:0] input_data;
  logic                     input_ready;
  logic                     input_take;

  always_ff @(posedge clk) begin
    input_valid <= ovf_ret_valid;
    input_data  <= ovf_ret_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= ovf_ret_ready;
    end
  end

  assign input_take    = input_valid && input_ready;
  assign return_accept = input_take;

  // ==========================================================================
  // Return buffer
  // ==========================================================================
  // ovf_ret_ready is a flop, so it is raised only when the return register
  // and two spare entries can take a return in the input register and one
  // more in the cycle it is raised. Three entries keep the full return rate.
  localparam int SPARE_DEPTH = 2;

  logic                     read_issue;
  logic                     read_issued;
  logic [PENDING_BITS-1:0]  reads_pending;
  logic [PENDING_BITS-1:0]  reads_pending_next;
  logic [OVF_DATA_BITS-1:0] spare_data [SPARE_DEPTH];
  logic [1:0]               spare_level;
  logic [1:0]               spare_level_next;
  logic                     spare_read;
  logic                     spare_write;
  logic                     spare_empty;
  logic                     return_free;
  logic                     return_load;
  logic                     spare_push;
  logic                     spare_pop;
  logic                     return_valid_next;
  logic [2:0]               stored_next;
  logic                     return_clk;

  assign read_issue         = ovf_req_valid && ovf_req_ready && !ovf_req_write;
  assign reads_pending_next = reads_pending + read_issued - input_take;

  assign spare_empty = (spare_level == '0);
  assign return_free = !return_valid || return_ready;
  assign return_load = return_free && (!spare_empty || input_take);
  assign spare_pop   = return_load && !spare_empty;
  assign spare_push  = input_take && !(return_free && spare_empty);

  assign return_valid_next = return_load || (return_valid && !return_ready);
  assign spare_level_next  = spare_level + spare_push - spare_pop;
  assign stored_next       = return_valid_next + spare_level_next;

  for (genvar entry = 0; entry < SPARE_DEPTH; entry++) begin : g_spare
    logic                     entry_write;
    logic                     entry_clk;
    logic [OVF_DATA_BITS-1:0] entry_data;

    assign entry_write = spare_push && (spare_write == 1'(entry));

    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= input_data;
    end

    assign spare_data[entry] = entry_data;
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= spare_empty ? input_data : spare_data[spare_read];
  end

  // The read counted here went out one cycle earlier, which only delays
  // the ready by a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued   <= 1'b0;
      reads_pending <= '0;
      return_valid  <= 1'b0;
      spare_level   <= '0;
      spare_read    <= 1'b0;
      spare_write   <= 1'b0;
      ovf_ret_ready <= 1'b0;
    end else begin
      read_issued   <= read_issue;
      reads_pending <= reads_pending_next;
      return_valid  <= return_valid_next;
      spare_level   <= spare_level_next;
      if (spare_pop) begin
        spare_read <= !spare_read;
      end
      if (spare_push) begin
        spare_write <= !spare_write;
      end
      ovf_ret_ready <= (reads_pending_next > PENDING_BITS'(ovf_ret_ready))
                       && (stored_next + ovf_ret_ready < 3'd3);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && write_ready && hold_valid));
      assert (!(spare_push && !spare_pop && spare_level == SPARE_DEPTH[1:0]));
      assert (!(input_take && reads_pending == '0));
    end
  end

endmodule
