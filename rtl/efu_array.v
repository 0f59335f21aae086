// ----------------------------------------------------------------------------
// efu_array.v : shared multiply-add array for the polynomial
// ----------------------------------------------------------------------------

// NUM_MULTIPLIERS is 3 (period 3) or 2 (period 4). Any other value stops
// elaboration.
module efu_array #(
  parameter NUM_MULTIPLIERS = 3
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

  localparam B_SELECT_BITS = (NUM_MULTIPLIERS == 3) ? 14 : 12;
  localparam LOADS         = (NUM_MULTIPLIERS == 3) ? 4 : 5;

  generate
    if (NUM_MULTIPLIERS != 2 && NUM_MULTIPLIERS != 3) begin : g_unsupported
      efu_array_needs_two_or_three_multipliers u_unsupported ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  wire [15:0]              a_select;
  wire [B_SELECT_BITS-1:0] b_select;
  wire [11:0]              c_select;
  wire [LOADS-1:0]         hold_load;

  efu_sched #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (op_valid),
    .red_valid   (red_valid),
    .op_ready_q  (op_ready_q),
    .admit       (admit),
    .phase       (phase),
    .a_select    (a_select),
    .b_select    (b_select),
    .c_select    (c_select),
    .hold_load   (hold_load),
    .arr_p_valid (arr_p_valid)
  );

  // --------------------------------------------------------------------------
  // Hold clock gates
  // --------------------------------------------------------------------------

  wire [LOADS-1:0] hold_clk;

  genvar load_index;

  generate
    for (load_index = 0; load_index < LOADS; load_index = load_index + 1) begin : g_hold_gate
      efu_clock_gate u_gate (
        .clk         (clk),
        .enable      (hold_load[load_index]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk[load_index])
      );
    end
  endgenerate

  generate
    if (NUM_MULTIPLIERS == 3) begin : g_three

      // ----------------------------------------------------------------------
      // Multipliers, period 3
      // ----------------------------------------------------------------------

      wire [63:0] mul0_y;
      wire [63:0] mul1_y;

      // Unit 2 makes only multiplier operands, so its low byte is never read.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [63:0] mul2_y;
      /* verilator lint_on UNUSEDSIGNAL */

      reg  [55:0] t_hold;
      reg  [23:0] c6_hold;
      reg  [55:0] t2_hold;
      reg  [63:0] p01_hold;
      reg  [55:0] p23_hold;
      reg  [55:0] t4_hold;
      reg  [55:0] q1_hold;

      // slots: t2, p45, q0
      efu_mul #(
        .NUM_A (3),
        .NUM_B (2),
        .NUM_C (2)
      ) u_mul0 (
        .clk      (clk),
        .a_source ({p23_hold, tab_c5, t_hold}),
        .a_select (a_select[5:0]),
        .b_source ({t2_hold, t_hold}),
        .b_select (b_select[3:0]),
        .c_source ({p01_hold, tab_c4}),
        .c_select (c_select[3:0]),
        .y        (mul0_y)
      );

      // Slots p01, t4, p. The addend q0 is taken straight from unit 0, whose
      // result register still holds it in the cycle after edge 15.
      efu_mul #(
        .NUM_A (3),
        .NUM_B (3),
        .NUM_C (2)
      ) u_mul1 (
        .clk      (clk),
        .a_source ({q1_hold, t2_hold, tab_c1}),
        .a_select (a_select[11:6]),
        .b_source ({t4_hold, t2_hold, t_hold}),
        .b_select (b_select[9:4]),
        .c_source ({mul0_y, tab_c0}),
        .c_select (c_select[7:4]),
        .y        (mul1_y)
      );

      // Slots p23, q1, and idle. The addend p45 is taken straight from unit 0
      // in the cycle after edge 11.
      efu_mul #(
        .NUM_A (2),
        .NUM_B (2),
        .NUM_C (2)
      ) u_mul2 (
        .clk      (clk),
        .a_source ({c6_hold, 32'b0, tab_c3}),
        .a_select (a_select[15:12]),
        .b_source ({t2_hold, t_hold}),
        .b_select (b_select[13:10]),
        .c_source ({mul0_y, tab_c2}),
        .c_select (c_select[11:8]),
        .y        (mul2_y)
      );

      assign arr_p = mul1_y;

      // ----------------------------------------------------------------------
      // Hold registers, period 3
      // ----------------------------------------------------------------------

      // Edge 7. red_t is replaced at edge 8 by the next element, and p45
      // reads t at offset 1.
      always @(posedge hold_clk[0]) begin
        t_hold <= red_t;
      end

      // Edge 10, the last edge before the tables move on. q1 reads c6 at
      // offset 4.
      always @(posedge hold_clk[1]) begin
        c6_hold <= tab_c6;
      end

      // edge 11
      always @(posedge hold_clk[2]) begin
        t2_hold  <= mul0_y[63:8];
        p01_hold <= mul1_y;
        p23_hold <= mul2_y[63:8];
      end

      // edge 15
      always @(posedge hold_clk[3]) begin
        t4_hold <= mul1_y[63:8];
        q1_hold <= mul2_y[63:8];
      end

    end else begin : g_two

      // ----------------------------------------------------------------------
      // Multipliers, period 4
      // ----------------------------------------------------------------------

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
        .a_select (a_select[7:0]),
        .b_source ({mul0_y[63:8], t2_hold, red_t}),
        .b_select (b_select[5:0]),
        .c_source ({p01_hold, tab_c2}),
        .c_select (c_select[3:0]),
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
        .a_select (a_select[15:8]),
        .b_source ({t4_delay, t2_hold, red_t}),
        .b_select (b_select[11:6]),
        .c_source ({q0_hold, p45_hold, tab_c4, tab_c0}),
        .c_select (c_select[11:4]),
        .y        (mul1_y)
      );

      assign arr_p = mul1_y;

      // ----------------------------------------------------------------------
      // Hold registers, period 4
      // ----------------------------------------------------------------------

      // edge 11: t2 and p01 from the multipliers, c6 before the tables move on
      always @(posedge hold_clk[0]) begin
        t2_hold  <= mul0_y[63:8];
        p01_hold <= mul1_y;
        c6_hold  <= tab_c6;
      end

      // edge 12
      always @(posedge hold_clk[1]) begin
        p23_hold <= mul0_y[63:8];
        p45_hold <= mul1_y;
      end

      // edge 14
      always @(posedge hold_clk[2]) begin
        t4_hold <= mul0_y[63:8];
      end

      // edge 17
      always @(posedge hold_clk[3]) begin
        q0_hold <= mul0_y;
        q1_hold <= mul1_y[63:8];
      end

      // t4 takes a second register at edge 18. Level 3 reads it five cycles
      // after it is made, one cycle after the next element's t4 has replaced it.
      always @(posedge hold_clk[4]) begin
        t4_delay <= t4_hold;
      end
    end
  endgenerate

endmodule
