// ----------------------------------------------------------------------------
// efu_sched.v : admission, modulo-4 schedule and operand selects
// ----------------------------------------------------------------------------

// Written for two multipliers. Operand sources are numbered as the array
// wires them, and a select vector is {high copies, low copies}.
module efu_sched (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        op_valid,
  input  wire        red_valid,

  output reg         op_ready_q,
  output wire        admit,
  output reg  [1:0]  phase,

  output wire [7:0]  mul0_a_select,
  output wire [5:0]  mul0_b_select,
  output wire [3:0]  mul0_c_select,
  output wire [7:0]  mul1_a_select,
  output wire [5:0]  mul1_b_select,
  output wire [7:0]  mul1_c_select,

  output wire        level1_load,
  output wire        level1_late_load,
  output wire        t4_load,
  output wire        level2_load,
  output wire        t4_delay_load,
  output wire        arr_p_valid
);

  // --------------------------------------------------------------------------
  // Phase and admission
  // --------------------------------------------------------------------------

  // Phase 0 is the cycle that ends at a capture edge. The counter resets to
  // 2, which makes the first cycle after reset a phase 3 cycle without
  // admission and the second one the first phase 0 cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      phase      <= 2'd2;
      op_ready_q <= 1'b0;
    end else begin
      phase      <= phase + 2'd1;
      op_ready_q <= (phase == 2'd3);
    end
  end

  assign admit = op_valid & op_ready_q;

  // --------------------------------------------------------------------------
  // Element valid pipeline
  // --------------------------------------------------------------------------

  // Bit n is the valid of the element at edge n. red_valid is sampled once,
  // at edge 6, which ends a phase 2 cycle. That takes both a valid held from
  // edge 5 to edge 9 and one that is high only in the cycle after edge 5.
  reg [21:6] element_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 16'b0;
    end else begin
      element_valid <= {element_valid[20:6], red_valid & (phase == 2'd2)};
    end
  end

  // hold loads at edges 11, 12, 14, 17 and 18
  assign level1_load      = element_valid[10];
  assign level1_late_load = element_valid[11];
  assign t4_load          = element_valid[13];
  assign level2_load      = element_valid[16];
  assign t4_delay_load    = element_valid[17];
  assign arr_p_valid      = element_valid[21];

  // --------------------------------------------------------------------------
  // Operand selects
  // --------------------------------------------------------------------------

  // slot of the coming cycle, one-hot by phase
  wire [3:0] next_slot;

  assign next_slot[0] = (phase == 2'd3);
  assign next_slot[1] = (phase == 2'd0);
  assign next_slot[2] = (phase == 2'd1);
  assign next_slot[3] = (phase == 2'd2);

  // One register for each operand, source and half holds the load of a
  // select bit to 32 multiplexer bits or fewer. The keep attribute stops
  // synthesis from joining the equal copies.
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

  // multiplier 0: t2, p23, q0, t4 in slots 0 to 3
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

  // multiplier 1: p01, p45, q1, p in slots 0 to 3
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

  assign mul0_a_select = {mul0_a_high, mul0_a_low};
  assign mul0_b_select = {mul0_b_high, mul0_b_low};
  assign mul0_c_select = {mul0_c_high, mul0_c_low};

  // The c6 source has no low copy, because c6 fills bits 55:32 of its operand.
  assign mul1_a_select = {mul1_a_high, mul1_a_low[2], 1'b0, mul1_a_low[1:0]};
  assign mul1_b_select = {mul1_b_high, mul1_b_low};
  assign mul1_c_select = {mul1_c_high, mul1_c_low};

endmodule
