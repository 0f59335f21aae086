Stepping B: out-of-range threshold 2^17 and the sticky out-of-range status bit

diff --git a/rtl/efu.v b/rtl/efu.v
index fb38ae8..b7e0772 100644
--- a/rtl/efu.v
+++ b/rtl/efu.v
@@ -74,11 +74,11 @@ module efu #(
   // Out-of-range threshold
   // --------------------------------------------------------------------------
 
-  // biased exponent of 2^20
+  // biased exponent of 2^17
   wire [10:0] oor_threshold;
 
   efu_tie_const #(
-    .VALUE (11'd1043)
+    .VALUE (11'd1040)
   ) u_oor_threshold (
     .value (oor_threshold)
   );
@@ -200,6 +200,11 @@ module efu #(
     .stage_error     (stage_error)
   );
 
+  // a result leaving with res_oor sets the sticky status bit
+  wire oor_set;
+
+  assign oor_set = res_valid & res_oor;
+
   efu_regport u_regport (
     .clk              (clk),
     .rst_n            (core_rst_n),
@@ -221,7 +226,8 @@ module efu #(
     .acc_done         (acc_done),
     .acc_rdata        (acc_rdata),
     .acc_staged       (acc_staged),
-    .stage_error      (stage_error)
+    .stage_error      (stage_error),
+    .oor_set          (oor_set)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/efu_regport.v b/rtl/efu_regport.v
index f250b21..956c0fc 100644
--- a/rtl/efu_regport.v
+++ b/rtl/efu_regport.v
@@ -27,7 +27,10 @@ module efu_regport (
   input  wire        acc_done,
   input  wire [31:0] acc_rdata,
   input  wire        acc_staged,
-  input  wire        stage_error
+  input  wire        stage_error,
+
+  // out-of-range result
+  input  wire        oor_set
 );
 
   // --------------------------------------------------------------------------
@@ -142,12 +145,14 @@ module efu_regport (
 
   wire        status_select;
   wire        status_clear;
-  wire        oor_sticky;
+  wire        oor_clear;
   wire [31:0] status_word;
   reg         stage_error_flag;
+  reg         oor_sticky;
 
   assign status_select = (acc_addr == 16'h0000);
   assign status_clear  = complete & acc_we & status_select & acc_wdata[0];
+  assign oor_clear     = complete & acc_we & status_select & acc_wdata[1];
 
   // set wins over a clear in the same cycle
   always @(posedge clk) begin
@@ -160,10 +165,18 @@ module efu_regport (
     end
   end
 
-  // Bit 1 is reserved for the out-of-range sticky bit of stepping B, which
-  // connects a spare flop here. The holding and read data flops of the bit
-  // already exist because table reads use them.
-  assign oor_sticky  = 1'b0;
+  // Held in a spare flop, which has no reset pin, so the core reset enters
+  // through its data input. A set wins over a clear in the same cycle.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      oor_sticky <= 1'b0;
+    end else if (oor_set) begin
+      oor_sticky <= 1'b1;
+    end else if (oor_clear) begin
+      oor_sticky <= 1'b0;
+    end
+  end
+
   assign status_word = {29'b0, acc_staged, oor_sticky, stage_error_flag};
 
   // --------------------------------------------------------------------------
