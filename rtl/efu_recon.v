// ----------------------------------------------------------------------------
// efu_recon.v : reconstruction, rounding and result registers
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module efu_recon #(
  parameter NUM_MULTIPLIERS = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   red_valid,
  input  wire [`EFU_SIDE_W-1:0] red_side,
  input  wire                   arr_p_valid,
  input  wire [63:0]            arr_p,
  input  wire [63:0]            tab_const_hi,
  input  wire [63:0]            tab_const_lo,
  output wire                   res_valid,
  output wire                   res_oor,
  output wire [63:0]            res_data,
  output wire [4:0]             res_flags,
  output wire [7:0]             res_tag
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // The element valid is taken from the array, whose pipeline is reset with
  // the core. The side-band store then holds data only and needs no reset.
  // Suffix n marks a register loaded n edges after p, which is edge 18 + n
  // (21 + n with two multipliers).
  reg valid_1;
  reg valid_2;
  reg valid_3;
  reg valid_4;
  reg valid_5;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= arr_p_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;

  efu_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (arr_p_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  efu_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  efu_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  efu_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  // A result cut by reset must not reach the outputs, which hold their
  // value whenever res_valid is low.
  wire result_enable;

  assign result_enable = valid_4 & rst_n;

  efu_clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  // --------------------------------------------------------------------------
  // Side-band store
  // --------------------------------------------------------------------------

  wire [`EFU_SIDE_W-1:0] side;

  efu_recon_side #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_side (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .red_valid (red_valid),
    .red_side  (red_side),
    .side_out  (side)
  );

  // --------------------------------------------------------------------------
  // Edge p + 1: sum in carry-save form
  // --------------------------------------------------------------------------

  wire [138:0] row_sum;
  wire [138:0] row_carry;

  efu_recon_sum u_sum (
    .p         (arr_p),
    .const_hi  (tab_const_hi),
    .const_lo  (tab_const_lo),
    .align     (side[`EFU_SIDE_ALIGN]),
    .log_e     (side[`EFU_SIDE_LOG_E]),
    .scale     (side[`EFU_SIDE_SCALE]),
    .row_sum   (row_sum),
    .row_carry (row_carry)
  );

  reg [138:0] row_sum_1;
  reg [138:0] row_carry_1;
  reg [11:0]  exponent_offset_1;
  reg         sign_1;
  reg         special_1;
  reg [1:0]   special_value_1;
  reg [4:0]   special_flags_1;
  reg         oor_1;
  reg [7:0]   tag_1;

  always @(posedge clk_1) begin
    row_sum_1         <= row_sum;
    row_carry_1       <= row_carry;
    exponent_offset_1 <= side[`EFU_SIDE_LOG_E] ? 12'd0 : side[`EFU_SIDE_SCALE];
    sign_1            <= side[`EFU_SIDE_SIGN];
    special_1         <= side[`EFU_SIDE_SPECIAL];
    special_value_1   <= side[`EFU_SIDE_SPECIAL_VALUE];
    special_flags_1   <= side[`EFU_SIDE_SPECIAL_FLAGS];
    oor_1             <= side[`EFU_SIDE_OOR];
    tag_1             <= side[`EFU_SIDE_TAG];
  end

  // --------------------------------------------------------------------------
  // Edge p + 2: sum and its negation, sign and magnitude
  // --------------------------------------------------------------------------

  wire [138:0] sum;
  wire [137:0] negated_sum;
  wire         negative;

  assign sum         = row_sum_1 + row_carry_1;
  assign negated_sum = ~row_sum_1[137:0] + ~row_carry_1[137:0] + 138'd2;
  assign negative    = sum[138];

  // With limit_full = 1033 + offset, the biased exponent is limit_full + 1
  // less the leading zeros, and the result is tiny when the leading zeros
  // exceed limit_full. The limit is clamped to the reach of the shifter.
  wire signed [12:0] limit_full;
  wire signed [12:0] limit_plus;
  wire signed [9:0]  limit_clamped;

  assign limit_full    = $signed({exponent_offset_1[11], exponent_offset_1}) + 13'sd1033;
  assign limit_plus    = limit_full + 13'sd1;
  assign limit_clamped = (limit_full < -13'sd64)  ? -10'sd64
                       : (limit_full > 13'sd255)  ? 10'sd255
                       : limit_full[9:0];

  reg [137:0]       magnitude_2;
  reg signed [9:0]  limit_2;
  reg signed [12:0] exponent_base_2;
  reg               sign_2;
  reg               special_2;
  reg [1:0]         special_value_2;
  reg [4:0]         special_flags_2;
  reg               oor_2;
  reg [7:0]         tag_2;

  always @(posedge clk_2) begin
    magnitude_2     <= negative ? negated_sum : sum[137:0];
    limit_2         <= limit_clamped;
    exponent_base_2 <= limit_plus;
    sign_2          <= sign_1 ^ (negative & ~special_1);
    special_2       <= special_1;
    special_value_2 <= special_value_1;
    special_flags_2 <= special_flags_1;
    oor_2           <= oor_1;
    tag_2           <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Edge p + 3: leading-zero count and normalizing shift
  // --------------------------------------------------------------------------

  wire [7:0]  leading_zeros;
  wire        tiny;
  wire [51:0] fraction;
  wire        round_bit;
  wire        sticky_bit;

  efu_recon_norm #(
    .WIDTH  (138),
    .LEVELS (8)
  ) u_norm (
    .magnitude     (magnitude_2),
    .limit         (limit_2),
    .leading_zeros (leading_zeros),
    .limited       (tiny),
    .fraction      (fraction),
    .round_bit     (round_bit),
    .sticky_bit    (sticky_bit)
  );

  wire signed [12:0] biased_exponent;

  assign biased_exponent = exponent_base_2 - $signed({5'd0, leading_zeros});

  reg [51:0] fraction_3;
  reg        round_3;
  reg        sticky_3;
  reg        tiny_3;
  reg [10:0] exponent_3;
  reg        exponent_high_3;
  reg        sign_3;
  reg        special_3;
  reg [1:0]  special_value_3;
  reg [4:0]  special_flags_3;
  reg        oor_3;
  reg [7:0]  tag_3;

  always @(posedge clk_3) begin
    fraction_3      <= fraction;
    round_3         <= round_bit;
    sticky_3        <= sticky_bit;
    tiny_3          <= tiny;
    exponent_3      <= tiny ? 11'd0 : biased_exponent[10:0];
    exponent_high_3 <= ~tiny & (biased_exponent > 13'sd2046);
    sign_3          <= sign_2;
    special_3       <= special_2;
    special_value_3 <= special_value_2;
    special_flags_3 <= special_flags_2;
    oor_3           <= oor_2;
    tag_3           <= tag_2;
  end

  // --------------------------------------------------------------------------
  // Edge p + 4: round to nearest even
  // --------------------------------------------------------------------------

  wire        increment;
  wire [52:0] rounded_fraction;

  assign increment        = round_3 & (sticky_3 | fraction_3[0]);
  assign rounded_fraction = {1'b0, fraction_3} + {52'd0, increment};

  reg [51:0] fraction_4;
  reg        carry_4;
  reg [10:0] exponent_4;
  reg        exponent_high_4;
  reg        tiny_4;
  reg        sign_4;
  reg        special_4;
  reg [1:0]  special_value_4;
  reg [4:0]  special_flags_4;
  reg        oor_4;
  reg [7:0]  tag_4;

  always @(posedge clk_4) begin
    fraction_4      <= rounded_fraction[51:0];
    carry_4         <= rounded_fraction[52];
    exponent_4      <= exponent_3;
    exponent_high_4 <= exponent_high_3;
    tiny_4          <= tiny_3;
    sign_4          <= sign_3;
    special_4       <= special_3;
    special_value_4 <= special_value_3;
    special_flags_4 <= special_flags_3;
    oor_4           <= oor_3;
    tag_4           <= tag_3;
  end

  // --------------------------------------------------------------------------
  // Edge p + 5: exponent, overflow, special select, result registers
  // --------------------------------------------------------------------------

  // A carry out of the fraction raises the exponent, so a tiny result that
  // rounds up to 2^52 becomes the smallest normal number.
  wire [10:0] exponent;
  wire        overflow;

  assign exponent = exponent_4 + {10'd0, carry_4};
  assign overflow = exponent_high_4 | (exponent == 11'h7FF);

  reg [62:0] special_bits;

  always @(*) begin
    case (special_value_4)
      `EFU_SPECIAL_ZERO:     special_bits = 63'h0000000000000000;
      `EFU_SPECIAL_INFINITY: special_bits = 63'h7FF0000000000000;
      `EFU_SPECIAL_NAN:      special_bits = 63'h7FF8000000000000;
      default:               special_bits = 63'h3FF0000000000000;
    endcase
  end

  wire [62:0] magnitude_bits;
  wire [4:0]  datapath_flags;

  assign magnitude_bits = special_4 ? special_bits
                        : overflow  ? 63'h7FF0000000000000
                        : {exponent, fraction_4};
  assign datapath_flags = oor_4 ? 5'b00000 : {2'b00, overflow, tiny_4, 1'b1};

  reg [63:0] data_5;
  reg [4:0]  flags_5;
  reg        oor_5;
  reg [7:0]  tag_5;

  always @(posedge clk_5) begin
    data_5  <= {sign_4, magnitude_bits};
    flags_5 <= special_4 ? special_flags_4 : datapath_flags;
    oor_5   <= oor_4;
    tag_5   <= tag_4;
  end

  assign res_valid = valid_5;
  assign res_data  = data_5;
  assign res_flags = flags_5;
  assign res_oor   = oor_5;
  assign res_tag   = tag_5;

endmodule
