// ----------------------------------------------------------------------------
// efu_reset_sync.v : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module efu_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire scan_mode,
  output wire reset_async_n,
  output wire reset_n,
  output wire reset_clocked_n
);

  reg stage1;
  reg stage2;
  reg stage3;

  // asserted asynchronously, released on clk
  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Both edges of this copy fall on clk edges. It drives every synchronous
  // reset and the table write gating, so an asynchronous reset edge never
  // lands inside a macro's setup or hold window.
  always @(posedge clk) begin
    stage3 <= stage2;
  end

  // Scan bypass on fixed cells. Synthesis built the multiplexer with a
  // consensus term, which left a structural path from the raw reset pin
  // into the logic that case analysis on scan_mode cannot cut.
  wire scan_mode_n;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_async_select (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (reset_async_n)
  );

  AO22x1_ASAP7_75t_L u_sync_select (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (scan_mode_n),
    .B2 (stage3),
    .Y  (reset_n)
  );

  // Without the scan bypass, so that no path from the reset pin reaches
  // the logic it gates but through a register.
  assign reset_clocked_n = stage3;

endmodule
