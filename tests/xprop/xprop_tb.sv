// ----------------------------------------------------------------------------
// xprop_tb.sv : four-state reset check from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_HALF       = 0.5555;
  localparam real REG_CLK_HALF   = 2.5;
  localparam real REG_CLK_PHASE  = 1.237;
  localparam real SAMPLE_DELAY   = 0.1;
  localparam int  RESET_CYCLES   = 4;
  localparam int  RUN_CYCLES     = 50;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  wire        op_ready;
  wire        res_valid;
  wire        res_oor;
  wire [63:0] res_data;
  wire [4:0]  res_flags;
  wire [7:0]  res_tag;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0]  scan_out;

  // Functional mode with both ports idle. Registers start unknown.
  efu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (1'b0),
    .op_ready  (op_ready),
    .op_data   (64'd0),
    .op_func   (3'd0),
    .op_tag    (8'd0),
    .res_valid (res_valid),
    .res_oor   (res_oor),
    .res_data  (res_data),
    .res_flags (res_flags),
    .res_tag   (res_tag),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Check windows
  // ==========================================================================

  // The control outputs are checked from the first clk edge with rst_n low.
  // res_valid is low only from the second edge (interface description,
  // effect of rst_n alone), so its window opens one edge later.
  int clk_edges = 0;

  always @(posedge clk)
    if (!rst_n)
      clk_edges <= clk_edges + 1;

  int   errors = 0;
  bit   released = 1'b0;
  realtime last_unknown [string];

  task automatic control(string name, logic [8:0] value, bit active);
    if (active && $isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $error("%s is %0b at %0t", name, value, $realtime);
    end
  endtask

  task automatic watch(string name, logic [63:0] value);
    if ($isunknown(value))
      last_unknown[name] = $realtime;
  endtask

  task automatic sample();
    control("op_ready", op_ready, clk_edges >= 1);
    control("reg_ack", reg_ack, clk_edges >= 1);
    control("scan_out", scan_out, clk_edges >= 1);
    control("res_valid", res_valid, clk_edges >= 2);
    if (clk_edges >= 1 && scan_out !== '0) begin
      errors++;
      $error("scan_out is %b in the functional mode at %0t", scan_out, $realtime);
    end
    if (released) begin
      watch("res_oor", res_oor);
      watch("res_data", res_data);
      watch("res_flags", res_flags);
      watch("res_tag", res_tag);
      watch("reg_rdata", reg_rdata);
    end
  endtask

  int ready_cycles = 0;

  always @(posedge clk)
    if (released && op_ready === 1'b1)
      ready_cycles <= ready_cycles + 1;

  // Sampled shortly after every edge of either clock.
  always @(clk or reg_clk) begin
    #(SAMPLE_DELAY);
    sample();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The resets start unknown and fall before the first clock edge, so the
  // asynchronous clears see an edge.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(SAMPLE_DELAY / 2);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    released = 1'b1;
    $display("reset released at %0t after %0d clk edges", $realtime, clk_edges);

    repeat (RUN_CYCLES) @(posedge reg_clk);
    #(SAMPLE_DELAY * 2);

    foreach (last_unknown[name])
      $display("note: %s unknown after release, last at %0t", name, last_unknown[name]);
    if (last_unknown.size() == 0)
      $display("no output unknown after release");
    $display("op_ready high in %0d clk cycles after release", ready_cycles);
    if (errors == 0 && clk_edges >= 2)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
