// ----------------------------------------------------------------------------
// efu_reduce.v : operand capture, classification and argument reduction
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module efu_reduce (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   admit,
  input  wire [63:0]            op_data,
  input  wire [2:0]             op_func,
  input  wire [7:0]             op_tag,
  input  wire [10:0]            oor_threshold,
  output reg                    red_valid,
  output reg  [55:0]            red_t,
  output reg  [7:0]             red_coef_index,
  output reg  [7:0]             red_const_index,
  output reg  [`EFU_SIDE_W-1:0] red_side
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // flags
  localparam [4:0] FLAG_INVALID   = 5'b10000;
  localparam [4:0] FLAG_DIVIDE    = 5'b01000;
  localparam [4:0] FLAG_OVERFLOW  = 5'b00100;
  localparam [4:0] FLAG_UNDERFLOW = 5'b00010;
  localparam [4:0] FLAG_INEXACT   = 5'b00001;

  // operand limits
  localparam [62:0] EXP_OVERFLOW      = 63'h4086300000000000;
  localparam [62:0] EXP_UNDERFLOW     = 63'h4087500000000000;
  localparam [63:0] LOG_ONE           = 64'h3ff0000000000000;
  localparam [10:0] SIN_TINY_EXPONENT = 11'd994;

  // reduction constants
  localparam [30:0]  EXP_INV_LN2      = 31'h5c551d95;
  localparam [73:0]  EXP_LN2_64       = 74'h2c5c85fdf473de6af28;
  localparam [29:0]  TRIG_TWO_OVER_PI = 30'h28be60dc;
  localparam [142:0] TRIG_HALF_PI     = 143'h6487ed5110b4611a62633145c06e0e689481;

  // coefficient index bases
  localparam [7:0] COEF_LOG_MAIN     = 8'd64;
  localparam [7:0] COEF_LOG_POSITIVE = 8'd65;
  localparam [7:0] COEF_LOG_NEGATIVE = 8'd84;
  localparam [7:0] COEF_LOG_SIGNED   = 8'd103;
  localparam [7:0] COEF_SIN_SEGMENT  = 8'd146;
  localparam [7:0] COEF_SIN_BINADE   = 8'd164;
  localparam [7:0] COEF_IDENTITY     = 8'd217;
  localparam [7:0] COEF_COS_SEGMENT  = 8'd218;

  // constant index bases
  localparam [7:0] CONST_LOG  = 8'd64;
  localparam [7:0] CONST_SIN  = 8'd192;
  localparam [7:0] CONST_COS  = 8'd210;
  localparam [7:0] CONST_ZERO = 8'd236;

  // --------------------------------------------------------------------------
  // Operand capture (edge 0)
  // --------------------------------------------------------------------------

  // The operand bits go straight from the pins to D, and admit only reaches
  // the clock gate's enable, because the port leaves 390 ps inside the block.
  wire capture_clk;

  efu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  reg        capture_valid;
  reg [63:0] capture_data;
  reg [2:0]  capture_func;
  reg [7:0]  capture_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= admit;
    end
  end

  always @(posedge capture_clk) begin
    capture_data <= op_data;
    capture_func <= op_func;
    capture_tag  <= op_tag;
  end

  // --------------------------------------------------------------------------
  // Classification (edge 1)
  // --------------------------------------------------------------------------

  // unpack
  wire        operand_sign;
  wire [10:0] operand_exponent;
  wire [51:0] operand_fraction;
  wire        exponent_zero;
  wire        exponent_max;
  wire        fraction_zero;

  assign operand_sign     = capture_data[63];
  assign operand_exponent = capture_data[62:52];
  assign operand_fraction = capture_data[51:0];
  assign exponent_zero    = ~|operand_exponent;
  assign exponent_max     = &operand_exponent;
  assign fraction_zero    = ~|operand_fraction;

  // operand classes
  wire is_nan;
  wire is_signaling;
  wire is_infinity;
  wire is_zero;

  assign is_nan       = exponent_max & ~fraction_zero;
  assign is_signaling = is_nan & ~operand_fraction[51];
  assign is_infinity  = exponent_max & fraction_zero;
  assign is_zero      = exponent_zero & fraction_zero;

  // function decode
  wire func_exp;
  wire func_log;
  wire func_sin;
  wire func_trig;

  assign func_exp  = capture_func == 3'd0;
  assign func_log  = capture_func == 3'd1;
  assign func_sin  = capture_func == 3'd2;
  assign func_trig = capture_func[2:1] == 2'b01;

  // out-of-range compare
  wire threshold_reached;
  wire out_of_range;

  assign threshold_reached = operand_exponent >= oor_threshold;
  assign out_of_range      = threshold_reached & ~exponent_max & func_trig;

  // special cases, in order of precedence
  wire exp_overflow;
  wire exp_underflow;
  wire log_one;

  assign exp_overflow  = ~operand_sign & (capture_data[62:0] >= EXP_OVERFLOW);
  assign exp_underflow = operand_sign & (capture_data[62:0] >= EXP_UNDERFLOW);
  assign log_one       = capture_data == LOG_ONE;

  reg       special;
  reg [1:0] special_value;
  reg       special_sign;
  reg [4:0] special_flags;

  always @(*) begin
    special       = 1'b1;
    special_value = `EFU_SPECIAL_NAN;
    special_sign  = 1'b0;
    special_flags = 5'b00000;
    if (capture_func[2]) begin
      special_flags = FLAG_INVALID;
    end else if (is_nan) begin
      special_flags = is_signaling ? FLAG_INVALID : 5'b00000;
    end else if (func_exp) begin
      if (is_infinity) begin
        special_value = operand_sign ? `EFU_SPECIAL_ZERO : `EFU_SPECIAL_INFINITY;
      end else if (is_zero) begin
        special_value = `EFU_SPECIAL_ONE;
      end else if (exp_overflow) begin
        special_value = `EFU_SPECIAL_INFINITY;
        special_flags = FLAG_OVERFLOW | FLAG_INEXACT;
      end else if (exp_underflow) begin
        special_value = `EFU_SPECIAL_ZERO;
        special_flags = FLAG_UNDERFLOW | FLAG_INEXACT;
      end else begin
        special = 1'b0;
      end
    end else if (func_log) begin
      if (is_zero) begin
        special_value = `EFU_SPECIAL_INFINITY;
        special_sign  = 1'b1;
        special_flags = FLAG_DIVIDE;
      end else if (operand_sign) begin
        special_flags = FLAG_INVALID;
      end else if (is_infinity) begin
        special_value = `EFU_SPECIAL_INFINITY;
      end else if (log_one) begin
        special_value = `EFU_SPECIAL_ZERO;
      end else begin
        special = 1'b0;
      end
    end else begin
      if (is_infinity) begin
        special_flags = FLAG_INVALID;
      end else if (is_zero) begin
        special_value = func_sin ? `EFU_SPECIAL_ZERO : `EFU_SPECIAL_ONE;
        special_sign  = func_sin & operand_sign;
      end else begin
        special = 1'b0;
      end
    end
  end

  // datapath selection
  wire pass_through;
  wire path_exp;
  wire path_log;
  wire path_trig;

  assign pass_through = ~special & (out_of_range | (func_sin & (operand_exponent < SIN_TINY_EXPONENT)));
  assign path_exp     = ~special & func_exp;
  assign path_log     = ~special & func_log;
  assign path_trig    = ~special & ~pass_through & func_trig;

  // subnormal normalization for log and the pass-through
  wire [52:0] significand;
  wire [5:0]  leading_zeros;
  wire [10:0] effective_exponent;
  wire [52:0] normal_mantissa;
  wire [11:0] normal_exponent;

  assign significand        = {~exponent_zero, operand_fraction};
  assign effective_exponent = exponent_zero ? 11'd1 : operand_exponent;

  efu_reduce_lzc #(
    .LEVELS (6)
  ) u_operand_lzc (
    .value ({significand, 11'h7ff}),
    .count (leading_zeros)
  );

  assign normal_mantissa = significand << leading_zeros;
  assign normal_exponent = {1'b0, effective_exponent} - {6'd0, leading_zeros};

  // X at 2^-142 for sin and cos, and at 2^-80 scaled by 2^62 for exp. X is
  // sized for abs(x) below 2^20, so oor_threshold must not exceed 1043.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0]  align_amount;
  wire [215:0] align_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [162:0] align_magnitude;
  wire [162:0] operand_magnitude;
  wire [163:0] operand_fixed;

  assign align_amount      = {1'b0, effective_exponent} - 12'd880;
  assign align_wide        = {163'd0, significand} << align_amount[7:0];
  assign align_magnitude   = align_amount[11] ? 163'd0 : align_wide[215:53];
  assign operand_magnitude = func_exp ? {align_magnitude[162:62], 62'd0} : align_magnitude;
  assign operand_fixed     = operand_sign ? -{1'b0, operand_magnitude} : {1'b0, operand_magnitude};

  // edge 1 registers
  wire stage1_clk;

  efu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  reg         stage1_valid;
  reg [7:0]   stage1_tag;
  reg         stage1_special;
  reg [1:0]   stage1_special_value;
  reg         stage1_special_sign;
  reg [4:0]   stage1_special_flags;
  reg         stage1_oor;
  reg         stage1_sign;
  reg         stage1_cos;
  reg         stage1_pass;
  reg         stage1_exp;
  reg         stage1_log;
  reg         stage1_trig;
  reg [52:0]  stage1_mantissa;
  reg [11:0]  stage1_exponent;
  reg [163:0] stage1_fixed;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= capture_valid;
    end
  end

  always @(posedge stage1_clk) begin
    stage1_tag           <= capture_tag;
    stage1_special       <= special;
    stage1_special_value <= special_value;
    stage1_special_sign  <= special_sign;
    stage1_special_flags <= special_flags;
    stage1_oor           <= out_of_range & ~special;
    stage1_sign          <= operand_sign;
    stage1_cos           <= capture_func[0];
    stage1_pass          <= pass_through;
    stage1_exp           <= path_exp;
    stage1_log           <= path_log;
    stage1_trig          <= path_trig;
    stage1_mantissa      <= normal_mantissa;
    stage1_exponent      <= normal_exponent;
    stage1_fixed         <= operand_fixed;
  end

  // --------------------------------------------------------------------------
  // Quotient k, log entry and ROM (edge 2)
  // --------------------------------------------------------------------------

  // k from x at 2^-24
  wire [45:0] scaled_operand;
  wire [68:0] exp_quotient_product;
  wire [75:0] trig_quotient_product;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [68:0] exp_quotient_rounded;
  wire [75:0] trig_quotient_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scaled_operand = stage1_fixed[163:118];

  // exp operands stay below 746, so x at 2^-24 fits in 35 bits
  efu_reduce_const_mul #(
    .OPERAND_W  (35),
    .CONSTANT_W (31),
    .PRODUCT_W  (69),
    .CONSTANT   (EXP_INV_LN2)
  ) u_exp_quotient (
    .operand (scaled_operand[34:0]),
    .product (exp_quotient_product)
  );

  efu_reduce_const_mul #(
    .OPERAND_W  (46),
    .CONSTANT_W (30),
    .PRODUCT_W  (76),
    .CONSTANT   (TRIG_TWO_OVER_PI)
  ) u_trig_quotient (
    .operand (scaled_operand),
    .product (trig_quotient_product)
  );

  assign exp_quotient_rounded  = exp_quotient_product + (69'd1 << 47);
  assign trig_quotient_rounded = trig_quotient_product + (76'd1 << 53);

  // log entry, fold and exponent
  wire [7:0]  log_entry;
  wire        log_fold;
  wire [11:0] log_exponent;
  wire [16:0] log_rcp;

  assign log_entry    = {1'b0, stage1_mantissa[51:45]} + {7'd0, stage1_mantissa[44]};
  assign log_fold     = log_entry >= 8'd53;
  assign log_exponent = stage1_exponent - 12'd1023 + {11'd0, log_fold};

  efu_reduce_rcp_rom u_rcp_rom (
    .index (log_entry[6:0]),
    .rcp   (log_rcp)
  );

  // d = m' - 1 is within 2^-4 of zero
  wire log_small_positive;
  wire log_small_negative;
  wire log_near;

  assign log_small_positive = ~log_fold & ~|stage1_mantissa[51:48];
  assign log_small_negative = log_fold & (&stage1_mantissa[51:49]) & (|stage1_mantissa[48:0]);
  assign log_near           = (log_exponent == 12'd0) & (log_small_positive | log_small_negative);

  // edge 2 registers
  wire stage2_clk;

  efu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  reg         stage2_valid;
  reg [7:0]   stage2_tag;
  reg         stage2_special;
  reg [1:0]   stage2_special_value;
  reg         stage2_special_sign;
  reg [4:0]   stage2_special_flags;
  reg         stage2_oor;
  reg         stage2_sign;
  reg         stage2_cos;
  reg         stage2_pass;
  reg         stage2_exp;
  reg         stage2_log;
  reg         stage2_trig;
  reg [52:0]  stage2_mantissa;
  reg [11:0]  stage2_exponent;
  reg [143:0] stage2_fixed;
  reg [17:0]  stage2_exp_quotient;
  reg [20:0]  stage2_trig_quotient;
  reg         stage2_fold;
  reg         stage2_near;
  reg [6:0]   stage2_index;
  reg [16:0]  stage2_rcp;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge stage2_clk) begin
    stage2_tag           <= stage1_tag;
    stage2_special       <= stage1_special;
    stage2_special_value <= stage1_special_value;
    stage2_special_sign  <= stage1_special_sign;
    stage2_special_flags <= stage1_special_flags;
    stage2_oor           <= stage1_oor;
    stage2_sign          <= stage1_sign;
    stage2_cos           <= stage1_cos;
    stage2_pass          <= stage1_pass;
    stage2_exp           <= stage1_exp;
    stage2_log           <= stage1_log;
    stage2_trig          <= stage1_trig;
    stage2_mantissa      <= stage1_mantissa;
    stage2_exponent      <= stage1_log ? log_exponent : stage1_exponent - 12'd1022;
    stage2_fixed         <= stage1_fixed[143:0];
    stage2_exp_quotient  <= stage1_exp ? exp_quotient_rounded[65:48] : 18'd0;
    stage2_trig_quotient <= stage1_trig ? trig_quotient_rounded[74:54] : 21'd0;
    stage2_fold          <= log_fold;
    stage2_near          <= log_near;
    stage2_index         <= log_entry[6:0];
    stage2_rcp           <= log_rcp;
  end

  // --------------------------------------------------------------------------
  // Remainders and log binade count (edge 3)
  // --------------------------------------------------------------------------

  // R = X - k C modulo 2^144, the other function's k is zero
  wire [81:0]  exp_product;
  wire [143:0] trig_product;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [143:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */

  efu_reduce_const_mul #(
    .OPERAND_W  (18),
    .CONSTANT_W (74),
    .PRODUCT_W  (82),
    .CONSTANT   (EXP_LN2_64)
  ) u_exp_product (
    .operand (stage2_exp_quotient),
    .product (exp_product)
  );

  efu_reduce_const_mul #(
    .OPERAND_W  (21),
    .CONSTANT_W (143),
    .PRODUCT_W  (144),
    .CONSTANT   (TRIG_HALF_PI)
  ) u_trig_product (
    .operand (stage2_trig_quotient),
    .product (trig_product)
  );

  assign remainder = stage2_fixed - {exp_product, 62'd0} - trig_product;

  // log main: R = (M RCP << (1 - fold)) - 2^69, kept modulo 2^66
  /* verilator lint_off UNUSEDSIGNAL */
  wire [69:0] log_product;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [55:0] log_t;

  assign log_product = stage2_mantissa * stage2_rcp;
  assign log_t       = stage2_fold ? log_product[65:10] : log_product[64:9];

  // log near 1: leading-sign count of D
  wire [54:0] log_d;
  wire [52:0] log_d_ones;
  wire [5:0]  log_binade;
  wire [54:0] log_normal;

  assign log_d      = stage2_fold ? {2'b11, stage2_mantissa} : {2'b00, stage2_mantissa[51:0], 1'b0};
  assign log_d_ones = stage2_fold ? ~log_d[52:0] : log_d[52:0];

  efu_reduce_lzc #(
    .LEVELS (6)
  ) u_log_lzc (
    .value ({log_d_ones, 11'h7ff}),
    .count (log_binade)
  );

  assign log_normal = log_d << log_binade;

  // pass-through
  wire [55:0] pass_t;

  assign pass_t = {~stage2_mantissa[51], ~stage2_mantissa[51], stage2_mantissa[50:0], 3'b000};

  // edge 3 registers
  wire stage3_clk;

  efu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  reg         stage3_valid;
  reg [7:0]   stage3_tag;
  reg         stage3_special;
  reg [1:0]   stage3_special_value;
  reg         stage3_special_sign;
  reg [4:0]   stage3_special_flags;
  reg         stage3_oor;
  reg         stage3_sign;
  reg         stage3_cos;
  reg         stage3_pass;
  reg         stage3_exp;
  reg         stage3_log;
  reg         stage3_trig;
  reg         stage3_near;
  reg         stage3_fold;
  reg [11:0]  stage3_exponent;
  reg [17:0]  stage3_exp_quotient;
  reg [1:0]   stage3_trig_quotient;
  reg [6:0]   stage3_index;
  reg [55:0]  stage3_t;
  reg [5:0]   stage3_binade;
  reg         stage3_negative;
  reg [141:0] stage3_remainder;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge stage3_clk) begin
    stage3_tag           <= stage2_tag;
    stage3_special       <= stage2_special;
    stage3_special_value <= stage2_special_value;
    stage3_special_sign  <= stage2_special_sign;
    stage3_special_flags <= stage2_special_flags;
    stage3_oor           <= stage2_oor;
    stage3_sign          <= stage2_sign;
    stage3_cos           <= stage2_cos;
    stage3_pass          <= stage2_pass;
    stage3_exp           <= stage2_exp;
    stage3_log           <= stage2_log;
    stage3_trig          <= stage2_trig;
    stage3_near          <= stage2_near;
    stage3_fold          <= stage2_fold;
    stage3_exponent      <= stage2_exponent;
    stage3_exp_quotient  <= stage2_exp_quotient;
    stage3_trig_quotient <= stage2_trig_quotient[1:0];
    stage3_index         <= stage2_index;
    stage3_binade        <= log_binade;
    stage3_negative      <= remainder[143];
    stage3_remainder     <= remainder[141:0];
    if (stage2_pass) begin
      stage3_t <= pass_t;
    end else if (stage2_near) begin
      stage3_t <= {log_normal[54], log_normal};
    end else begin
      stage3_t <= log_t;
    end
  end

  // --------------------------------------------------------------------------
  // Segments, binade count of |r| and log near-1 sets (edge 4)
  // --------------------------------------------------------------------------

  // polynomial set and result sign
  wire cosine_set;
  wire trig_negate;
  wire trig_sign;

  assign cosine_set  = stage3_cos ^ stage3_trig_quotient[0];
  assign trig_negate = stage3_trig_quotient[1] ^ (stage3_cos & stage3_trig_quotient[0]);
  assign trig_sign   = trig_negate ^ (~cosine_set & stage3_negative);

  // |r| in ones' complement
  wire [141:0] magnitude;

  assign magnitude = stage3_negative ? ~stage3_remainder : stage3_remainder;

  // segments of 2^-5
  wire [4:0]  segment;
  wire [55:0] segment_t;
  wire        sin_binade_set;

  assign segment        = magnitude[141:137];
  assign segment_t      = {{5{~magnitude[136]}}, magnitude[135:85]};
  assign sin_binade_set = ~cosine_set & (segment < 5'd8);

  // The count covers the top 64 bits only. The smallest |r| below 2^20 is
  // 2^-60.49, so the binade never exceeds 61.
  wire [5:0]   trig_binade;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [141:0] magnitude_normal;
  /* verilator lint_on UNUSEDSIGNAL */

  efu_reduce_lzc #(
    .LEVELS (6)
  ) u_trig_lzc (
    .value (magnitude[141:78]),
    .count (trig_binade)
  );

  assign magnitude_normal = magnitude << trig_binade;

  // log near-1 sets of binades 4 to 10 split into subsegments
  reg  [1:0]  log_subsegment_bits;
  reg  [7:0]  log_offset;
  reg  [2:0]  log_subsegment;
  reg  [54:0] log_subsegment_t;
  wire [51:0] log_normal_d;

  assign log_normal_d = stage3_t[51:0];

  always @(*) begin
    case (stage3_binade)
      6'd4: begin
        log_subsegment_bits = 2'd3;
        log_offset          = 8'd0;
      end
      6'd5: begin
        log_subsegment_bits = 2'd2;
        log_offset          = 8'd8;
      end
      6'd6: begin
        log_subsegment_bits = 2'd1;
        log_offset          = 8'd12;
      end
      6'd7: begin
        log_subsegment_bits = 2'd1;
        log_offset          = 8'd14;
      end
      default: begin
        log_subsegment_bits = 2'd0;
        log_offset          = {2'b00, stage3_binade} + 8'd8;
      end
    endcase
  end

  always @(*) begin
    case (log_subsegment_bits)
      2'd3: begin
        log_subsegment   = log_normal_d[51:49];
        log_subsegment_t = {~log_normal_d[48], log_normal_d[47:0], 6'd0};
      end
      2'd2: begin
        log_subsegment   = {1'b0, log_normal_d[51:50]};
        log_subsegment_t = {~log_normal_d[49], log_normal_d[48:0], 5'd0};
      end
      2'd1: begin
        log_subsegment   = {2'b00, log_normal_d[51]};
        log_subsegment_t = {~log_normal_d[50], log_normal_d[49:0], 4'd0};
      end
      default: begin
        log_subsegment   = 3'd0;
        log_subsegment_t = {~log_normal_d[51], log_normal_d[50:0], 3'd0};
      end
    endcase
  end

  wire       log_signed_set;
  wire [7:0] log_near_coef;

  assign log_signed_set = stage3_binade >= 6'd11;
  assign log_near_coef  = log_signed_set ? COEF_LOG_SIGNED + {2'b00, stage3_binade} - 8'd11
                        : (stage3_fold ? COEF_LOG_NEGATIVE : COEF_LOG_POSITIVE) + (log_offset | {5'd0, log_subsegment});

  // results of every set but the sine binades
  reg [55:0] result_t;
  reg [7:0]  result_coef;
  reg [7:0]  result_const;
  reg        result_sign;
  reg [1:0]  result_align;
  reg [11:0] result_scale;

  always @(*) begin
    result_t     = 56'd0;
    result_coef  = 8'd0;
    result_const = 8'd0;
    result_sign  = stage3_special_sign;
    result_align = `EFU_ALIGN_FP64;
    result_scale = 12'd0;
    if (stage3_exp) begin
      result_t     = stage3_remainder[138:83];
      result_coef  = {2'b00, stage3_exp_quotient[5:0]};
      result_const = {2'b00, stage3_exp_quotient[5:0]};
      result_scale = stage3_exp_quotient[17:6];
    end else if (stage3_pass) begin
      result_t     = stage3_t;
      result_coef  = COEF_IDENTITY;
      result_const = CONST_ZERO;
      result_sign  = stage3_sign;
      result_align = `EFU_ALIGN_FP62;
      result_scale = stage3_exponent;
    end else if (stage3_log & stage3_near) begin
      result_t     = log_signed_set ? stage3_t : {log_subsegment_t[54], log_subsegment_t};
      result_coef  = log_near_coef;
      result_const = CONST_ZERO;
      result_align = log_signed_set ? `EFU_ALIGN_FP59 : `EFU_ALIGN_FP62;
      result_scale = -{6'd0, stage3_binade};
    end else if (stage3_log) begin
      result_t     = stage3_t;
      result_coef  = COEF_LOG_MAIN;
      result_const = CONST_LOG + {1'b0, stage3_index};
      result_align = `EFU_ALIGN_FP65;
      result_scale = stage3_exponent;
    end else if (stage3_trig) begin
      result_t     = segment_t;
      result_coef  = (cosine_set ? COEF_COS_SEGMENT : COEF_SIN_SEGMENT - 8'd8) + {3'd0, segment};
      result_const = (cosine_set ? CONST_COS : CONST_SIN - 8'd8) + {3'd0, segment};
      result_sign  = trig_sign;
    end
  end

  // edge 4 registers
  wire stage4_clk;

  efu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  reg                   stage4_valid;
  reg                   stage4_sin_binade;
  reg [55:0]            stage4_t;
  reg [7:0]             stage4_coef;
  reg [7:0]             stage4_const;
  reg [`EFU_SIDE_W-1:0] stage4_side;
  reg [5:0]             stage4_binade;
  reg [58:0]            stage4_normal;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always @(posedge stage4_clk) begin
    stage4_sin_binade                      <= stage3_trig & sin_binade_set;
    stage4_t                               <= result_t;
    stage4_coef                            <= result_coef;
    stage4_const                           <= result_const;
    stage4_side[`EFU_SIDE_TAG]             <= stage3_tag;
    stage4_side[`EFU_SIDE_SPECIAL]         <= stage3_special;
    stage4_side[`EFU_SIDE_SPECIAL_VALUE]   <= stage3_special ? stage3_special_value : 2'd0;
    stage4_side[`EFU_SIDE_SIGN]            <= result_sign;
    stage4_side[`EFU_SIDE_SPECIAL_FLAGS]   <= stage3_special ? stage3_special_flags : 5'd0;
    stage4_side[`EFU_SIDE_OOR]             <= stage3_oor;
    stage4_side[`EFU_SIDE_ALIGN]           <= result_align;
    stage4_side[`EFU_SIDE_LOG_E]           <= stage3_log & ~stage3_near;
    stage4_side[`EFU_SIDE_SCALE]           <= result_scale;
    stage4_binade                          <= trig_binade;
    stage4_normal                          <= magnitude_normal[140:82];
  end

  // --------------------------------------------------------------------------
  // Sine binade sets and output registers (edge 5)
  // --------------------------------------------------------------------------

  reg  [2:0]  sin_subsegment_bits;
  reg  [7:0]  sin_offset;
  reg  [3:0]  sin_subsegment;
  reg  [54:0] sin_binade_t;
  wire        sin_identity;

  assign sin_identity = stage4_binade >= 6'd29;

  always @(*) begin
    case (stage4_binade)
      6'd2: begin
        sin_subsegment_bits = 3'd4;
        sin_offset          = 8'd0;
      end
      6'd3: begin
        sin_subsegment_bits = 3'd3;
        sin_offset          = 8'd16;
      end
      6'd4: begin
        sin_subsegment_bits = 3'd2;
        sin_offset          = 8'd24;
      end
      6'd5: begin
        sin_subsegment_bits = 3'd1;
        sin_offset          = 8'd28;
      end
      default: begin
        sin_subsegment_bits = 3'd0;
        sin_offset          = {2'b00, stage4_binade} + 8'd24;
      end
    endcase
  end

  // stage4_normal holds bits 140:82 of |r| with its leading one at bit 141
  always @(*) begin
    case (sin_subsegment_bits)
      3'd4: begin
        sin_subsegment = stage4_normal[58:55];
        sin_binade_t   = {~stage4_normal[54], stage4_normal[53:0]};
      end
      3'd3: begin
        sin_subsegment = {1'b0, stage4_normal[58:56]};
        sin_binade_t   = {~stage4_normal[55], stage4_normal[54:1]};
      end
      3'd2: begin
        sin_subsegment = {2'b00, stage4_normal[58:57]};
        sin_binade_t   = {~stage4_normal[56], stage4_normal[55:2]};
      end
      3'd1: begin
        sin_subsegment = {3'b000, stage4_normal[58]};
        sin_binade_t   = {~stage4_normal[57], stage4_normal[56:3]};
      end
      default: begin
        sin_subsegment = 4'd0;
        sin_binade_t   = {~stage4_normal[58], stage4_normal[57:4]};
      end
    endcase
  end

  wire output_clk;

  efu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      red_valid <= 1'b0;
    end else begin
      red_valid <= stage4_valid;
    end
  end

  always @(posedge output_clk) begin
    red_side <= stage4_side;
    if (stage4_sin_binade) begin
      red_t                       <= {sin_binade_t[54], sin_binade_t};
      red_coef_index              <= sin_identity ? COEF_IDENTITY : COEF_SIN_BINADE + (sin_offset | {4'd0, sin_subsegment});
      red_const_index             <= CONST_ZERO;
      red_side[`EFU_SIDE_ALIGN]   <= `EFU_ALIGN_FP62;
      red_side[`EFU_SIDE_SCALE]   <= -{6'd0, stage4_binade};
    end else begin
      red_t                       <= stage4_t;
      red_coef_index              <= stage4_coef;
      red_const_index             <= stage4_const;
    end
  end

endmodule
