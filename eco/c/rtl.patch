Stepping C: CONTROL.OOR_HIGH at 0x0001 selects the out-of-range threshold, 2^17 or 2^20

diff --git a/rtl/efu.v b/rtl/efu.v
index b7e0772..0b9bc75 100644
--- a/rtl/efu.v
+++ b/rtl/efu.v
@@ -74,15 +74,21 @@ module efu #(
   // Out-of-range threshold
   // --------------------------------------------------------------------------
 
-  // biased exponent of 2^17
+  // Biased exponent of 2^17, or of 2^20 with CONTROL.OOR_HIGH set. The two
+  // differ only in bits 1 and 0, which come from the register instead of
+  // their tie cells, so the operand's path through the compare is unchanged.
+  wire [10:0] oor_threshold_tied;
   wire [10:0] oor_threshold;
+  wire        oor_high;
 
   efu_tie_const #(
     .VALUE (11'd1040)
   ) u_oor_threshold (
-    .value (oor_threshold)
+    .value (oor_threshold_tied)
   );
 
+  assign oor_threshold = {oor_threshold_tied[10:2], oor_high, oor_high};
+
   // --------------------------------------------------------------------------
   // Admission, schedule and multiplier array
   // --------------------------------------------------------------------------
@@ -227,7 +233,8 @@ module efu #(
     .acc_rdata        (acc_rdata),
     .acc_staged       (acc_staged),
     .stage_error      (stage_error),
-    .oor_set          (oor_set)
+    .oor_set          (oor_set),
+    .oor_high         (oor_high)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/efu_regport.v b/rtl/efu_regport.v
index 956c0fc..4458e13 100644
--- a/rtl/efu_regport.v
+++ b/rtl/efu_regport.v
@@ -30,7 +30,10 @@ module efu_regport (
   input  wire        stage_error,
 
   // out-of-range result
-  input  wire        oor_set
+  input  wire        oor_set,
+
+  // out-of-range threshold select
+  output wire        oor_high
 );
 
   // --------------------------------------------------------------------------
@@ -179,6 +182,32 @@ module efu_regport (
 
   assign status_word = {29'b0, acc_staged, oor_sticky, stage_error_flag};
 
+  // --------------------------------------------------------------------------
+  // Control register
+  // --------------------------------------------------------------------------
+
+  wire        control_select;
+  wire        control_write;
+  wire [31:0] control_word;
+  reg         oor_high_flag;
+
+  assign control_select = (acc_addr == 16'h0001);
+  assign control_write  = complete & acc_we & control_select;
+
+  // Held in a spare flop, so the core reset enters through its data input.
+  // The completed access is low during the reset, so the write term needs
+  // no reset of its own.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      oor_high_flag <= 1'b0;
+    end else if (control_write) begin
+      oor_high_flag <= acc_wdata[0];
+    end
+  end
+
+  assign oor_high     = oor_high_flag;
+  assign control_word = {31'b0, control_select & oor_high_flag};
+
   // --------------------------------------------------------------------------
   // Read holding register (clk)
   // --------------------------------------------------------------------------
@@ -193,9 +222,11 @@ module efu_regport (
     .gated_clk   (hold_clk)
   );
 
-  // no reset, so a read acknowledged before a core reset keeps its word
+  // No reset, so a read acknowledged before a core reset keeps its word.
+  // The tables return 0 at every address outside them, so CONTROL is ORed
+  // into their word.
   always @(posedge hold_clk) begin
-    hold_data <= status_select ? status_word : acc_rdata;
+    hold_data <= status_select ? status_word : (acc_rdata | control_word);
   end
 
   // --------------------------------------------------------------------------
