// ----------------------------------------------------------------------------
// efu_recon_side.v : four-entry side-band store, edge 5 to 21
// ----------------------------------------------------------------------------

`include "efu_side.vh"

// Elements arrive a multiple of 4 cycles apart. An entry is written in the
// first cycle of its element (edge 6) and copied to the output register 15
// cycles later (edge 21), one edge before the next element to use the slot
// writes it.
module efu_recon_side (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    red_valid,
  input  wire [`EFU_SIDE_W-1:0]  red_side,
  output wire [`EFU_SIDE_W-1:0]  side_out
);

  // --------------------------------------------------------------------------
  // Slot count
  // --------------------------------------------------------------------------

  // The count stands at 0 until the first element after reset, which aligns
  // its low bits with the element phase. It then runs until the next reset,
  // because a pause would move the read of an element already stored.
  reg       running;
  reg [3:0] slot_count;

  wire start;

  assign start = running | red_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      slot_count <= 4'd0;
    end else begin
      running    <= start;
      slot_count <= start ? slot_count + 4'd1 : slot_count;
    end
  end

  wire       period_start;
  wire       period_end;
  wire [1:0] slot;
  wire [1:0] read_slot;

  assign period_start = (slot_count[1:0] == 2'd0);
  assign period_end   = (slot_count[1:0] == 2'd3);
  assign slot         = slot_count[3:2];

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
  // Read port, edge 21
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
