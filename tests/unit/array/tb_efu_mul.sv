// ----------------------------------------------------------------------------
// tb_efu_mul.sv : multiply-add unit against the reference vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_efu_mul;

  localparam NUM_A = 4;
  localparam NUM_B = 3;
  localparam NUM_C = 2;
  localparam LATENCY = 3;
  localparam MAX_VECTORS = 16384;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg  [56*NUM_A-1:0] a_source;
  reg  [2*NUM_A-1:0]  a_select;
  reg  [56*NUM_B-1:0] b_source;
  reg  [2*NUM_B-1:0]  b_select;
  reg  [64*NUM_C-1:0] c_source;
  reg  [2*NUM_C-1:0]  c_select;
  wire [63:0]         y;

  efu_mul #(
    .NUM_A (NUM_A),
    .NUM_B (NUM_B),
    .NUM_C (NUM_C)
  ) dut (
    .clk      (clk),
    .a_source (a_source),
    .a_select (a_select),
    .b_source (b_source),
    .b_select (b_select),
    .c_source (c_source),
    .c_select (c_select),
    .y        (y)
  );

  reg [239:0] vectors [0:MAX_VECTORS-1];
  reg [63:0]  expected [0:MAX_VECTORS-1];

  string  path;
  integer count;
  integer index;
  integer source;
  integer passed;
  integer failed;

  // ---------------------------------------------------------------------------
  // Operand placement
  // ---------------------------------------------------------------------------

  // The operands go to drawn sources, the other sources get noise, and a zero
  // addend is given half the time by selecting no source at all.
  task automatic drive(input [55:0] a, input [55:0] b, input [63:0] c);
    integer pick;
    begin
      for (source = 0; source < NUM_A; source = source + 1)
        a_source[56*source +: 56] = {$urandom, $urandom};
      for (source = 0; source < NUM_B; source = source + 1)
        b_source[56*source +: 56] = {$urandom, $urandom};
      for (source = 0; source < NUM_C; source = source + 1)
        c_source[64*source +: 64] = {$urandom, $urandom};

      pick = $urandom % NUM_A;
      a_source[56*pick +: 56] = a;
      a_select = {2{NUM_A'(1) << pick}};

      pick = $urandom % NUM_B;
      b_source[56*pick +: 56] = b;
      b_select = {2{NUM_B'(1) << pick}};

      pick = $urandom % NUM_C;
      if (c == 64'b0 && $urandom % 2 == 1) begin
        c_select = '0;
      end else begin
        c_source[64*pick +: 64] = c;
        c_select = {2{NUM_C'(1) << pick}};
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/array/mul_vectors.hex";
    // unread rows stay all ones, which no vector can be
    for (index = 0; index < MAX_VECTORS; index = index + 1)
      vectors[index] = '1;
    $readmemh(path, vectors);

    count = 0;
    while (count < MAX_VECTORS && vectors[count] !== '1)
      count = count + 1;
    if (count == 0)
      $fatal(1, "no vectors in %s", path);

    for (index = 0; index < count; index = index + 1)
      expected[index] = vectors[index][63:0];

    passed = 0;
    failed = 0;

    for (index = 0; index < count + LATENCY; index = index + 1) begin
      @(posedge clk);
      #1;

      if (index >= LATENCY) begin
        if (y === expected[index - LATENCY]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          $error("vector %0d: a %h b %h c %h gives %h, expected %h", index - LATENCY,
                 vectors[index - LATENCY][239:184], vectors[index - LATENCY][183:128],
                 vectors[index - LATENCY][127:64], y, expected[index - LATENCY]);
        end
      end

      if (index < count)
        drive(vectors[index][239:184], vectors[index][183:128], vectors[index][127:64]);
    end

    $display("efu_mul: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count)
      $fatal(1, "efu_mul test failed");
    $finish;
  end

endmodule
