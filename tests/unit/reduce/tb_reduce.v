// ----------------------------------------------------------------------------
// tb_reduce.v : efu_reduce unit testbench against the reference model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`include "efu_side.vh"

module tb_reduce;

  localparam EXPECT_W    = 56 + 8 + 8 + `EFU_SIDE_W;
  localparam MAX_VECTORS = 131072;

  // --------------------------------------------------------------------------
  // Clock, stimulus and device
  // --------------------------------------------------------------------------

  reg clk;
  reg rst_n;
  reg admit;
  reg [63:0] op_data;
  reg [2:0]  op_func;
  reg [7:0]  op_tag;
  reg [10:0] oor_threshold;

  wire                   red_valid;
  wire [55:0]            red_t;
  wire [7:0]             red_coef_index;
  wire [7:0]             red_const_index;
  wire [`EFU_SIDE_W-1:0] red_side;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  efu_reduce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .admit           (admit),
    .op_data         (op_data),
    .op_func         (op_func),
    .op_tag          (op_tag),
    .oor_threshold   (oor_threshold),
    .red_valid       (red_valid),
    .red_t           (red_t),
    .red_coef_index  (red_coef_index),
    .red_const_index (red_const_index),
    .red_side        (red_side)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  reg [79:0]         stimulus [0:MAX_VECTORS-1];
  reg [EXPECT_W-1:0] expected [0:MAX_VECTORS-1];
  reg [31:0]         vector_count_word [0:0];
  integer            vector_count;

  initial begin
    vector_count_word[0] = 32'bx;
    $readmemh("count.hex", vector_count_word);
    vector_count = vector_count_word[0];
    if (^vector_count_word[0] === 1'bx || vector_count < 1 || vector_count > MAX_VECTORS) begin
      $fatal(1, "no usable vector count in count.hex");
    end
    $readmemh("stimulus.hex", stimulus, 0, vector_count - 1);
    $readmemh("expected.hex", expected, 0, vector_count - 1);
  end

  // --------------------------------------------------------------------------
  // Cycle count and admission log
  // --------------------------------------------------------------------------

  integer cycle;
  integer admitted;
  integer admit_cycle [0:MAX_VECTORS-1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && admit) begin
      admit_cycle[admitted] <= cycle + 1;
      admitted <= admitted + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  integer                checked;
  integer                errors;
  integer                hold_cycles;
  reg [EXPECT_W-1:0]     observed;
  reg [EXPECT_W-1:0]     held;

  always @(negedge clk) begin
    observed = {red_side, red_const_index, red_coef_index, red_t};

    if (red_valid !== 1'b0 && red_valid !== 1'b1) begin
      $error("red_valid unknown at cycle %0d", cycle);
      errors = errors + 1;
    end

    if (red_valid === 1'b1) begin
      if (checked >= admitted) begin
        $error("result %0d without an operand", checked);
        errors = errors + 1;
      end else begin
        if (cycle - admit_cycle[checked] != 5) begin
          $error("vector %0d: result %0d edges after capture", checked, cycle - admit_cycle[checked]);
          errors = errors + 1;
        end
        if (observed !== expected[checked]) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("vector %0d op %h func %0d", checked, stimulus[checked][63:0], stimulus[checked][74:72]);
            $display("  t      got %h want %h", red_t, expected[checked][55:0]);
            $display("  coef   got %h want %h", red_coef_index, expected[checked][63:56]);
            $display("  const  got %h want %h", red_const_index, expected[checked][71:64]);
            $display("  side   got %h", red_side);
            $display("         want %h", expected[checked][EXPECT_W-1:72]);
            $error("vector %0d differs from the model", checked);
          end
        end
      end
      held = observed;
      hold_cycles = 3;
      checked = checked + 1;
    end else if (hold_cycles > 0) begin
      if (observed !== held) begin
        $error("outputs changed %0d cycles after red_valid", 4 - hold_cycles);
        errors = errors + 1;
      end
      hold_cycles = hold_cycles - 1;
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge, so that no simulator can order a
  // gated-clock register after them.

  integer seed;
  integer first_seed;
  integer threshold;
  integer index;
  integer gap;

  task idle_cycle;
    begin
      admit   <= 1'b0;
      op_data <= {$random(seed), $random(seed)};
      op_func <= $random(seed);
      op_tag  <= $random(seed);
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("threshold=%d", threshold)) threshold = 1043;
    first_seed    = seed;
    oor_threshold = threshold;
    cycle       = 0;
    admitted    = 0;
    checked     = 0;
    errors      = 0;
    hold_cycles = 0;
    rst_n       = 1'b0;
    admit       = 1'b0;
    op_data     = 64'bx;
    op_func     = 3'bx;
    op_tag      = 8'bx;

    // reset with an operand offered
    repeat (3) @(negedge clk);
    admit <= 1'b1;
    @(negedge clk);
    admit <= 1'b0;
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) idle_cycle;

    // vectors, four cycles apart or more
    for (index = 0; index < vector_count; index = index + 1) begin
      admit   <= 1'b1;
      op_data <= stimulus[index][63:0];
      op_func <= stimulus[index][74:72];
      op_tag  <= stimulus[index][71:64];
      @(negedge clk);
      gap = (($random(seed) & 7) == 0) ? 3 + ($random(seed) & 7) : 3;
      repeat (gap) idle_cycle;
    end

    // reset two edges after a capture drops the element
    admit   <= 1'b1;
    op_data <= stimulus[0][63:0];
    op_func <= stimulus[0][74:72];
    op_tag  <= stimulus[0][71:64];
    @(negedge clk);
    admit <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (10) idle_cycle;

    if (checked != vector_count) begin
      $error("%0d results for %0d vectors", checked, vector_count);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS reduce %0d vectors threshold %0d seed %0d", vector_count, threshold, first_seed);
    end else begin
      $error("FAIL reduce %0d errors in %0d vectors", errors, vector_count);
    end
    $finish;
  end

endmodule
