// ----------------------------------------------------------------------------
// efu_recon_sum.v : constant, p and E*ln2 in carry-save form
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module efu_recon_sum (
  input  wire [63:0]  p,
  input  wire [63:0]  const_hi,
  input  wire [63:0]  const_lo,
  input  wire [1:0]   align,
  input  wire         log_e,
  input  wire [11:0]  scale,
  output wire [138:0] row_sum,
  output wire [138:0] row_carry
);

  // Rows are 139 bits wide, as abs(sum) < 2^138 for any input.

  // ln2 at 2^-126
  localparam [138:0] LN2 = 139'h2C5C85FDF473DE6AF278ECE600FCBDAC;

  // --------------------------------------------------------------------------
  // Constant and p
  // --------------------------------------------------------------------------

  wire [138:0] constant_row;
  wire [138:0] p_wide;
  reg  [138:0] p_row;

  assign constant_row = {{11{const_hi[63]}}, const_hi, const_lo};
  assign p_wide       = {{75{p[63]}}, p};

  always @(*) begin
    case (align)
      `EFU_ALIGN_FP64: p_row = p_wide << 62;
      `EFU_ALIGN_FP65: p_row = p_wide << 61;
      `EFU_ALIGN_FP62: p_row = p_wide << 64;
      default:         p_row = p_wide << 67;
    endcase
  end

  // --------------------------------------------------------------------------
  // E*ln2, radix-4 Booth rows
  // --------------------------------------------------------------------------

  // The negation bits of the Booth rows sit at bits 0 to 10, where the
  // aligned p row is always zero, so they need no row of their own.
  wire [12:0]  multiplier;
  wire [138:0] booth_row [0:5];
  wire [5:0]   negate;

  assign multiplier = log_e ? {scale, 1'b0} : 13'd0;

  genvar digit;

  generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : g_booth
      wire         one;
      wire         two;
      wire [138:0] magnitude;
      wire [138:0] shifted;

      assign one    = multiplier[2*digit+1] ^ multiplier[2*digit];
      assign two    = (multiplier[2*digit+2] & ~multiplier[2*digit+1] & ~multiplier[2*digit])
                    | (~multiplier[2*digit+2] & multiplier[2*digit+1] & multiplier[2*digit]);
      assign negate[digit] = multiplier[2*digit+2];

      assign magnitude = one ? LN2 : (two ? (LN2 << 1) : 139'd0);
      assign shifted   = negate[digit] ? ~magnitude : magnitude;

      assign booth_row[digit] = shifted << (2 * digit);
    end
  endgenerate

  wire [138:0] p_and_negate;

  assign p_and_negate = p_row | {128'd0,
                                  negate[5], 1'b0, negate[4], 1'b0, negate[3], 1'b0,
                                  negate[2], 1'b0, negate[1], 1'b0, negate[0]};

  // --------------------------------------------------------------------------
  // Carry-save tree, eight rows to two
  // --------------------------------------------------------------------------

  wire [138:0] level1_sum0;
  wire [138:0] level1_carry0;
  wire [138:0] level1_sum1;
  wire [138:0] level1_carry1;

  assign level1_sum0   = booth_row[0] ^ booth_row[1] ^ booth_row[2];
  assign level1_carry0 = ((booth_row[0] & booth_row[1]) | (booth_row[0] & booth_row[2])
                       | (booth_row[1] & booth_row[2])) << 1;
  assign level1_sum1   = booth_row[3] ^ booth_row[4] ^ booth_row[5];
  assign level1_carry1 = ((booth_row[3] & booth_row[4]) | (booth_row[3] & booth_row[5])
                       | (booth_row[4] & booth_row[5])) << 1;

  wire [138:0] level2_sum0;
  wire [138:0] level2_carry0;
  wire [138:0] level2_sum1;
  wire [138:0] level2_carry1;

  assign level2_sum0   = level1_sum0 ^ level1_carry0 ^ level1_sum1;
  assign level2_carry0 = ((level1_sum0 & level1_carry0) | (level1_sum0 & level1_sum1)
                       | (level1_carry0 & level1_sum1)) << 1;
  assign level2_sum1   = level1_carry1 ^ constant_row ^ p_and_negate;
  assign level2_carry1 = ((level1_carry1 & constant_row) | (level1_carry1 & p_and_negate)
                       | (constant_row & p_and_negate)) << 1;

  wire [138:0] level3_sum;
  wire [138:0] level3_carry;

  assign level3_sum   = level2_sum0 ^ level2_carry0 ^ level2_sum1;
  assign level3_carry = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1)
                      | (level2_carry0 & level2_sum1)) << 1;

  assign row_sum   = level3_sum ^ level3_carry ^ level2_carry1;
  assign row_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry1)
                   | (level3_carry & level2_carry1)) << 1;

endmodule
