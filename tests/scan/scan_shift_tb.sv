// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // Written by the chain trace: length, inversion and clock of each chain.
  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int  REPORTED    = 4;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) reg_clk = ~reg_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  efu dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .op_valid  (1'b0),
    .op_ready  (),
    .op_data   (64'd0),
    .op_func   (3'd0),
    .op_tag    (8'd0),
    .res_valid (),
    .res_oor   (),
    .res_data  (),
    .res_flags (),
    .res_tag   (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Zeros until every chain is flushed, then 0011 repeated. The first one
  // after the flush is the marker whose arrival gives the measured length.
  function automatic bit stimulus(int cycle);
    if (cycle < FLUSH)
      return 1'b0;
    return ((cycle - FLUSH) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Chains
  // ==========================================================================

  bit [CHAINS-1:0] done;
  int              errors [CHAINS];
  int              measured [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire shift_clock = ON_REG_CLK[c] ? reg_clk : clk;
    int  edges = 0;
    bit  flushed_value;

    always @(posedge shift_clock)
      edges <= edges + 1;

    // Observe the output, then drive the next bit, mid-cycle.
    initial begin
      errors[c] = 0;
      measured[c] = -1;
      while (edges < CYCLES) begin
        @(negedge shift_clock);
        if (edges == FLUSH)
          flushed_value = scan_out[c];
        if (edges >= FLUSH && measured[c] < 0 && scan_out[c] !== flushed_value)
          measured[c] = edges - (FLUSH + 2);
        if (edges >= FLUSH && LENGTH[c] > 0) begin
          if (scan_out[c] !== (stimulus(edges - LENGTH[c]) ^ INVERT[c])) begin
            errors[c]++;
            if (errors[c] <= REPORTED)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", c, edges, scan_out[c],
                       stimulus(edges - LENGTH[c]) ^ INVERT[c]);
          end
        end
        scan_in[c] = stimulus(edges);
      end
      done[c] = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failed;
    wait (&done);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      ok = LENGTH[c] > 0 && errors[c] == 0 && measured[c] == LENGTH[c];
      $display("chain %0d: %s length %0d inverted %0d measured %0d mismatches %0d %s", c,
               ON_REG_CLK[c] ? "reg_clk" : "clk", LENGTH[c], INVERT[c], measured[c], errors[c],
               ok ? "PASS" : "FAIL");
      if (!ok)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin
    #(HALF_PERIOD * 4 * (CYCLES + 100));
    $display("SCAN FAIL: timeout");
    $finish;
  end

endmodule
