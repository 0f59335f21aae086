// ----------------------------------------------------------------------------
// efu_recon_norm.v : normalization shift with subnormal limit
// ----------------------------------------------------------------------------

// The magnitude is shifted left by min(leading zeros, limit), where a
// negative limit shifts right, for a result below the normal range. Only the
// fraction and the round bit are shifted, the leading bit being implied.
// The sticky bit comes from the trailing-zero count instead, so no wide OR
// follows the shifter.
module efu_recon_norm #(
  parameter WIDTH  = 138,
  parameter LEVELS = 8
) (
  input  wire [WIDTH-1:0]         magnitude,
  input  wire signed [LEVELS+1:0] limit,
  output wire [LEVELS-1:0]        leading_zeros,
  output wire                     limited,
  output wire [51:0]              fraction,
  output wire                     round_bit,
  output wire                     sticky_bit
);

  localparam PADDED = 1 << LEVELS;

  // --------------------------------------------------------------------------
  // Leading and trailing zeros
  // --------------------------------------------------------------------------

  // Both words are padded with zeros below, so both counts are counts
  // within WIDTH bits.
  wire [WIDTH-1:0]  mirrored;
  wire [PADDED-1:0] padded;
  wire [PADDED-1:0] reversed;
  wire [LEVELS-1:0] trailing_zeros;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_mirror
      assign mirrored[bit_index] = magnitude[WIDTH-1-bit_index];
    end
  endgenerate

  assign padded   = {magnitude, {(PADDED-WIDTH){1'b0}}};
  assign reversed = {mirrored, {(PADDED-WIDTH){1'b0}}};

  efu_recon_lzc #(
    .LEVELS (LEVELS)
  ) u_leading (
    .value (padded),
    .count (leading_zeros)
  );

  efu_recon_lzc #(
    .LEVELS (LEVELS)
  ) u_trailing (
    .value (reversed),
    .count (trailing_zeros)
  );

  // --------------------------------------------------------------------------
  // Shift amount
  // --------------------------------------------------------------------------

  wire signed [LEVELS+1:0] leading_signed;
  wire signed [LEVELS+1:0] shift;

  assign leading_signed = {2'b00, leading_zeros};
  assign limited        = (limit < leading_signed);
  assign shift          = limited ? limit : leading_signed;

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  // The magnitude sits 64 places up in a wider word, so every shift in
  // [-64, WIDTH-1] is a left shift by shift + 64.
  wire [LEVELS:0]   offset_shift;
  wire [WIDTH+63:0] extended;
  wire [WIDTH+63:0] shifted;

  assign offset_shift = shift[LEVELS:0] + 64;
  assign extended     = {64'd0, magnitude};
  assign shifted      = extended << offset_shift;

  assign fraction  = shifted[WIDTH+62 -: 52];
  assign round_bit = shifted[WIDTH+10];

  // --------------------------------------------------------------------------
  // Sticky
  // --------------------------------------------------------------------------

  // Bit i lands below the round bit when i + shift < WIDTH - 54. A zero
  // magnitude counts 2^LEVELS - 1 trailing zeros and so sets no sticky bit.
  wire signed [LEVELS+2:0] lowest_place;

  assign lowest_place = $signed({3'b000, trailing_zeros}) + shift;
  assign sticky_bit   = (lowest_place < WIDTH - 54);

endmodule
