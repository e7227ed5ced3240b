// ============================================================================
// scan_shift_tb.sv : random shift pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb #(
  parameter int CHAINS = 16,
  parameter int DEPTH  = 241,
  parameter int CYCLES = 305
);

  localparam real HALF_PERIOD_NS = 5.0;

  logic              shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Route word per scan_out ([31] traced, [30] inverted, [23:16] scan_in, [15:0] flops)
  logic [31:0]    route [CHAINS];
  logic [DEPTH:0] sent [CHAINS];
  logic [31:0]    lfsr [CHAINS];
  int             compared [CHAINS];
  int             errors [CHAINS];
  int             first_error [CHAINS];

  // Next pattern bit
  // ==========================================================================
  task automatic shift_in_next();
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
      sent[c] = {sent[c][DEPTH-1:0], lfsr[c][0]};
      scan_in[c] = lfsr[c][0];
    end
  endtask

  // Compare after the edge
  // ==========================================================================
  // Called at the falling edge, so scan_in also changes half a period away
  // from the capture edge.
  task automatic compare(input int cycle);
    for (int o = 0; o < CHAINS; o++) begin
      if (route[o][31] && cycle >= int'(route[o][15:0])) begin
        logic expected;
        expected = sent[route[o][23:16]][route[o][15:0] - 1] ^ route[o][30];
        compared[o]++;
        if (scan_out[o] !== expected) begin
          if (errors[o] == 0) begin
            first_error[o] = cycle;
          end
          errors[o]++;
        end
      end
    end
  endtask

  // Shift sequence
  // ==========================================================================
  initial begin
    string route_file;
    int    total;

    if (!$value$plusargs("routes=%s", route_file)) begin
      $display("MISMATCH no +routes file given");
      $finish;
    end
    $readmemh(route_file, route);

    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
      sent[c] = '0;
      compared[c] = 0;
      errors[c] = 0;
    end

    shift_clk = 1'b0;
    shift_in_next();

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      #(HALF_PERIOD_NS) shift_clk = 1'b1;
      #(HALF_PERIOD_NS) shift_clk = 1'b0;
      compare(cycle);
      shift_in_next();
    end

    total = 0;
    for (int o = 0; o < CHAINS; o++) begin
      total += compared[o];
      if (errors[o] != 0) begin
        $display("MISMATCH scan_out[%0d]: %0d of %0d shifted bits differ, first at shift cycle %0d",
                 o, errors[o], compared[o], first_error[o]);
      end else if (route[o][31] && compared[o] == 0) begin
        $display("MISMATCH scan_out[%0d]: no bit compared", o);
      end
    end
    $display("SHIFTED %0d cycles, %0d bits compared", CYCLES, total);
    $finish;
  end

endmodule
