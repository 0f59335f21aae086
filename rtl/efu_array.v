// ----------------------------------------------------------------------------
// efu_array.v : shared multiply-add array for the polynomial
// ----------------------------------------------------------------------------

// Only NUM_MULTIPLIERS = 2 is built, and any other value stops elaboration.
// Three multipliers need a modulo-3 schedule with other product offsets.
module efu_array #(
  parameter NUM_MULTIPLIERS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        op_valid,
  output wire        op_ready_q,
  output wire        admit,
  output wire [1:0]  phase,

  input  wire        red_valid,
  input  wire [55:0] red_t,
  input  wire [63:0] tab_c0,
  input  wire [55:0] tab_c1,
  input  wire [63:0] tab_c2,
  input  wire [55:0] tab_c3,
  input  wire [63:0] tab_c4,
  input  wire [55:0] tab_c5,
  input  wire [23:0] tab_c6,

  output wire        arr_p_valid,
  output wire [63:0] arr_p
);

  generate
    if (NUM_MULTIPLIERS != 2) begin : g_unsupported
      efu_array_two_multipliers_only u_unsupported ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  wire [7:0] mul0_a_select;
  wire [5:0] mul0_b_select;
  wire [3:0] mul0_c_select;
  wire [7:0] mul1_a_select;
  wire [5:0] mul1_b_select;
  wire [7:0] mul1_c_select;
  wire       level1_load;
  wire       level1_late_load;
  wire       t4_load;
  wire       level2_load;
  wire       t4_delay_load;

  efu_sched u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .red_valid        (red_valid),
    .op_ready_q       (op_ready_q),
    .admit            (admit),
    .phase            (phase),
    .mul0_a_select    (mul0_a_select),
    .mul0_b_select    (mul0_b_select),
    .mul0_c_select    (mul0_c_select),
    .mul1_a_select    (mul1_a_select),
    .mul1_b_select    (mul1_b_select),
    .mul1_c_select    (mul1_c_select),
    .level1_load      (level1_load),
    .level1_late_load (level1_late_load),
    .t4_load          (t4_load),
    .level2_load      (level2_load),
    .t4_delay_load    (t4_delay_load),
    .arr_p_valid      (arr_p_valid)
  );

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  wire [63:0] mul0_y;
  wire [63:0] mul1_y;

  reg  [55:0] t2_hold;
  reg  [63:0] p01_hold;
  reg  [23:0] c6_hold;
  reg  [55:0] p23_hold;
  reg  [63:0] p45_hold;
  reg  [55:0] t4_hold;
  reg  [63:0] q0_hold;
  reg  [55:0] q1_hold;
  reg  [55:0] t4_delay;

  // slots: t2, p23, q0, t4
  efu_mul #(
    .NUM_A (4),
    .NUM_B (3),
    .NUM_C (2)
  ) u_mul0 (
    .clk      (clk),
    .a_source ({mul0_y[63:8], p23_hold, tab_c3, red_t}),
    .a_select (mul0_a_select),
    .b_source ({mul0_y[63:8], t2_hold, red_t}),
    .b_select (mul0_b_select),
    .c_source ({p01_hold, tab_c2}),
    .c_select (mul0_c_select),
    .y        (mul0_y)
  );

  // slots: p01, p45, q1, p
  efu_mul #(
    .NUM_A (4),
    .NUM_B (3),
    .NUM_C (4)
  ) u_mul1 (
    .clk      (clk),
    .a_source ({q1_hold, c6_hold, 32'b0, tab_c5, tab_c1}),
    .a_select (mul1_a_select),
    .b_source ({t4_delay, t2_hold, red_t}),
    .b_select (mul1_b_select),
    .c_source ({q0_hold, p45_hold, tab_c4, tab_c0}),
    .c_select (mul1_c_select),
    .y        (mul1_y)
  );

  assign arr_p = mul1_y;

  // --------------------------------------------------------------------------
  // Hold registers
  // --------------------------------------------------------------------------

  wire level1_clk;
  wire level1_late_clk;
  wire t4_clk;
  wire level2_clk;
  wire t4_delay_clk;

  efu_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (level1_load),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  efu_clock_gate u_level1_late_gate (
    .clk         (clk),
    .enable      (level1_late_load),
    .test_enable (scan_en),
    .gated_clk   (level1_late_clk)
  );

  efu_clock_gate u_t4_gate (
    .clk         (clk),
    .enable      (t4_load),
    .test_enable (scan_en),
    .gated_clk   (t4_clk)
  );

  efu_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (level2_load),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  efu_clock_gate u_t4_delay_gate (
    .clk         (clk),
    .enable      (t4_delay_load),
    .test_enable (scan_en),
    .gated_clk   (t4_delay_clk)
  );

  // edge 11: t2 and p01 from the multipliers, c6 before the tables move on
  always @(posedge level1_clk) begin
    t2_hold  <= mul0_y[63:8];
    p01_hold <= mul1_y;
    c6_hold  <= tab_c6;
  end

  // edge 12
  always @(posedge level1_late_clk) begin
    p23_hold <= mul0_y[63:8];
    p45_hold <= mul1_y;
  end

  // edge 14
  always @(posedge t4_clk) begin
    t4_hold <= mul0_y[63:8];
  end

  // edge 17
  always @(posedge level2_clk) begin
    q0_hold <= mul0_y;
    q1_hold <= mul1_y[63:8];
  end

  // t4 takes a second register at edge 18. Level 3 reads it five cycles after
  // it is made, one cycle after the next element's t4 has replaced it.
  always @(posedge t4_delay_clk) begin
    t4_delay <= t4_hold;
  end

endmodule
