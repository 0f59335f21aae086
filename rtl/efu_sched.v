// ----------------------------------------------------------------------------
// efu_sched.v : admission, modulo schedule and operand selects
// ----------------------------------------------------------------------------

// Operand sources are numbered as the array wires them. Each select bus is
// {unit 2, unit 1, unit 0}, and each unit's part is {high copies, low copies}.
module efu_sched #(
  parameter NUM_MULTIPLIERS = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        op_valid,
  input  wire        red_valid,

  output reg         op_ready_q,
  output wire        admit,
  output reg  [1:0]  phase,

  output wire [15:0] a_select,
  output wire [(NUM_MULTIPLIERS == 3 ? 14 : 12)-1:0] b_select,
  output wire [11:0] c_select,

  output wire [(NUM_MULTIPLIERS == 3 ? 4 : 5)-1:0] hold_load,
  output wire        arr_p_valid
);

  localparam       PERIOD      = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam       LAST       = PERIOD - 1;
  localparam       FIRST      = PERIOD - 2;
  localparam       COEF       = 6 % PERIOD;
  localparam [1:0] LAST_PHASE  = LAST[1:0];
  localparam [1:0] RESET_PHASE = FIRST[1:0];
  localparam [1:0] COEF_PHASE  = COEF[1:0];
  localparam       P_EDGE      = (NUM_MULTIPLIERS == 3) ? 18 : 21;

  generate
    if (NUM_MULTIPLIERS != 2 && NUM_MULTIPLIERS != 3) begin : g_unsupported
      efu_sched_needs_two_or_three_multipliers u_unsupported ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Phase and admission
  // --------------------------------------------------------------------------

  // Phase 0 is the cycle that ends at a capture edge. The reset value makes
  // the first two cycles after reset the last phases of a period, so
  // op_ready first rises in the third.
  always @(posedge clk) begin
    if (!rst_n) begin
      phase      <= RESET_PHASE;
      op_ready_q <= 1'b0;
    end else begin
      phase      <= (phase == LAST_PHASE) ? 2'd0 : phase + 2'd1;
      op_ready_q <= (phase == LAST_PHASE);
    end
  end

  assign admit = op_valid & op_ready_q;

  // --------------------------------------------------------------------------
  // Element valid pipeline
  // --------------------------------------------------------------------------

  // Bit n is the valid of the element at edge n. red_valid is sampled once,
  // at edge 6, so a valid held for the whole period counts once.
  reg [P_EDGE:6] element_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= {(P_EDGE - 5){1'b0}};
    end else begin
      element_valid <= {element_valid[P_EDGE-1:6], red_valid & (phase == COEF_PHASE)};
    end
  end

  assign arr_p_valid = element_valid[P_EDGE];

  // --------------------------------------------------------------------------
  // Slot of the coming cycle
  // --------------------------------------------------------------------------

  // Offset k is selected in the cycle that ends at edge 8 + k, so its select
  // register is loaded at the end of a cycle in phase (7 + k) mod P.
  wire [PERIOD-1:0] next_slot;

  genvar slot_index;

  generate
    for (slot_index = 0; slot_index < PERIOD; slot_index = slot_index + 1) begin : g_slot
      localparam SLOT_PHASE = (7 + slot_index) % PERIOD;

      assign next_slot[slot_index] = (phase == SLOT_PHASE[1:0]);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Operand selects and hold loads
  // --------------------------------------------------------------------------

  // One register for each operand, source and half holds the load of a
  // select bit to 32 multiplexer bits or fewer. The keep attribute stops
  // synthesis from joining the equal copies.
  generate
    if (NUM_MULTIPLIERS == 3) begin : g_three
      (* keep *) reg [2:0] mul0_a_low;
      (* keep *) reg [2:0] mul0_a_high;
      (* keep *) reg [1:0] mul0_b_low;
      (* keep *) reg [1:0] mul0_b_high;
      (* keep *) reg [1:0] mul0_c_low;
      (* keep *) reg [1:0] mul0_c_high;
      (* keep *) reg [2:0] mul1_a_low;
      (* keep *) reg [2:0] mul1_a_high;
      (* keep *) reg [2:0] mul1_b_low;
      (* keep *) reg [2:0] mul1_b_high;
      (* keep *) reg [1:0] mul1_c_low;
      (* keep *) reg [1:0] mul1_c_high;
      (* keep *) reg       mul2_a_low;
      (* keep *) reg [1:0] mul2_a_high;
      (* keep *) reg [1:0] mul2_b_low;
      (* keep *) reg [1:0] mul2_b_high;
      (* keep *) reg [1:0] mul2_c_low;
      (* keep *) reg [1:0] mul2_c_high;

      // unit 0: t2, p45, q0 in slots 0 to 2
      always @(posedge clk) begin
        if (!rst_n) begin
          mul0_a_low  <= 3'b0;
          mul0_a_high <= 3'b0;
          mul0_b_low  <= 2'b0;
          mul0_b_high <= 2'b0;
          mul0_c_low  <= 2'b0;
          mul0_c_high <= 2'b0;
        end else begin
          mul0_a_low  <= next_slot;
          mul0_a_high <= next_slot;
          mul0_b_low  <= {next_slot[2], next_slot[1] | next_slot[0]};
          mul0_b_high <= {next_slot[2], next_slot[1] | next_slot[0]};
          mul0_c_low  <= next_slot[2:1];
          mul0_c_high <= next_slot[2:1];
        end
      end

      // unit 1: p01, t4, p in slots 0 to 2
      always @(posedge clk) begin
        if (!rst_n) begin
          mul1_a_low  <= 3'b0;
          mul1_a_high <= 3'b0;
          mul1_b_low  <= 3'b0;
          mul1_b_high <= 3'b0;
          mul1_c_low  <= 2'b0;
          mul1_c_high <= 2'b0;
        end else begin
          mul1_a_low  <= next_slot;
          mul1_a_high <= next_slot;
          mul1_b_low  <= next_slot;
          mul1_b_high <= next_slot;
          mul1_c_low  <= {next_slot[2], next_slot[0]};
          mul1_c_high <= {next_slot[2], next_slot[0]};
        end
      end

      // unit 2: p23, q1 in slots 0 and 1, idle in slot 2
      always @(posedge clk) begin
        if (!rst_n) begin
          mul2_a_low  <= 1'b0;
          mul2_a_high <= 2'b0;
          mul2_b_low  <= 2'b0;
          mul2_b_high <= 2'b0;
          mul2_c_low  <= 2'b0;
          mul2_c_high <= 2'b0;
        end else begin
          mul2_a_low  <= next_slot[0];
          mul2_a_high <= next_slot[1:0];
          mul2_b_low  <= next_slot[1:0];
          mul2_b_high <= next_slot[1:0];
          mul2_c_low  <= next_slot[1:0];
          mul2_c_high <= next_slot[1:0];
        end
      end

      // The c6 source has no low copy, because c6 fills bits 55:32 of its operand.
      assign a_select = {mul2_a_high, 1'b0, mul2_a_low,
                         mul1_a_high, mul1_a_low,
                         mul0_a_high, mul0_a_low};
      assign b_select = {mul2_b_high, mul2_b_low,
                         mul1_b_high, mul1_b_low,
                         mul0_b_high, mul0_b_low};
      assign c_select = {mul2_c_high, mul2_c_low,
                         mul1_c_high, mul1_c_low,
                         mul0_c_high, mul0_c_low};

      // loads at edges 7 (t), 10 (c6), 11 (level 1) and 15 (level 2)
      assign hold_load = {element_valid[14], element_valid[10], element_valid[9], element_valid[6]};

    end else begin : g_two
      (* keep *) reg [3:0] mul0_a_low;
      (* keep *) reg [3:0] mul0_a_high;
      (* keep *) reg [2:0] mul0_b_low;
      (* keep *) reg [2:0] mul0_b_high;
      (* keep *) reg [1:0] mul0_c_low;
      (* keep *) reg [1:0] mul0_c_high;
      (* keep *) reg [2:0] mul1_a_low;
      (* keep *) reg [3:0] mul1_a_high;
      (* keep *) reg [2:0] mul1_b_low;
      (* keep *) reg [2:0] mul1_b_high;
      (* keep *) reg [3:0] mul1_c_low;
      (* keep *) reg [3:0] mul1_c_high;

      // unit 0: t2, p23, q0, t4 in slots 0 to 3
      always @(posedge clk) begin
        if (!rst_n) begin
          mul0_a_low  <= 4'b0;
          mul0_a_high <= 4'b0;
          mul0_b_low  <= 3'b0;
          mul0_b_high <= 3'b0;
          mul0_c_low  <= 2'b0;
          mul0_c_high <= 2'b0;
        end else begin
          mul0_a_low  <= next_slot;
          mul0_a_high <= next_slot;
          mul0_b_low  <= {next_slot[3], next_slot[2], next_slot[1] | next_slot[0]};
          mul0_b_high <= {next_slot[3], next_slot[2], next_slot[1] | next_slot[0]};
          mul0_c_low  <= next_slot[2:1];
          mul0_c_high <= next_slot[2:1];
        end
      end

      // unit 1: p01, p45, q1, p in slots 0 to 3
      always @(posedge clk) begin
        if (!rst_n) begin
          mul1_a_low  <= 3'b0;
          mul1_a_high <= 4'b0;
          mul1_b_low  <= 3'b0;
          mul1_b_high <= 3'b0;
          mul1_c_low  <= 4'b0;
          mul1_c_high <= 4'b0;
        end else begin
          mul1_a_low  <= {next_slot[3], next_slot[1], next_slot[0]};
          mul1_a_high <= next_slot;
          mul1_b_low  <= {next_slot[3], next_slot[2], next_slot[1] | next_slot[0]};
          mul1_b_high <= {next_slot[3], next_slot[2], next_slot[1] | next_slot[0]};
          mul1_c_low  <= next_slot;
          mul1_c_high <= next_slot;
        end
      end

      // The c6 source has no low copy, because c6 fills bits 55:32 of its operand.
      assign a_select = {mul1_a_high, mul1_a_low[2], 1'b0, mul1_a_low[1:0],
                         mul0_a_high, mul0_a_low};
      assign b_select = {mul1_b_high, mul1_b_low,
                         mul0_b_high, mul0_b_low};
      assign c_select = {mul1_c_high, mul1_c_low,
                         mul0_c_high, mul0_c_low};

      // loads at edges 11, 12, 14, 17 and 18
      assign hold_load = {element_valid[17], element_valid[16], element_valid[13],
                          element_valid[11], element_valid[10]};
    end
  endgenerate

endmodule
