// ----------------------------------------------------------------------------
// reduce_side_check.sv : reduction sends only side-band words in bound
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module reduce_side_check (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        admit,
  input wire [63:0] op_data,
  input wire [2:0]  op_func,
  input wire [7:0]  op_tag,
  input wire [10:0] oor_threshold
);

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  wire                   red_valid;
  wire [55:0]            red_t;
  wire [7:0]             red_coef_index;
  wire [7:0]             red_const_index;
  wire [`EFU_SIDE_W-1:0] red_side;
  /* verilator lint_on UNUSEDSIGNAL */

  efu_reduce u_reduce (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .admit           (admit),
    .op_data         (op_data),
    .op_func         (op_func),
    .op_tag          (op_tag),
    .oor_threshold   (oor_threshold),
    .red_valid       (red_valid),
    .red_t           (red_t),
    .red_coef_index  (red_coef_index),
    .red_const_index (red_const_index),
    .red_side        (red_side)
  );

  // --------------------------------------------------------------------------
  // Bound
  // --------------------------------------------------------------------------

  // TIGHT raises the floor above the lowest offset that the sine
  // pass-through sends, so that the check must fail.
`ifdef TIGHT
  localparam integer FLOOR = -1072;
`else
  localparam integer FLOOR = -1076;
`endif

  wire in_bound;

  side_bound #(
    .FLOOR (FLOOR)
  ) u_bound (
    .side     (red_side),
    .in_bound (in_bound)
  );

  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (!first_cycle && red_valid) begin
      assert (in_bound);
    end
  end

endmodule
