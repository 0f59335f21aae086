// ----------------------------------------------------------------------------
// efu.v : Tamarack-EFU elementary-function unit, top level
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module efu #(
  parameter NUM_MULTIPLIERS = 3
) (
  // core clock and reset
  input  wire        clk,
  input  wire        rst_n,

  // operand port
  input  wire        op_valid,
  output wire        op_ready,
  input  wire [63:0] op_data,
  input  wire [2:0]  op_func,
  input  wire [7:0]  op_tag,

  // result port
  output wire        res_valid,
  output wire        res_oor,
  output wire [63:0] res_data,
  output wire [4:0]  res_flags,
  output wire [7:0]  res_tag,

  // register port
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  // scan
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire core_rst_async_n;
  wire core_rst_n;
  wire core_rst_clocked_n;
  wire reg_rst_async_n;
  wire reg_rst_sync_n;

  efu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .scan_mode     (scan_mode),
    .reset_async_n   (core_rst_async_n),
    .reset_n         (core_rst_n),
    .reset_clocked_n (core_rst_clocked_n)
  );

  efu_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .reset_in_n    (reg_rst_n),
    .scan_mode     (scan_mode),
    .reset_async_n   (reg_rst_async_n),
    .reset_n         (reg_rst_sync_n),
    .reset_clocked_n ()
  );

  // --------------------------------------------------------------------------
  // Out-of-range threshold
  // --------------------------------------------------------------------------

  // biased exponent of 2^20
  wire [10:0] oor_threshold;

  efu_tie_const #(
    .VALUE (11'd1043)
  ) u_oor_threshold (
    .value (oor_threshold)
  );

  // --------------------------------------------------------------------------
  // Admission, schedule and multiplier array
  // --------------------------------------------------------------------------

  wire                  op_ready_q;
  wire                  admit;
  wire [1:0]            phase;
  wire                  red_valid;
  wire [55:0]           red_t;
  wire [7:0]            red_coef_index;
  wire [7:0]            red_const_index;
  wire [`EFU_SIDE_W-1:0] red_side;
  wire [63:0]           tab_c0;
  wire [55:0]           tab_c1;
  wire [63:0]           tab_c2;
  wire [55:0]           tab_c3;
  wire [63:0]           tab_c4;
  wire [55:0]           tab_c5;
  wire [23:0]           tab_c6;
  wire [63:0]           tab_const_hi;
  wire [63:0]           tab_const_lo;
  wire                  arr_p_valid;
  wire [63:0]           arr_p;

  efu_array #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_array (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_ready_q  (op_ready_q),
    .admit       (admit),
    .phase       (phase),
    .red_valid   (red_valid),
    .red_t       (red_t),
    .tab_c0      (tab_c0),
    .tab_c1      (tab_c1),
    .tab_c2      (tab_c2),
    .tab_c3      (tab_c3),
    .tab_c4      (tab_c4),
    .tab_c5      (tab_c5),
    .tab_c6      (tab_c6),
    .arr_p_valid (arr_p_valid),
    .arr_p       (arr_p)
  );

  // The ready register is cut at once by the asynchronously asserted reset,
  // so no operand is taken in the part-cycle after rst_n falls.
  assign op_ready = op_ready_q & core_rst_async_n;

  // --------------------------------------------------------------------------
  // Classify and reduction
  // --------------------------------------------------------------------------

  efu_reduce u_reduce (
    .clk             (clk),
    .rst_n           (core_rst_n),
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
  // Coefficient and constant tables, register port
  // --------------------------------------------------------------------------

  wire        acc_rst_n;
  wire        acc_valid;
  wire        acc_we;
  wire [15:0] acc_addr;
  wire [31:0] acc_wdata;
  wire        acc_done;
  wire [31:0] acc_rdata;
  wire        acc_staged;
  wire        stage_error;

  efu_tables #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_tables (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_rst_n     (core_rst_clocked_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .phase           (phase),
    .red_valid       (red_valid),
    .red_coef_index  (red_coef_index),
    .red_const_index (red_const_index),
    .tab_c0          (tab_c0),
    .tab_c1          (tab_c1),
    .tab_c2          (tab_c2),
    .tab_c3          (tab_c3),
    .tab_c4          (tab_c4),
    .tab_c5          (tab_c5),
    .tab_c6          (tab_c6),
    .tab_const_hi    (tab_const_hi),
    .tab_const_lo    (tab_const_lo),
    .acc_rst_n       (acc_rst_n),
    .acc_valid       (acc_valid),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .acc_staged      (acc_staged),
    .stage_error     (stage_error)
  );

  efu_regport u_regport (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_async_n  (reg_rst_async_n),
    .reg_rst_n        (reg_rst_sync_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .acc_rst_n        (acc_rst_n),
    .acc_valid        (acc_valid),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .acc_staged       (acc_staged),
    .stage_error      (stage_error)
  );

  // --------------------------------------------------------------------------
  // Reconstruction and result port
  // --------------------------------------------------------------------------

  efu_recon #(
    .NUM_MULTIPLIERS (NUM_MULTIPLIERS)
  ) u_recon (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .red_valid    (red_valid),
    .red_side     (red_side),
    .arr_p_valid  (arr_p_valid),
    .arr_p        (arr_p),
    .tab_const_hi (tab_const_hi),
    .tab_const_lo (tab_const_lo),
    .res_valid    (res_valid),
    .res_oor      (res_oor),
    .res_data     (res_data),
    .res_flags    (res_flags),
    .res_tag      (res_tag)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, which also puts the scan_mode gate
  // in front of each output.
  assign scan_out = 9'b0;

endmodule
