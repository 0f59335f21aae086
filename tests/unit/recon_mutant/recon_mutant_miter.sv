// ----------------------------------------------------------------------------
// recon_mutant_miter.sv : reconstruction against its trailing-zero mutant
// ----------------------------------------------------------------------------

`include "efu_side.vh"

module recon_mutant_miter (
  input wire                   clk,
  input wire                   rst_n,
  input wire                   scan_en,
  input wire                   red_valid,
  input wire [`EFU_SIDE_W-1:0] red_side,
  input wire                   arr_p_valid,
  input wire [63:0]            arr_p,
  input wire [63:0]            tab_const_hi,
  input wire [63:0]            tab_const_lo
);

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  wire        original_valid;
  wire        original_oor;
  wire [63:0] original_data;
  wire [4:0]  original_flags;
  wire [7:0]  original_tag;

  efu_recon u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .red_valid    (red_valid),
    .red_side     (red_side),
    .arr_p_valid  (arr_p_valid),
    .arr_p        (arr_p),
    .tab_const_hi (tab_const_hi),
    .tab_const_lo (tab_const_lo),
    .res_valid    (original_valid),
    .res_oor      (original_oor),
    .res_data     (original_data),
    .res_flags    (original_flags),
    .res_tag      (original_tag)
  );

  wire        mutant_valid;
  wire        mutant_oor;
  wire [63:0] mutant_data;
  wire [4:0]  mutant_flags;
  wire [7:0]  mutant_tag;

  efu_recon u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .red_valid    (red_valid),
    .red_side     (red_side),
    .arr_p_valid  (arr_p_valid),
    .arr_p        (arr_p),
    .tab_const_hi (tab_const_hi),
    .tab_const_lo (tab_const_lo),
    .res_valid    (mutant_valid),
    .res_oor      (mutant_oor),
    .res_data     (mutant_data),
    .res_flags    (mutant_flags),
    .res_tag      (mutant_tag)
  );

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // Both copies start in reset with the same result registers. Only the
  // mutated cone has registers of its own in each copy.
  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (original_data == mutant_data);
      assume (original_flags == mutant_flags);
      assume (original_oor == mutant_oor);
      assume (original_tag == mutant_tag);
    end
  end

  // --------------------------------------------------------------------------
  // Side-band constraint
  // --------------------------------------------------------------------------

  // The side-band store is replaced by side_passthrough.v, so the word that
  // is taken with p is red_side in the cycle of arr_p_valid.
  wire side_in_bound;

  side_bound u_bound (
    .side     (red_side),
    .in_bound (side_in_bound)
  );

`ifndef UNCONSTRAINED
  always @* begin
    if (arr_p_valid) begin
      assume (side_in_bound);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Results are compared whenever res_valid is high. With scan_en high the
  // stages also load cycles without an element, whose side-band is not
  // bounded, so the outputs between results are compared only while
  // scan_en has stayed low since the start.
  reg functional = 1'b1;

  always @(posedge clk) begin
    if (scan_en) begin
      functional <= 1'b0;
    end
  end

  wire outputs_equal;

  assign outputs_equal = (original_valid == mutant_valid)
                       & (original_data == mutant_data)
                       & (original_flags == mutant_flags)
                       & (original_oor == mutant_oor)
                       & (original_tag == mutant_tag);

  always @* begin
    if (!first_cycle) begin
      assert (original_valid == mutant_valid);
    end
    if (!first_cycle && original_valid) begin
      assert (original_data == mutant_data);
      assert (original_flags == mutant_flags);
      assert (original_oor == mutant_oor);
      assert (original_tag == mutant_tag);
    end
    if (functional && !scan_en) begin
      assert (outputs_equal);
    end
  end

endmodule
