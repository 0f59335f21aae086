// ----------------------------------------------------------------------------
// efu_recon_side.v : four-entry side-band store for reconstruction
// ----------------------------------------------------------------------------

`include "efu_side.vh"

// Elements arrive a multiple of P cycles apart, and entries are taken in
// turn by period, so an entry is next written 4P cycles after its element
// wrote it (edge 6 + 4P). Its output register is loaded one edge earlier,
// at edge 17 (21 with period 4), and holds it until edge 20 (25), across
// the cycle after edge 18 (21) in which reconstruction takes it with p.
module efu_recon_side #(
  parameter NUM_MULTIPLIERS = 3
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    red_valid,
  input  wire [`EFU_SIDE_W-1:0]  red_side,
  output wire [`EFU_SIDE_W-1:0]  side_out
);

  localparam       PERIOD     = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam       LAST       = PERIOD - 1;
  localparam [1:0] LAST_PHASE = LAST[1:0];

  generate
    if (NUM_MULTIPLIERS != 2 && NUM_MULTIPLIERS != 3) begin : g_unsupported
      efu_recon_side_needs_two_or_three_multipliers u_unsupported ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Slot count
  // --------------------------------------------------------------------------

  // The count stands at 0 until the first element after reset, which aligns
  // its phase with the element phase. It then runs until the next reset,
  // because a pause would move the read of an element already stored.
  reg       running;
  reg [1:0] phase;
  reg [1:0] slot;

  wire start;

  assign start = running | red_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= 2'd0;
      slot    <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      phase   <= (phase == LAST_PHASE) ? 2'd0 : phase + 2'd1;
      slot    <= (phase == LAST_PHASE) ? slot + 2'd1 : slot;
    end
  end

  wire       period_start;
  wire       period_end;
  wire [1:0] read_slot;

  assign period_start = (phase == 2'd0);
  assign period_end   = (phase == LAST_PHASE);

  // The copy falls in the last cycle of the period before the element's
  // slot comes round again, while the count is still one slot behind.
  assign read_slot = slot + 2'd1;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  reg [`EFU_SIDE_W-1:0] entry0;
  reg [`EFU_SIDE_W-1:0] entry1;
  reg [`EFU_SIDE_W-1:0] entry2;
  reg [`EFU_SIDE_W-1:0] entry3;

  wire [3:0] write_enable;
  wire [3:0] entry_clk;

  assign write_enable[0] = red_valid & period_start & (slot == 2'd0);
  assign write_enable[1] = red_valid & period_start & (slot == 2'd1);
  assign write_enable[2] = red_valid & period_start & (slot == 2'd2);
  assign write_enable[3] = red_valid & period_start & (slot == 2'd3);

  efu_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  efu_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  efu_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[2])
  );

  efu_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[3])
  );

  always @(posedge entry_clk[0]) begin
    entry0 <= red_side;
  end

  always @(posedge entry_clk[1]) begin
    entry1 <= red_side;
  end

  always @(posedge entry_clk[2]) begin
    entry2 <= red_side;
  end

  always @(posedge entry_clk[3]) begin
    entry3 <= red_side;
  end

  // --------------------------------------------------------------------------
  // Read port, edge 6 + 4P - 1
  // --------------------------------------------------------------------------

  reg [`EFU_SIDE_W-1:0] read_data;
  reg [`EFU_SIDE_W-1:0] side_q;
  wire                  read_clk;

  always @(*) begin
    case (read_slot)
      2'd0:    read_data = entry0;
      2'd1:    read_data = entry1;
      2'd2:    read_data = entry2;
      default: read_data = entry3;
    endcase
  end

  efu_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (period_end),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    side_q <= read_data;
  end

  assign side_out = side_q;

endmodule
