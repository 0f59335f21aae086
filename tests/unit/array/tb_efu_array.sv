// ----------------------------------------------------------------------------
// tb_efu_array.sv : array, schedule and admission against the reference
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_efu_array #(
  parameter NUM_MULTIPLIERS = 3
);

  localparam PERIOD       = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam P_EDGE       = (NUM_MULTIPLIERS == 3) ? 18 : 21;
  localparam LIVE_CYCLES  = P_EDGE + 1;
  localparam MAX_ELEMENTS = 4096;
  localparam MAX_VECTORS  = 4096;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg         rst_n;
  reg         op_valid;
  reg         red_valid;
  reg  [55:0] red_t;
  reg  [63:0] tab_c0;
  reg  [55:0] tab_c1;
  reg  [63:0] tab_c2;
  reg  [55:0] tab_c3;
  reg  [63:0] tab_c4;
  reg  [55:0] tab_c5;
  reg  [23:0] tab_c6;
  wire        op_ready_q;
  wire        admit;
  wire [1:0]  phase;
  wire        arr_p_valid;
  wire [63:0] arr_p;

  efu_array #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .op_valid    (op_valid),
    .op_ready_q  (op_ready_q),
    .admit       (admit),
    .phase       (phase),
    .red_valid   (red_valid),
    .red_t       (red_t),
    .tab_c0      (tab_c0),
    .tab_c1      (tab_c1),
    .tab_c2      (tab_c2),
    .tab_c3      (tab_c3),
    .tab_c4      (tab_c4),
    .tab_c5      (tab_c5),
    .tab_c6      (tab_c6),
    .arr_p_valid (arr_p_valid),
    .arr_p       (arr_p)
  );

  reg [503:0] vectors [0:MAX_VECTORS-1];
  integer     vector_count;

  // ---------------------------------------------------------------------------
  // Elements in flight
  // ---------------------------------------------------------------------------

  integer admit_edge [0:MAX_ELEMENTS-1];
  integer admitted;
  integer first_live;
  integer cycle;
  integer passed;
  integer failed;
  integer dropped;
  integer reset_edge;
  reg     reset_seen;
  reg [1:0] last_phase;

  function automatic [503:0] vector_of(input integer element);
    vector_of = vectors[element % vector_count];
  endfunction

  task automatic fail(input string message);
    failed = failed + 1;
    $error("edge %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Stand-in for reduction and tables
  // ---------------------------------------------------------------------------

  // t is held from edge 5 to edge 5 + P and the coefficients from edge 7 to
  // edge 7 + P. Outside those windows the inputs carry noise, which turns
  // any read outside them into a wrong p. The valid is held with t for even
  // elements and is high only in the cycle after edge 5 for odd ones.
  task automatic drive_inputs;
    integer element;
    integer offset;
    reg     red_held;
    reg     tab_held;
    reg [503:0] vector;
    begin
      red_held = 1'b0;
      tab_held = 1'b0;

      for (element = first_live; element < admitted; element = element + 1) begin
        offset = cycle - admit_edge[element];
        vector = vector_of(element);

        if (offset >= 5 && offset <= 4 + PERIOD) begin
          red_held  = 1'b1;
          red_valid <= (offset == 5) || (element % 2 == 0);
          red_t     <= vector[503:448];
        end

        if (offset >= 7 && offset <= 6 + PERIOD) begin
          tab_held = 1'b1;
          tab_c0   <= vector[447:384];
          tab_c1   <= vector[383:328];
          tab_c2   <= vector[327:264];
          tab_c3   <= vector[263:208];
          tab_c4   <= vector[207:144];
          tab_c5   <= vector[143:88];
          tab_c6   <= vector[87:64];
        end
      end

      if (!red_held) begin
        red_valid <= 1'b0;
        red_t     <= {$urandom, $urandom};
      end

      if (!tab_held) begin
        tab_c0 <= {$urandom, $urandom};
        tab_c1 <= {$urandom, $urandom};
        tab_c2 <= {$urandom, $urandom};
        tab_c3 <= {$urandom, $urandom};
        tab_c4 <= {$urandom, $urandom};
        tab_c5 <= {$urandom, $urandom};
        tab_c6 <= $urandom;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks at every edge
  // ---------------------------------------------------------------------------

  // Values read here are those of the cycle that ends at this edge.
  task automatic check_outputs;
    integer element;
    reg     expect_valid;
    reg [503:0] vector;
    reg [63:0] expect_p;
    begin
      if (reset_seen && ($isunknown(op_ready_q) || $isunknown(phase) || $isunknown(admit) || $isunknown(arr_p_valid)))
        fail("control output unknown after reset");

      expect_valid = 1'b0;
      expect_p     = 64'b0;
      for (element = first_live; element < admitted; element = element + 1) begin
        if (cycle - admit_edge[element] == LIVE_CYCLES) begin
          vector       = vector_of(element);
          expect_valid = 1'b1;
          expect_p     = vector[63:0];
        end
      end

      // registers hold no defined value before the first reset edge
      if (reset_seen) begin
        if (arr_p_valid !== expect_valid)
          fail($sformatf("arr_p_valid %b, expected %b", arr_p_valid, expect_valid));
        else if (expect_valid && arr_p === expect_p)
          passed = passed + 1;
        else if (expect_valid)
          fail($sformatf("p %h, expected %h", arr_p, expect_p));
      end

      if (reset_seen && cycle - reset_edge >= 2 && phase !== ((last_phase == PERIOD - 1) ? 2'd0 : last_phase + 2'd1))
        fail($sformatf("phase %0d follows phase %0d", phase, last_phase));
      last_phase = phase;

      if (reset_seen && cycle - reset_edge <= 2) begin
        if (op_ready_q !== 1'b0)
          fail("op_ready_q high in reset or in the first cycle after it");
      end else if (reset_seen) begin
        if (op_ready_q !== (phase == 2'd0))
          fail($sformatf("op_ready_q %b in phase %0d", op_ready_q, phase));
      end

      if (admit !== (op_valid & op_ready_q))
        fail("admit differs from op_valid and op_ready_q");
    end
  endtask

  always @(posedge clk) begin
    check_outputs;

    while (first_live < admitted && cycle - admit_edge[first_live] >= LIVE_CYCLES)
      first_live = first_live + 1;

    if (!rst_n) begin
      reset_seen = 1'b1;
      reset_edge = cycle;
      dropped    = dropped + admitted - first_live;
      first_live = admitted;
    end else if (op_valid && op_ready_q) begin
      admit_edge[admitted] = cycle;
      admitted = admitted + 1;
    end

    drive_inputs;
    cycle = cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  task automatic run(input integer cycles, input integer valid_percent);
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1) begin
        op_valid <= ($urandom % 100) < valid_percent;
        @(posedge clk);
      end
    end
  endtask

  task automatic pulse_reset(input integer cycles);
    integer count;
    begin
      rst_n <= 1'b0;
      for (count = 0; count < cycles; count = count + 1)
        @(posedge clk);
      rst_n    <= 1'b1;
      op_valid <= 1'b1;
    end
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/array/array_vectors.hex";
    // unread rows stay all ones, which no vector can be
    for (vector_count = 0; vector_count < MAX_VECTORS; vector_count = vector_count + 1)
      vectors[vector_count] = '1;
    $readmemh(path, vectors);

    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1)
      vector_count = vector_count + 1;
    if (vector_count == 0)
      $fatal(1, "no vectors in %s", path);

    cycle      = 0;
    admitted   = 0;
    first_live = 0;
    passed     = 0;
    failed     = 0;
    dropped    = 0;
    reset_seen = 1'b0;
    reset_edge = 0;
    rst_n      = 1'b0;
    op_valid   = 1'b1;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // back to back, one element every period
    run(600, 100);

    // reset in mid-traffic, then an operand offered in the first cycle after
    pulse_reset(1);
    run(200, 100);
    pulse_reset(3);

    // spaced elements
    run(1500, 30);
    pulse_reset(2);
    run(400, 60);
    run(300, 100);

    // drain
    run(40, 0);

    $display("efu_array: %0d elements admitted, %0d dropped by reset", admitted, dropped);
    $display("efu_array: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != admitted - dropped || passed == 0)
      $fatal(1, "efu_array test failed");
    $finish;
  end

endmodule
