// ----------------------------------------------------------------------------
// tb_recon.v : unit testbench for efu_recon
// ----------------------------------------------------------------------------

`include "efu_side.vh"

// Vector word, least significant field first:
//   [7:0] tag, [11:8] out-of-range, [19:12] flags, [83:20] result,
//   [147:84] constant low, [211:148] constant high, [275:212] p,
//   then the side-band.
module tb_recon #(
  parameter NUM_MULTIPLIERS = 3
);

  localparam SIDE_W      = `EFU_SIDE_W;
  localparam VECTOR_W    = ((276 + SIDE_W + 3) / 4) * 4;
  localparam MAX_VECTORS = 65536;
  localparam RING        = 32;

  // side-band load edge to p load edge, and to result edge
  localparam PERIOD       = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam P_DELAY      = (NUM_MULTIPLIERS == 3) ? 13 : 16;
  localparam RESULT_DELAY = P_DELAY + 5;

  // Admission pattern of the pattern pass, one bit per period: a binary de
  // Bruijn sequence of order 5, its first four bits again and one empty
  // period. Each round holds every pattern of five periods, and the 37
  // periods of a round move the entry alignment by one, so four rounds give
  // every pattern at each of the four side-band entries. Only an element
  // four periods later can overwrite an element's entry, so these windows
  // cover every case.
  localparam [36:0] PATTERN        = {32'h04653ADF, 5'b00000};
  localparam        PATTERN_ROUNDS = 4;

  // --------------------------------------------------------------------------
  // Clock and device under test
  // --------------------------------------------------------------------------

  reg clk;
  reg rst_n;
  reg scan_en;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  reg               red_valid;
  reg  [SIDE_W-1:0] red_side;
  reg               arr_p_valid;
  reg  [63:0]       arr_p;
  reg  [63:0]       tab_const_hi;
  reg  [63:0]       tab_const_lo;
  wire              res_valid;
  wire              res_oor;
  wire [63:0]       res_data;
  wire [4:0]        res_flags;
  wire [7:0]        res_tag;

  efu_recon #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .red_valid    (red_valid),
    .red_side     (red_side),
    .arr_p_valid  (arr_p_valid),
    .arr_p        (arr_p),
    .tab_const_hi (tab_const_hi),
    .tab_const_lo (tab_const_lo),
    .res_valid    (res_valid),
    .res_oor      (res_oor),
    .res_data     (res_data),
    .res_flags    (res_flags),
    .res_tag      (res_tag)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  reg [VECTOR_W-1:0] vectors [0:MAX_VECTORS-1];
  reg [31:0]         count_word [0:0];
  integer            vector_count;
  integer            corrupt_index;
  integer            seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt_index)) begin
      corrupt_index = -1;
    end
    count_word[0] = 32'd0;
    $readmemh("vector_count.hex", count_word);
    $readmemh("vectors.hex", vectors);
    vector_count = count_word[0];
    if (vector_count == 0) begin
      $display("tb_recon: no vectors read");
      $fatal(1);
    end
    if (corrupt_index >= 0) begin
      // deliberately wrong expected result, to see the check fail
      vectors[corrupt_index][20] = ~vectors[corrupt_index][20];
    end
  end

  function [SIDE_W-1:0] vector_side;
    input integer index;
    begin
      vector_side = vectors[index][276 +: SIDE_W];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Pass 0 admits back to back with red_valid held for the period, pass 1
  // follows the admission pattern with red_valid pulsed, pass 2 spaces
  // elements by random multiples of the period with red_valid held or
  // pulsed, and pass 3 adds core resets in mid-traffic and restarts at a
  // random phase. Passes 0, 2 and 3 run through every vector.
  integer pass;
  integer pattern_slot;
  integer next_vector;
  integer gap;
  integer hold;
  integer edge_count;
  integer reset_left;
  integer quiet_left;
  integer done;
  integer issued;
  integer discarded;

  integer p_index      [0:RING-1];
  integer result_index [0:RING-1];

  integer slot;

  task clear_rings;
    begin
      for (slot = 0; slot < RING; slot = slot + 1) begin
        p_index[slot]      = -1;
        result_index[slot] = -1;
      end
    end
  endtask

  function integer random_below;
    input integer limit;
    reg [31:0] draw;
    begin
      draw         = $random(seed);
      random_below = draw % limit;
    end
  endfunction

  function [SIDE_W-1:0] random_side;
    input integer dummy;
    integer            word;
    reg [SIDE_W+31:0]  wide;
    begin
      wide = {(SIDE_W+32){1'b0}};
      for (word = 0; word < SIDE_W; word = word + 32) begin
        wide = {wide[SIDE_W-1:0], $random(seed)};
      end
      random_side = wide[SIDE_W-1:0];
    end
  endfunction

  function integer random_gap;
    input integer dummy;
    integer choice;
    begin
      choice = random_below(8);
      case (choice)
        0:       random_gap = PERIOD;
        1:       random_gap = 2 * PERIOD;
        2:       random_gap = 3 * PERIOD;
        3:       random_gap = 4 * PERIOD;
        4:       random_gap = 5 * PERIOD;
        5:       random_gap = PERIOD;
        6:       random_gap = 8 * PERIOD;
        default: random_gap = PERIOD * (1 + random_below(12));
      endcase
    end
  endfunction

  function integer count_in_flight;
    input integer dummy;
    integer index;
    begin
      count_in_flight = 0;
      for (index = 0; index < RING; index = index + 1) begin
        if (result_index[index] >= 0) begin
          count_in_flight = count_in_flight + 1;
        end
      end
    end
  endfunction

  initial begin
    scan_en      = 1'b0;
    rst_n        = 1'b0;
    red_valid    = 1'b0;
    red_side     = {SIDE_W{1'b0}};
    arr_p_valid  = 1'b0;
    arr_p        = 64'd0;
    tab_const_hi = 64'd0;
    tab_const_lo = 64'd0;
    pass         = 0;
    pattern_slot = 0;
    next_vector  = 0;
    gap          = 7;
    hold         = 0;
    edge_count   = 0;
    reset_left   = 3;
    quiet_left   = 0;
    done         = 0;
    issued       = 0;
    discarded    = 0;
    clear_rings;
  end

  // Models the registers of reduction and the array, loaded at each edge.
  // Values outside their hold window are random, so a late or early sample
  // of them is caught.
  always @(posedge clk) begin
    edge_count = edge_count + 1;

    // core reset
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      rst_n     <= (reset_left == 0) ? 1'b1 : 1'b0;
    end else if (pass == 3 && done == 0 && random_below(700) == 0) begin
      reset_left = 1 + random_below(4);
      rst_n     <= 1'b0;
    end

    if (rst_n == 1'b0) begin
      discarded = discarded + count_in_flight(0);
      clear_rings;
      hold       = 0;
      red_valid <= 1'b0;
      gap        = random_below(2) ? 1 : 1 + random_below(19);
    end

    // side-band, edge 5
    if (hold > 0) begin
      hold = hold - 1;
      if (hold == 0) begin
        red_valid <= 1'b0;
        red_side  <= random_side(0);
      end else if (pass == 1 || (pass == 2 && random_below(2) == 0)) begin
        red_valid <= 1'b0;
      end
    end

    if (gap > 0) begin
      gap = gap - 1;
    end

    if (gap == 0 && done == 0 && reset_left == 0 && rst_n == 1'b1 && pass == 1 &&
        PATTERN[36 - pattern_slot % 37] == 1'b0) begin
      gap          = PERIOD;
      pattern_slot = pattern_slot + 1;
    end else if (gap == 0 && done == 0 && reset_left == 0 && rst_n == 1'b1) begin
      red_valid <= 1'b1;
      red_side  <= vector_side(next_vector);
      hold       = PERIOD;
      p_index[(edge_count + P_DELAY) % RING]           = next_vector;
      result_index[(edge_count + RESULT_DELAY) % RING] = next_vector;
      issued     = issued + 1;
      next_vector = next_vector + 1;
      if (next_vector == vector_count) begin
        next_vector = 0;
      end
      if (pass == 0) begin
        gap = PERIOD;
      end else if (pass == 1) begin
        gap          = PERIOD;
        pattern_slot = pattern_slot + 1;
      end else begin
        gap = random_gap(0);
      end
      if (pass != 1 && next_vector == 0) begin
        if (pass == 3) begin
          done = 1;
        end else begin
          pass = pass + 1;
        end
      end
    end

    if (pass == 1 && pattern_slot == 37 * PATTERN_ROUNDS) begin
      next_vector = 0;
      pass        = 2;
    end

    // p and constants, edge 5 + P_DELAY
    slot = edge_count % RING;
    if (p_index[slot] >= 0) begin
      arr_p_valid  <= 1'b1;
      arr_p        <= vectors[p_index[slot]][212 +: 64];
      tab_const_hi <= vectors[p_index[slot]][148 +: 64];
      tab_const_lo <= vectors[p_index[slot]][84 +: 64];
      p_index[slot] = -1;
    end else begin
      arr_p_valid  <= 1'b0;
      arr_p        <= {$random(seed), $random(seed)};
      tab_const_hi <= {$random(seed), $random(seed)};
      tab_const_lo <= {$random(seed), $random(seed)};
    end

    if (done == 1 && quiet_left == 0) begin
      quiet_left = 40;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer passed;
  integer failed;
  integer checked;
  integer expected;
  integer result_slot;
  reg     seen_result;

  reg [63:0] last_data;
  reg [4:0]  last_flags;
  reg [7:0]  last_tag;
  reg        last_oor;

  initial begin
    passed      = 0;
    failed      = 0;
    checked     = 0;
    seen_result = 1'b0;
  end

  // Outputs are read half a cycle after the edge that loaded them.
  always @(negedge clk) begin
    result_slot = edge_count % RING;
    expected    = result_index[result_slot];
    result_index[result_slot] = -1;

    if (expected >= 0) begin
      checked = checked + 1;
      if (res_valid !== 1'b1) begin
        failed = failed + 1;
        $display("FAIL vector %0d: no result at edge %0d", expected, edge_count);
      end else if (res_data  !== vectors[expected][20 +: 64] ||
                   res_flags !== vectors[expected][12 +: 5] ||
                   res_oor   !== vectors[expected][8] ||
                   res_tag   !== vectors[expected][0 +: 8]) begin
        failed = failed + 1;
        $display("FAIL vector %0d: data %h flags %b oor %b tag %h, expected %h %b %b %h",
                 expected, res_data, res_flags, res_oor, res_tag,
                 vectors[expected][20 +: 64], vectors[expected][12 +: 5],
                 vectors[expected][8], vectors[expected][0 +: 8]);
      end else begin
        passed = passed + 1;
      end
    end else if (edge_count > 0 && res_valid !== 1'b0) begin
      failed = failed + 1;
      $display("FAIL: unexpected result at edge %0d (tag %h)", edge_count, res_tag);
    end else if (seen_result &&
                 (res_data !== last_data || res_flags !== last_flags ||
                  res_tag !== last_tag || res_oor !== last_oor)) begin
      failed = failed + 1;
      $display("FAIL: result outputs changed without res_valid at edge %0d", edge_count);
    end

    if (res_valid === 1'b1) begin
      seen_result = 1'b1;
    end
    last_data  = res_data;
    last_flags = res_flags;
    last_tag   = res_tag;
    last_oor   = res_oor;

    if (quiet_left > 0) begin
      quiet_left = quiet_left - 1;
      if (quiet_left == 0) begin
        if (checked + discarded != issued) begin
          failed = failed + 1;
          $display("FAIL: %0d issued, %0d checked, %0d discarded by reset",
                   issued, checked, discarded);
        end
        $display("tb_recon: %0d vectors, %0d elements issued, %0d discarded by reset",
                 vector_count, issued, discarded);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $error("tb_recon: %0d failures", failed);
        end
        $finish;
      end
    end
  end

endmodule
