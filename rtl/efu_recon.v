// ----------------------------------------------------------------------------
// efu_recon.v : reconstruction, rounding and result registers
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module efu_recon (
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
  reg valid22;
  reg valid23;
  reg valid24;
  reg valid25;
  reg valid26;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid22 <= 1'b0;
      valid23 <= 1'b0;
      valid24 <= 1'b0;
      valid25 <= 1'b0;
      valid26 <= 1'b0;
    end else begin
      valid22 <= arr_p_valid;
      valid23 <= valid22;
      valid24 <= valid23;
      valid25 <= valid24;
      valid26 <= valid25;
    end
  end

  wire clk22;
  wire clk23;
  wire clk24;
  wire clk25;
  wire clk26;

  efu_clock_gate u_gate22 (
    .clk         (clk),
    .enable      (arr_p_valid),
    .test_enable (scan_en),
    .gated_clk   (clk22)
  );

  efu_clock_gate u_gate23 (
    .clk         (clk),
    .enable      (valid22),
    .test_enable (scan_en),
    .gated_clk   (clk23)
  );

  efu_clock_gate u_gate24 (
    .clk         (clk),
    .enable      (valid23),
    .test_enable (scan_en),
    .gated_clk   (clk24)
  );

  efu_clock_gate u_gate25 (
    .clk         (clk),
    .enable      (valid24),
    .test_enable (scan_en),
    .gated_clk   (clk25)
  );

  // A result cut by reset must not reach the outputs, which hold their
  // value whenever res_valid is low.
  wire result_enable;

  assign result_enable = valid25 & rst_n;

  efu_clock_gate u_gate26 (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (clk26)
  );

  // --------------------------------------------------------------------------
  // Side-band store
  // --------------------------------------------------------------------------

  wire [`EFU_SIDE_W-1:0] side;

  efu_recon_side u_side (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .red_valid (red_valid),
    .red_side  (red_side),
    .side_out  (side)
  );

  // --------------------------------------------------------------------------
  // Edge 22: sum in carry-save form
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

  reg [138:0] row_sum22;
  reg [138:0] row_carry22;
  reg [11:0]  exponent_offset22;
  reg         sign22;
  reg         special22;
  reg [1:0]   special_value22;
  reg [4:0]   special_flags22;
  reg         oor22;
  reg [7:0]   tag22;

  always @(posedge clk22) begin
    row_sum22         <= row_sum;
    row_carry22       <= row_carry;
    exponent_offset22 <= side[`EFU_SIDE_LOG_E] ? 12'd0 : side[`EFU_SIDE_SCALE];
    sign22            <= side[`EFU_SIDE_SIGN];
    special22         <= side[`EFU_SIDE_SPECIAL];
    special_value22   <= side[`EFU_SIDE_SPECIAL_VALUE];
    special_flags22   <= side[`EFU_SIDE_SPECIAL_FLAGS];
    oor22             <= side[`EFU_SIDE_OOR];
    tag22             <= side[`EFU_SIDE_TAG];
  end

  // --------------------------------------------------------------------------
  // Edge 23: sum and its negation, sign and magnitude
  // --------------------------------------------------------------------------

  wire [138:0] sum;
  wire [137:0] negated_sum;
  wire         negative;

  assign sum         = row_sum22 + row_carry22;
  assign negated_sum = ~row_sum22[137:0] + ~row_carry22[137:0] + 138'd2;
  assign negative    = sum[138];

  // With limit_full = 1033 + offset, the biased exponent is limit_full + 1
  // less the leading zeros, and the result is tiny when the leading zeros
  // exceed limit_full. The limit is clamped to the reach of the shifter.
  wire signed [12:0] limit_full;
  wire signed [12:0] limit_plus;
  wire signed [9:0]  limit_clamped;

  assign limit_full    = $signed({exponent_offset22[11], exponent_offset22}) + 13'sd1033;
  assign limit_plus    = limit_full + 13'sd1;
  assign limit_clamped = (limit_full < -13'sd64)  ? -10'sd64
                       : (limit_full > 13'sd255)  ? 10'sd255
                       : limit_full[9:0];

  reg [137:0]       magnitude23;
  reg signed [9:0]  limit23;
  reg signed [12:0] exponent_base23;
  reg               sign23;
  reg               special23;
  reg [1:0]         special_value23;
  reg [4:0]         special_flags23;
  reg               oor23;
  reg [7:0]         tag23;

  always @(posedge clk23) begin
    magnitude23     <= negative ? negated_sum : sum[137:0];
    limit23         <= limit_clamped;
    exponent_base23 <= limit_plus;
    sign23          <= sign22 ^ (negative & ~special22);
    special23       <= special22;
    special_value23 <= special_value22;
    special_flags23 <= special_flags22;
    oor23           <= oor22;
    tag23           <= tag22;
  end

  // --------------------------------------------------------------------------
  // Edge 24: leading-zero count and normalizing shift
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
    .magnitude     (magnitude23),
    .limit         (limit23),
    .leading_zeros (leading_zeros),
    .limited       (tiny),
    .fraction      (fraction),
    .round_bit     (round_bit),
    .sticky_bit    (sticky_bit)
  );

  wire signed [12:0] biased_exponent;

  assign biased_exponent = exponent_base23 - $signed({5'd0, leading_zeros});

  reg [51:0] fraction24;
  reg        round24;
  reg        sticky24;
  reg        tiny24;
  reg [10:0] exponent24;
  reg        exponent_high24;
  reg        sign24;
  reg        special24;
  reg [1:0]  special_value24;
  reg [4:0]  special_flags24;
  reg        oor24;
  reg [7:0]  tag24;

  always @(posedge clk24) begin
    fraction24      <= fraction;
    round24         <= round_bit;
    sticky24        <= sticky_bit;
    tiny24          <= tiny;
    exponent24      <= tiny ? 11'd0 : biased_exponent[10:0];
    exponent_high24 <= ~tiny & (biased_exponent > 13'sd2046);
    sign24          <= sign23;
    special24       <= special23;
    special_value24 <= special_value23;
    special_flags24 <= special_flags23;
    oor24           <= oor23;
    tag24           <= tag23;
  end

  // --------------------------------------------------------------------------
  // Edge 25: round to nearest even
  // --------------------------------------------------------------------------

  wire        increment;
  wire [52:0] rounded_fraction;

  assign increment        = round24 & (sticky24 | fraction24[0]);
  assign rounded_fraction = {1'b0, fraction24} + {52'd0, increment};

  reg [51:0] fraction25;
  reg        carry25;
  reg [10:0] exponent25;
  reg        exponent_high25;
  reg        tiny25;
  reg        sign25;
  reg        special25;
  reg [1:0]  special_value25;
  reg [4:0]  special_flags25;
  reg        oor25;
  reg [7:0]  tag25;

  always @(posedge clk25) begin
    fraction25      <= rounded_fraction[51:0];
    carry25         <= rounded_fraction[52];
    exponent25      <= exponent24;
    exponent_high25 <= exponent_high24;
    tiny25          <= tiny24;
    sign25          <= sign24;
    special25       <= special24;
    special_value25 <= special_value24;
    special_flags25 <= special_flags24;
    oor25           <= oor24;
    tag25           <= tag24;
  end

  // --------------------------------------------------------------------------
  // Edge 26: exponent, overflow, special select, result registers
  // --------------------------------------------------------------------------

  // A carry out of the fraction raises the exponent, so a tiny result that
  // rounds up to 2^52 becomes the smallest normal number.
  wire [10:0] exponent;
  wire        overflow;

  assign exponent = exponent25 + {10'd0, carry25};
  assign overflow = exponent_high25 | (exponent == 11'h7FF);

  reg [62:0] special_bits;

  always @(*) begin
    case (special_value25)
      `EFU_SPECIAL_ZERO:     special_bits = 63'h0000000000000000;
      `EFU_SPECIAL_INFINITY: special_bits = 63'h7FF0000000000000;
      `EFU_SPECIAL_NAN:      special_bits = 63'h7FF8000000000000;
      default:               special_bits = 63'h3FF0000000000000;
    endcase
  end

  wire [62:0] magnitude_bits;
  wire [4:0]  datapath_flags;

  assign magnitude_bits = special25 ? special_bits
                        : overflow  ? 63'h7FF0000000000000
                        : {exponent, fraction25};
  assign datapath_flags = oor25 ? 5'b00000 : {2'b00, overflow, tiny25, 1'b1};

  reg [63:0] data26;
  reg [4:0]  flags26;
  reg        oor26;
  reg [7:0]  tag26;

  always @(posedge clk26) begin
    data26  <= {sign25, magnitude_bits};
    flags26 <= special25 ? special_flags25 : datapath_flags;
    oor26   <= oor25;
    tag26   <= tag25;
  end

  assign res_valid = valid26;
  assign res_data  = data26;
  assign res_flags = flags26;
  assign res_oor   = oor26;
  assign res_tag   = tag26;

endmodule
