// ----------------------------------------------------------------------------
// efu_reduce_const_mul.v : signed constant multiplier, shift-and-add
// ----------------------------------------------------------------------------

// The constant is recoded into canonical signed digits, and one shifted copy
// of the operand is added or subtracted for each nonzero digit. The product
// is kept modulo 2^PRODUCT_W.
module efu_reduce_const_mul #(
  parameter                  OPERAND_W  = 46,
  parameter                  CONSTANT_W = 31,
  parameter                  PRODUCT_W  = 77,
  parameter [CONSTANT_W-1:0] CONSTANT   = 1
) (
  input  wire [OPERAND_W-1:0] operand,
  output wire [PRODUCT_W-1:0] product
);

  // --------------------------------------------------------------------------
  // Canonical signed digits
  // --------------------------------------------------------------------------

  function [CONSTANT_W:0] recode;
    input [CONSTANT_W-1:0] value;
    input                  negative;
    reg   [CONSTANT_W+1:0] rest;
    reg   [CONSTANT_W:0]   digits;
    integer                position;
    begin
      rest   = {2'b00, value};
      digits = {(CONSTANT_W+1){1'b0}};
      for (position = 0; position <= CONSTANT_W; position = position + 1) begin
        if (rest[0]) begin
          if (rest[1]) begin
            digits[position] = negative;
            rest = rest + 1'b1;
          end else begin
            digits[position] = ~negative;
          end
        end
        rest = rest >> 1;
      end
      recode = digits;
    end
  endfunction

  localparam [CONSTANT_W:0] PLUS  = recode(CONSTANT, 1'b0);
  localparam [CONSTANT_W:0] MINUS = recode(CONSTANT, 1'b1);

  // --------------------------------------------------------------------------
  // Shifted terms
  // --------------------------------------------------------------------------

  wire [PRODUCT_W-1:0] extended;

  assign extended = {{(PRODUCT_W-OPERAND_W){operand[OPERAND_W-1]}}, operand};

  genvar position;

  generate
    for (position = 0; position <= CONSTANT_W; position = position + 1) begin : g_digit
      wire [PRODUCT_W-1:0] sum;

      if (position == 0) begin : g_first
        if (PLUS[0]) begin : g_plus
          assign sum = extended;
        end else if (MINUS[0]) begin : g_minus
          assign sum = -extended;
        end else begin : g_zero
          assign sum = {PRODUCT_W{1'b0}};
        end
      end else begin : g_next
        if (PLUS[position]) begin : g_plus
          assign sum = g_digit[position-1].sum + (extended << position);
        end else if (MINUS[position]) begin : g_minus
          assign sum = g_digit[position-1].sum - (extended << position);
        end else begin : g_zero
          assign sum = g_digit[position-1].sum;
        end
      end
    end
  endgenerate

  assign product = g_digit[CONSTANT_W].sum;

endmodule
