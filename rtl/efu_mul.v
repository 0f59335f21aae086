// ----------------------------------------------------------------------------
// efu_mul.v : three-stage 56x56 truncated multiply-add
// ----------------------------------------------------------------------------

// Each select bit is split in two copies, one for the low and one for the
// high half of its operand, as {high copies, low copies} over the sources.
module efu_mul #(
  parameter NUM_A = 4,
  parameter NUM_B = 3,
  parameter NUM_C = 2
) (
  input  wire                clk,
  input  wire [56*NUM_A-1:0] a_source,
  input  wire [2*NUM_A-1:0]  a_select,
  input  wire [56*NUM_B-1:0] b_source,
  input  wire [2*NUM_B-1:0]  b_select,
  input  wire [64*NUM_C-1:0] c_source,
  input  wire [2*NUM_C-1:0]  c_select,
  output reg  [63:0]         y
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  // Only the columns of weight 2^44 to 2^111 are built.
  localparam COLUMNS    = 68;
  localparam LOW_WEIGHT = 44;

  // The first stage ends after level 5 of 9. With the operand multiplexer
  // and the partial products ahead of it, that leaves each stage at least
  // 400 ps at the slow corner when built for speed.
  localparam FIRST_CUT = 5;

  // fields of tree_shape
  localparam HEIGHT       = 0;
  localparam FULL_ADDERS  = 1;
  localparam HALF_ADDERS  = 2;
  localparam COLUMN_START = 3;

  function integer product_bits;
    input integer column;
    integer weight;
    begin
      weight = column + LOW_WEIGHT;
      if (weight <= 55)
        product_bits = weight + 1;
      else if (weight <= 110)
        product_bits = 111 - weight;
      else
        product_bits = 0;
    end
  endfunction

  function integer addend_bits;
    input integer column;
    begin
      addend_bits = (column + LOW_WEIGHT >= 48) ? 1 : 0;
    end
  endfunction

  // 2^111 + 2^56 + 2^48 + 2^45
  function integer constant_bits;
    input integer column;
    integer weight;
    begin
      weight = column + LOW_WEIGHT;
      constant_bits = (weight == 45 || weight == 48 || weight == 56 || weight == 111) ? 1 : 0;
    end
  endfunction

  function integer dadda_limit;
    input integer index;
    integer count;
    begin
      dadda_limit = 2;
      for (count = 1; count < index; count = count + 1)
        dadda_limit = (dadda_limit * 3) / 2;
    end
  endfunction

  function integer start_height;
    input integer column;
    begin
      start_height = product_bits(column) + addend_bits(column) + constant_bits(column);
    end
  endfunction

  function integer tallest_column;
    input integer columns;
    integer column;
    begin
      tallest_column = 0;
      for (column = 0; column < columns; column = column + 1)
        if (start_height(column) > tallest_column)
          tallest_column = start_height(column);
    end
  endfunction

  function integer tree_steps;
    input integer tallest;
    begin
      tree_steps = 0;
      while (dadda_limit(tree_steps + 1) < tallest)
        tree_steps = tree_steps + 1;
    end
  endfunction

  localparam STEPS = tree_steps(tallest_column(COLUMNS));

  // One entry for each level and column, and one past the top column that
  // holds the level's width. Adder counts are those of the step that made
  // the level, and a column's start is its first bit in the level's word.
  localparam ENTRY_BITS = 32;
  localparam TABLE_BITS = ENTRY_BITS * (STEPS + 1) * (COLUMNS + 1);

  function [TABLE_BITS-1:0] tree_table;
    input integer steps;
    integer level;
    integer index;
    integer at;
    integer limit;
    integer carries;
    integer total;
    integer full;
    integer half;
    integer height;
    integer start;
    begin
      tree_table = 0;

      for (level = 0; level <= steps; level = level + 1) begin
        limit   = dadda_limit(steps - level + 1);
        carries = 0;
        start   = 0;

        for (index = 0; index < COLUMNS; index = index + 1) begin
          at = ENTRY_BITS * (level * (COLUMNS + 1) + index);

          if (level == 0) begin
            height = start_height(index);
            full   = 0;
            half   = 0;
          end else begin
            total  = {24'b0, tree_table[at - ENTRY_BITS * (COLUMNS + 1) +: 8]} + carries;
            full   = (total > limit) ? (total - limit) / 2 : 0;
            half   = (total > limit) ? (total - limit) % 2 : 0;
            height = total - 2 * full - half;
          end

          tree_table[at +: 8]       = height[7:0];
          tree_table[at + 8 +: 12]  = start[11:0];
          tree_table[at + 20 +: 6]  = full[5:0];
          tree_table[at + 26]       = half[0];

          carries = full + half;
          start   = start + height;
        end

        at = ENTRY_BITS * (level * (COLUMNS + 1) + COLUMNS);
        tree_table[at + 8 +: 12] = start[11:0];
      end
    end
  endfunction

  localparam [TABLE_BITS-1:0] SHAPE = tree_table(STEPS);

  function integer tree_shape;
    input integer level;
    input integer column;
    input integer field;
    integer at;
    begin
      at = ENTRY_BITS * (level * (COLUMNS + 1) + column);
      case (field)
        HEIGHT:       tree_shape = {24'b0, SHAPE[at +: 8]};
        FULL_ADDERS:  tree_shape = {26'b0, SHAPE[at + 20 +: 6]};
        HALF_ADDERS:  tree_shape = {31'b0, SHAPE[at + 26]};
        default:      tree_shape = {20'b0, SHAPE[at + 8 +: 12]};
      endcase
    end
  endfunction

  function integer level_width;
    input integer level;
    begin
      level_width = tree_shape(level, COLUMNS, COLUMN_START);
    end
  endfunction

  localparam CUT_BITS   = level_width(FIRST_CUT);
  localparam FINAL_BITS = level_width(STEPS);

  genvar bit_index;
  genvar source;
  genvar step;
  genvar column;
  genvar term;
  genvar adder;

  // --------------------------------------------------------------------------
  // Operand multiplexers
  // --------------------------------------------------------------------------

  wire [55:0] a;
  wire [55:0] b;
  wire [63:0] c;

  generate
    for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1) begin : g_operand_bit
      wire [NUM_A-1:0] a_terms;
      wire [NUM_B-1:0] b_terms;

      for (source = 0; source < NUM_A; source = source + 1) begin : g_a
        assign a_terms[source] = a_source[56*source + bit_index] & a_select[NUM_A*(bit_index/28) + source];
      end

      for (source = 0; source < NUM_B; source = source + 1) begin : g_b
        assign b_terms[source] = b_source[56*source + bit_index] & b_select[NUM_B*(bit_index/28) + source];
      end

      assign a[bit_index] = |a_terms;
      assign b[bit_index] = |b_terms;
    end

    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_addend_bit
      wire [NUM_C-1:0] c_terms;

      for (source = 0; source < NUM_C; source = source + 1) begin : g_c
        assign c_terms[source] = c_source[64*source + bit_index] & c_select[NUM_C*(bit_index/32) + source];
      end

      assign c[bit_index] = |c_terms;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Partial products, addend and constant bits
  // --------------------------------------------------------------------------

  // Each level of the tree is one word, column after column.
  wire [level_width(0)-1:0] start_bits;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_start_column
      localparam WEIGHT   = column + LOW_WEIGHT;
      localparam PRODUCTS = product_bits(column);
      localparam FIRST_I  = (WEIGHT > 55) ? WEIGHT - 55 : 0;
      localparam BASE     = tree_shape(0, column, COLUMN_START);

      // Baugh-Wooley form: a bit that takes exactly one sign bit is inverted
      for (term = 0; term < PRODUCTS; term = term + 1) begin : g_product
        localparam I = FIRST_I + term;
        localparam J = WEIGHT - I;

        if ((I == 55) != (J == 55)) begin : g_inverted
          assign start_bits[BASE + term] = ~(a[I] & b[J]);
        end else begin : g_plain
          assign start_bits[BASE + term] = a[I] & b[J];
        end
      end

      if (addend_bits(column) == 1) begin : g_addend
        assign start_bits[BASE + PRODUCTS] = c[WEIGHT - 48];
      end

      if (constant_bits(column) == 1) begin : g_constant
        assign start_bits[BASE + PRODUCTS + addend_bits(column)] = 1'b1;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Dadda reduction
  // --------------------------------------------------------------------------

  reg [CUT_BITS-1:0]   cut_q;
  reg [FINAL_BITS-1:0] final_q;

  // Adders take the front of a column and the rest passes through. The next
  // level holds the bits passed through, the half-adder sum, the full-adder
  // sums, then the carries of the column below. The earliest bits then meet
  // the adders first, and the latest are the ones passed on.
  generate
    for (step = 1; step <= STEPS; step = step + 1) begin : g_step
      wire [level_width(step - 1)-1:0] source_bits;
      wire [level_width(step)-1:0]     level_bits;

      if (step == 1) begin : g_from_products
        assign source_bits = start_bits;
      end else if (step - 1 == FIRST_CUT) begin : g_from_register
        assign source_bits = cut_q;
      end else begin : g_from_logic
        assign source_bits = g_step[step - 1].level_bits;
      end

      for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
        localparam FULL       = tree_shape(step, column, FULL_ADDERS);
        localparam HALF       = tree_shape(step, column, HALF_ADDERS);
        localparam IN_AT      = tree_shape(step - 1, column, COLUMN_START);
        localparam IN_HEIGHT  = tree_shape(step - 1, column, HEIGHT);
        localparam OUT_AT     = tree_shape(step, column, COLUMN_START);
        localparam PASSED     = IN_HEIGHT - 3 * FULL - 2 * HALF;
        localparam ABOVE_END  = tree_shape(step, (column + 2 < COLUMNS) ? column + 2 : COLUMNS, COLUMN_START);
        localparam CARRY_AT   = ABOVE_END - FULL - HALF;

        for (adder = 0; adder < FULL; adder = adder + 1) begin : g_full
          wire in0 = source_bits[IN_AT + 3 * adder];
          wire in1 = source_bits[IN_AT + 3 * adder + 1];
          wire in2 = source_bits[IN_AT + 3 * adder + 2];

          assign level_bits[OUT_AT + PASSED + HALF + adder] = in0 ^ in1 ^ in2;

          // carries out of the top column fall outside the sum
          if (column + 1 < COLUMNS) begin : g_carry
            assign level_bits[CARRY_AT + adder] = (in0 & in1) | (in0 & in2) | (in1 & in2);
          end
        end

        if (HALF == 1) begin : g_half
          wire in0 = source_bits[IN_AT + 3 * FULL];
          wire in1 = source_bits[IN_AT + 3 * FULL + 1];

          assign level_bits[OUT_AT + PASSED] = in0 ^ in1;

          if (column + 1 < COLUMNS) begin : g_carry
            assign level_bits[CARRY_AT + FULL] = in0 & in1;
          end
        end

        for (adder = 0; adder < PASSED; adder = adder + 1) begin : g_pass
          assign level_bits[OUT_AT + adder] = source_bits[IN_AT + 3 * FULL + 2 * HALF + adder];
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Pipeline cuts
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cut_q   <= g_step[FIRST_CUT].level_bits;
    final_q <= g_step[STEPS].level_bits;
  end

  // --------------------------------------------------------------------------
  // Carry-propagate add and result
  // --------------------------------------------------------------------------

  wire [COLUMNS-1:0] sum_row;
  wire [COLUMNS-1:0] carry_row;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_final_column
      localparam AT          = tree_shape(STEPS, column, COLUMN_START);
      localparam HEIGHT_LEFT = tree_shape(STEPS, column, HEIGHT);

      if (HEIGHT_LEFT >= 1) begin : g_sum
        assign sum_row[column] = final_q[AT];
      end else begin : g_no_sum
        assign sum_row[column] = 1'b0;
      end

      if (HEIGHT_LEFT == 2) begin : g_carry
        assign carry_row[column] = final_q[AT + 1];
      end else begin : g_no_carry
        assign carry_row[column] = 1'b0;
      end
    end
  endgenerate

  // Columns 44 to 47 only pass their carry into bit 0 of the result.
  wire low_carry = ({1'b0, sum_row[3:0]} + {1'b0, carry_row[3:0]}) > 5'd15;

  always @(posedge clk) begin
    y <= sum_row[COLUMNS-1:4] + carry_row[COLUMNS-1:4] + {63'b0, low_carry};
  end

endmodule
