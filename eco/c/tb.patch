Stepping C testbench: CONTROL.OOR_HIGH, the oor_c set and the threshold select across writes, resets and scan exit

diff --git a/tb/efu_tb.sv b/tb/efu_tb.sv
index dfe554b..e68d6e1 100644
--- a/tb/efu_tb.sv
+++ b/tb/efu_tb.sv
@@ -28,14 +28,18 @@ module efu_tb;
   localparam int          BURST_OPERANDS   = 30;
   localparam int          FIRST_ACK_EDGE   = 8;
   localparam int          OOR_EXPONENT     = 1040;
+  localparam int          HIGH_EXPONENT    = 1043;
   localparam int          SWEEP_LEAD       = 8;
   localparam int          SWEEP_MARGIN_PS  = 50;
+  localparam int          WINDOW_STRIDE    = 8;
 
   localparam logic [15:0] STATUS_ADDRESS   = 16'h0000;
+  localparam logic [15:0] CONTROL_ADDRESS  = 16'h0001;
   localparam logic [15:0] TABLE_BASE       = 16'h2000;
   localparam logic [31:0] STAGE_ERROR      = 32'h0000_0001;
   localparam logic [31:0] OOR_STICKY       = 32'h0000_0002;
   localparam logic [31:0] STAGED           = 32'h0000_0004;
+  localparam logic [31:0] OOR_HIGH         = 32'h0000_0001;
   localparam logic [63:0] DEFAULT_NAN      = 64'h7FF8_0000_0000_0000;
   localparam logic [4:0]  FLAG_INVALID     = 5'b10000;
   localparam logic [63:0] END_MARK         = 64'hFFFF_FFFF_FFFF_FFFF;
@@ -228,6 +232,13 @@ module efu_tb;
   string       set_names [$];
   int          set_firsts [$];
 
+  // The oor_b and oor_c sets hold the same operands in the same order,
+  // evaluated at 2^17 and at 2^20.
+  int          low_first     = -1;
+  int          high_first    = -1;
+  int          pair_count    = 0;
+  int          between [$];
+
   logic [63:0] table_memory  [0:TABLE_COUNT*TABLE_ENTRIES-1];
   logic [63:0] stored_word   [0:TABLE_COUNT*TABLE_ENTRIES-1];
   logic        coef_loaded   [0:TABLE_ENTRIES-1];
@@ -291,18 +302,20 @@ module efu_tb;
     $readmemh(path, table_memory);
   endtask
 
-  // The sets other than oor_b were made for stepping A's threshold. A sin or
-  // cos operand between the two thresholds is out of range here, so it is
-  // expected back unchanged through the identity set and the zero constant.
+  // The sets other than oor_b and oor_c were made for stepping A's
+  // threshold. A sin or cos operand between the two thresholds is out of
+  // range here, so it is expected back unchanged through the identity set
+  // and the zero constant. The oor_c set stays at 2^20, for OOR_HIGH set.
   task automatic apply_threshold(input string name, input int first, input int count);
-    int          moved = 0;
+    int          moved     = 0;
+    int          threshold = name == "oor_c" ? HIGH_EXPONENT : OOR_EXPONENT;
     logic [63:0] operand;
     logic        sine_or_cosine;
     logic        oor;
     for (int v = first; v < first + count; v++) begin
       operand        = vector_operand(v);
       sine_or_cosine = vector_func(v) == 3'd2 || vector_func(v) == 3'd3;
-      oor            = sine_or_cosine && operand[62:52] != 11'h7FF && int'(operand[62:52]) >= OOR_EXPONENT;
+      oor            = sine_or_cosine && operand[62:52] != 11'h7FF && int'(operand[62:52]) >= threshold;
       if (oor === vector_oor(v))
         continue;
       moved++;
@@ -319,7 +332,7 @@ module efu_tb;
       end
     end
     if (moved > 0)
-      $display("%0d vectors of %s changed sides at biased exponent %0d", moved, name, OOR_EXPONENT);
+      $display("%0d vectors of %s changed sides at biased exponent %0d", moved, name, threshold);
   endtask
 
   // append a vector set; vectors end at the first function word of all ones
@@ -387,6 +400,7 @@ module efu_tb;
     logic        may_drop;
     logic [63:0] cut_edge;
     logic        in_burst;
+    logic        either;
   } element_t;
 
   element_t    in_flight [$];
@@ -418,6 +432,9 @@ module efu_tb;
   longint      burst_results [$];
   longint      oor_results      = 0;
   longint      oor_in_reset     = 0;
+  logic        accept_either    = 1'b0;
+  longint      either_edges [$];
+  logic        either_high [$];
 
   task automatic capture(input longint sample_edge);
     element_t element;
@@ -428,6 +445,7 @@ module efu_tb;
     element.may_drop    = 1'b0;
     element.cut_edge    = 0;
     element.in_burst    = burst_active;
+    element.either      = accept_either;
     if (op_func !== vector_func(offer_vector) || op_data !== vector_operand(offer_vector))
       fail("bench fault: the offered operand is not the vector's");
     in_flight.push_back(element);
@@ -475,6 +493,17 @@ module efu_tb;
     logic [63:0] result  = vector_result(v);
     logic [4:0]  flags   = vector_flags(v);
     logic        oor     = vector_oor(v);
+
+    // an operand between the thresholds, compared against either of them
+    if (element.either) begin
+      v      = threshold_vector(v, res_oor !== 1'b1);
+      result = vector_result(v);
+      flags  = vector_flags(v);
+      oor    = vector_oor(v);
+      either_edges.push_back(element.edge_number);
+      either_high.push_back(res_oor !== 1'b1);
+    end
+
     if (latency != LATENCY)
       fail($sformatf("%s: result after %0d cycles, not %0d", vector_label(v), latency, LATENCY));
     if (element.may_drop && sample_edge >= element.cut_edge)
@@ -607,6 +636,7 @@ module efu_tb;
   int          write_data_checks  = 0;
   longint      register_req_edge  = 0;
   realtime     ack_edge_time      = 0.0;
+  realtime     request_edge_time  = 0.0;
 
   // Until the port has seen the crossed acknowledge low after its reset, it
   // takes no request, so the first reg_ack comes at the eighth reg_clk edge
@@ -700,6 +730,8 @@ module efu_tb;
       @(posedge reg_sample);
       if (register_abandoned)
         return;
+      if (waited == 0)
+        request_edge_time = $realtime + STROBE_PS * 1ps;
       waited++;
       if (waited > REGISTER_TIMEOUT) begin
         fail($sformatf("no reg_ack for the access to %h", address));
@@ -1205,7 +1237,7 @@ module efu_tb;
 
   task automatic run_tables();
     int          entries [8] = '{0, 1, 2, 85, 128, 170, 254, 255};
-    logic [15:0] unmapped [10] = '{16'h0001, 16'h0002, 16'h1FFF, 16'h3200, 16'h3201, 16'h3400,
+    logic [15:0] unmapped [10] = '{16'h0003, 16'h0002, 16'h1FFF, 16'h3200, 16'h3201, 16'h3400,
                                    16'h6000, 16'hA000, 16'hE001, 16'hFFFF};
     int          first;
     int          count;
@@ -1526,6 +1558,7 @@ module efu_tb;
     int          entries [3] = '{3, 77, 200};
     logic [31:0] status;
     logic        done;
+    int          errors;
 
     for (int t = 0; t < TABLE_COUNT; t++)
       foreach (entries[i])
@@ -1534,6 +1567,10 @@ module efu_tb;
     pick_distinct(first, count, 3, picked);
     foreach (picked[i])
       load_tables_for(picked[i], 1);
+    load_threshold_sets();
+    load_tables_for(low_first + between[0], 1);
+    register_write(CONTROL_ADDRESS, OOR_HIGH);
+    register_expect(CONTROL_ADDRESS, OOR_HIGH, "CONTROL before scan");
 
     // shift
     @(posedge clk_drive);
@@ -1576,8 +1613,14 @@ module efu_tb;
         check_table_word(t, vector_const(picked[i]));
     end
     register_expect(STATUS_ADDRESS, 32'b0, "STATUS after scan exit");
+    errors = error_count;
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after scan exit");
+    run_list('{low_first + between[0]}, SPACED);
+    clear_sticky("after scan exit");
+    report_check("scan exit through a core reset leaves OOR_HIGH 0 and the threshold at 2^17", errors);
     foreach (picked[i])
       run_vectors(picked[i], 1, SPACED);
+    register_write(CONTROL_ADDRESS, OOR_HIGH);
 
     // scan capture, register port out of reset
     @(posedge clk_drive);
@@ -1621,6 +1664,9 @@ module efu_tb;
     rst_n = 1'b1;
     repeat (8) @(posedge clk_drive);
     register_expect(STATUS_ADDRESS, 32'b0, "STATUS after leaving scan capture");
+    errors = error_count;
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after leaving scan capture");
+    report_check("scan capture left through a core reset leaves OOR_HIGH 0", errors);
   endtask
 
   // Saturated results over a window of at least WORKLOAD_WINDOW, first with
@@ -2122,6 +2168,537 @@ module efu_tb;
     report_check("OOR_STICKY across core resets", errors);
   endtask
 
+  // ==========================================================================
+  // Out-of-range threshold select
+  // ==========================================================================
+
+  function automatic int threshold_vector(input int v, input logic high);
+    int position = v >= high_first && v < high_first + pair_count ? v - high_first : v - low_first;
+    return (high ? high_first : low_first) + position;
+  endfunction
+
+  task automatic load_threshold_sets();
+    int count;
+    load_vector_set("oor_b", low_first, pair_count);
+    load_vector_set("oor_c", high_first, count);
+    if (count != pair_count)
+      fail($sformatf("bench fault: oor_b holds %0d vectors and oor_c %0d", pair_count, count));
+    between.delete();
+    for (int i = 0; i < pair_count && i < count; i++) begin
+      if (vector_func(low_first + i) !== vector_func(high_first + i) ||
+          vector_operand(low_first + i) !== vector_operand(high_first + i))
+        fail($sformatf("bench fault: oor_b and oor_c differ at vector %0d", i));
+      else if (vector_oor(low_first + i) && !vector_oor(high_first + i))
+        between.push_back(i);
+    end
+    $display("%0d operands lie between the thresholds", between.size());
+    if (between.size() < 4)
+      fail("bench fault: too few operands between the thresholds");
+  endtask
+
+  function automatic int between_vector(input int i, input logic high);
+    return (high ? high_first : low_first) + between[i % between.size()];
+  endfunction
+
+  function automatic logic [31:0] control_word(input logic high);
+    return high ? OOR_HIGH : 32'b0;
+  endfunction
+
+  // first clk edge at or after a time
+  function automatic longint core_edge_from(input realtime moment);
+    return core_edge_at(moment - 1ps) + 1;
+  endfunction
+
+  task automatic check_edge_operands(input int first, input int count);
+    logic [63:0] edges [4] = '{64'h40FF_FFFF_FFFF_FFFF, 64'h4100_0000_0000_0000,
+                               64'h412F_FFFF_FFFF_FFFF, 64'h4130_0000_0000_0000};
+    logic        found;
+    for (int func = 2; func <= 3; func++) begin
+      for (int sign = 0; sign <= 1; sign++) begin
+        foreach (edges[i]) begin
+          found = 1'b0;
+          for (int v = first; v < first + count; v++)
+            if (vector_func(v) == 3'(func) && vector_operand(v) == {1'(sign), edges[i][62:0]})
+              found = 1'b1;
+          if (!found)
+            fail($sformatf("bench fault: func %0d operand %h is missing from the threshold sets", func,
+                           {1'(sign), edges[i][62:0]}));
+        end
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Register, thresholds and STATUS
+  // --------------------------------------------------------------------------
+
+  task automatic control_register();
+    logic [31:0] data;
+    logic        done;
+    int          errors = error_count;
+
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after reset");
+    register_write(CONTROL_ADDRESS, OOR_HIGH);
+    register_expect(CONTROL_ADDRESS, OOR_HIGH, "CONTROL after writing 1");
+    register_write(CONTROL_ADDRESS, 32'b0);
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after writing 0");
+    register_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
+    register_expect(CONTROL_ADDRESS, OOR_HIGH, "CONTROL after writing all ones");
+
+    // reads that drive the other value on reg_wdata
+    register_access(1'b0, CONTROL_ADDRESS, 32'b0, data, done);
+    if (!done || data !== OOR_HIGH)
+      fail($sformatf("CONTROL read with write data 0 returned %h", data));
+    register_expect(CONTROL_ADDRESS, OOR_HIGH, "CONTROL after a read with write data 0");
+    register_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after writing all ones but bit 0");
+    register_access(1'b0, CONTROL_ADDRESS, 32'hFFFF_FFFF, data, done);
+    if (!done || data !== 32'b0)
+      fail($sformatf("CONTROL read with write data all ones returned %h", data));
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after a read with write data all ones");
+    register_write(CONTROL_ADDRESS, 32'h0000_0002);
+    register_expect(CONTROL_ADDRESS, 32'b0, "CONTROL after writing bit 1");
+    report_check("CONTROL resets to 0, reads back 0 and 1, and all ones read back as 00000001", errors);
+  endtask
+
+  task automatic control_thresholds();
+    int first;
+    int count;
+    int generated;
+    int list [$];
+    int errors;
+
+    // oor_b with the bit clear
+    errors = error_count;
+    check_edge_operands(low_first, pair_count);
+    register_write(CONTROL_ADDRESS, 32'b0);
+    run_vectors(low_first, pair_count, MIXED);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after the oor_b set with OOR_HIGH 0");
+    clear_sticky("after the oor_b set with OOR_HIGH 0");
+    report_check("sin and cos, 2^16 to 2^21 and both sides of 2^17 and 2^20, OOR_HIGH 0: oor_b results", errors);
+
+    // oor_c with the bit set
+    errors = error_count;
+    register_write(CONTROL_ADDRESS, OOR_HIGH);
+    run_vectors(high_first, pair_count, MIXED);
+    run_vectors(high_first, pair_count, HELD);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after the oor_c set with OOR_HIGH 1");
+    clear_sticky("after the oor_c set with OOR_HIGH 1");
+    report_check("sin and cos, 2^16 to 2^21 and both sides of 2^17 and 2^20, OOR_HIGH 1: oor_c results", errors);
+
+    // exp and log with the bit set, above 2^17 included
+    errors = error_count;
+    load_vector_set("exp", first, count);
+    load_tables_for(first, 20);
+    run_vectors(first, 20, MIXED);
+    load_vector_set("log", first, count);
+    load_tables_for(first, 20);
+    run_vectors(first, 20, MIXED);
+    generated = vector_count;
+    for (int func = 0; func <= 1; func++)
+      for (int exponent = OOR_EXPONENT; exponent <= HIGH_EXPONENT; exponent++)
+        add_vector(3'(func), {1'b0, 11'(exponent), 20'(random_word()), random_word()}, 1'b0, 64'b0, 5'b0, 1'b0);
+    run_vectors(generated, vector_count - generated, MIXED);
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after exp and log with OOR_HIGH 1");
+    report_check("exp and log with OOR_HIGH 1: results, flags and res_oor unchanged", errors);
+
+    // OOR_STICKY under both values
+    errors = error_count;
+    foreach (between[i])
+      list.push_back(between_vector(i, 1'b1));
+    run_list(list, MIXED);
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after operands between the thresholds with OOR_HIGH 1");
+    register_write(CONTROL_ADDRESS, 32'b0);
+    run_list('{between_vector(0, 1'b0)}, SPACED);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after an operand between the thresholds with OOR_HIGH 0");
+    clear_sticky("after an operand between the thresholds");
+    report_check("an operand between the thresholds sets OOR_STICKY with OOR_HIGH 0 and not with 1", errors);
+  endtask
+
+  task automatic control_status();
+    logic [31:0] values [6] = '{32'hFFFF_FFFF, 32'h0000_0003, 32'h0000_0002, 32'h0000_0001, 32'h0000_0000,
+                                32'hFFFF_FFFE};
+    logic [31:0] clears [3] = '{32'hFFFF_FFFF, STAGE_ERROR, OOR_STICKY};
+    int          errors     = error_count;
+
+    // STATUS writes against both values
+    for (int high = 1; high >= 0; high--) begin
+      register_write(CONTROL_ADDRESS, control_word(high));
+      foreach (clears[i]) begin
+        register_write(STATUS_ADDRESS, clears[i]);
+        register_expect(CONTROL_ADDRESS, control_word(high), $sformatf("CONTROL after writing %h to STATUS",
+                                                                        clears[i]));
+      end
+    end
+
+    // CONTROL writes with both STATUS bits set
+    run_list('{between_vector(1, 1'b0)}, SPACED);
+    register_write(table_address(8, 0, 1), random_word());
+    register_expect(STATUS_ADDRESS, STAGE_ERROR | OOR_STICKY, "STATUS with both bits set");
+    foreach (values[i]) begin
+      register_write(CONTROL_ADDRESS, values[i]);
+      register_expect(STATUS_ADDRESS, STAGE_ERROR | OOR_STICKY, $sformatf("STATUS after writing %h to CONTROL",
+                                                                           values[i]));
+      register_expect(CONTROL_ADDRESS, control_word(values[i][0]), $sformatf("CONTROL after writing %h",
+                                                                              values[i]));
+    end
+    register_write(STATUS_ADDRESS, STAGE_ERROR | OOR_STICKY);
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after clearing both bits");
+    report_check("STATUS writes leave CONTROL, CONTROL writes leave STAGE_ERROR and OOR_STICKY set", errors);
+  endtask
+
+  // Every address one bit away from CONTROL, and 0x0002. 0x0000 is STATUS,
+  // checked above, and 0x2001 is the high half of table 0 entry 0, which a
+  // write without a staged low half leaves as it was.
+  task automatic control_aliases();
+    logic [15:0] aliases [$];
+    logic [15:0] table_alias = CONTROL_ADDRESS ^ 16'h2000;
+    logic [63:0] saved       = stored_word[0];
+    int          errors      = error_count;
+
+    for (int b = 1; b < 16; b++)
+      if (b != 13)
+        aliases.push_back(CONTROL_ADDRESS ^ 16'(1 << b));
+    aliases.push_back(16'h0002);
+    write_table_word(0, 0, random_double_word() & ~64'h0000_0001_0000_0001);
+
+    for (int high = 0; high <= 1; high++) begin
+      register_write(CONTROL_ADDRESS, control_word(high));
+      foreach (aliases[i]) begin
+        register_write(aliases[i], high ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
+        register_expect(CONTROL_ADDRESS, control_word(high), $sformatf("CONTROL after a write of %h",
+                                                                        aliases[i]));
+        register_expect(aliases[i], 32'b0, "unmapped neighbour of CONTROL");
+      end
+      register_write(table_alias, high ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
+      register_expect(CONTROL_ADDRESS, control_word(high), "CONTROL after a write of the table 0 high half");
+      check_table_word(0, 0);
+      expect_stage_error("high half of table 0 entry 0 alone");
+    end
+    write_table_word(0, 0, saved);
+    report_check("addresses next to CONTROL, 0x2001 and 0x8001 included, neither write nor read OOR_HIGH", errors);
+  endtask
+
+  // A CONTROL access between the halves of a table word clears STAGED, so
+  // the high half is dropped.
+  task automatic control_staging();
+    int          spare;
+    logic [63:0] word;
+    int          errors = error_count;
+
+    prepare_spare(spare);
+    register_write(CONTROL_ADDRESS, 32'b0);
+    for (int access = 0; access < 4; access++) begin
+      word = ~stored_word[1*TABLE_ENTRIES + spare];
+      register_write(table_address(1, spare, 0), word[31:0]);
+      if (access % 2 == 0)
+        register_expect(CONTROL_ADDRESS, control_word(access == 2), "CONTROL read between the halves");
+      else
+        register_write(CONTROL_ADDRESS, control_word(access == 1));
+      if (access < 2) begin
+        register_expect(STATUS_ADDRESS, 32'b0, "STATUS after a CONTROL access between the halves");
+      end else begin
+        register_write(table_address(1, spare, 1), word[63:32]);
+        check_table_word(1, spare);
+        expect_stage_error("low half, CONTROL access, high half");
+      end
+    end
+    report_check("a CONTROL read or write after a low half clears STAGED and the high half sets STAGE_ERROR",
+                 errors);
+  endtask
+
+  task automatic run_control();
+    load_threshold_sets();
+    load_tables_for(low_first, pair_count);
+    load_tables_for(high_first, pair_count);
+    control_register();
+    control_thresholds();
+    control_status();
+    control_aliases();
+    control_staging();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Write against operands in flight
+  // --------------------------------------------------------------------------
+
+  // Operands between the thresholds stream at full rate while CONTROL
+  // changes. Those captured before the reg_clk edge that samples the request
+  // must use the old threshold, those captured at or after the edge that
+  // raises reg_ack the new one, and the threshold changes exactly once. Each
+  // reg_clk cycle of lead moves the write by half a clk cycle against the
+  // stream.
+  task automatic window_pass(input logic rising, input int lead);
+    longint last_old;
+    longint first_new;
+    int     captured_before = 0;
+    int     captured_after  = 0;
+    int     inside_old      = 0;
+    int     inside_new      = 0;
+    int     in_flight_old   = 0;
+    logic   seen_new        = 1'b0;
+    logic   now_new;
+
+    register_write(CONTROL_ADDRESS, control_word(!rising));
+    stream_vectors.delete();
+    for (int i = 0; i < between.size(); i += WINDOW_STRIDE)
+      stream_vectors.push_back(between_vector(i, !rising));
+    either_edges.delete();
+    either_high.delete();
+    accept_either = 1'b1;
+    start_stream(HELD);
+    repeat (LATENCY) @(posedge clk_drive);
+    repeat (lead) @(posedge reg_drive);
+    register_write(CONTROL_ADDRESS, control_word(rising));
+    last_old  = core_edge_from(request_edge_time) - 1;
+    first_new = core_edge_from(ack_edge_time);
+    repeat (LATENCY) @(posedge clk_drive);
+    stop_stream();
+    accept_either = 1'b0;
+
+    foreach (either_edges[i]) begin
+      now_new = either_high[i] == rising;
+      if (either_edges[i] <= last_old) begin
+        captured_before++;
+        if (either_edges[i] + LATENCY > last_old)
+          in_flight_old++;
+        if (now_new)
+          fail($sformatf("operand captured at clk edge %0d, before the request was sampled, used the new threshold",
+                         either_edges[i]));
+      end else if (either_edges[i] >= first_new) begin
+        captured_after++;
+        if (!now_new)
+          fail($sformatf("operand captured at clk edge %0d, after reg_ack rose, used the old threshold",
+                         either_edges[i]));
+      end else if (now_new) begin
+        inside_new++;
+      end else begin
+        inside_old++;
+      end
+      if (seen_new && !now_new)
+        fail($sformatf("operand captured at clk edge %0d went back to the old threshold", either_edges[i]));
+      seen_new = seen_new || now_new;
+    end
+    $display("CONTROL %0d to %0d, lead %0d: %0d old before the request (%0d of them in flight), %0d old and %0d new between, %0d new after reg_ack",
+             !rising, rising, lead, captured_before, in_flight_old, inside_old, inside_new, captured_after);
+    if (captured_before == 0 || captured_after == 0 || in_flight_old == 0)
+      fail("bench fault: the stream does not cover both sides of the write");
+  endtask
+
+  task automatic run_window();
+    int errors;
+    load_threshold_sets();
+    for (int i = 0; i < between.size(); i += WINDOW_STRIDE) begin
+      load_tables_for(between_vector(i, 1'b0), 1);
+      load_tables_for(between_vector(i, 1'b1), 1);
+    end
+    for (int rising = 1; rising >= 0; rising--) begin
+      errors = error_count;
+      for (int lead = 0; lead < 6; lead++)
+        window_pass(rising, lead);
+      report_check($sformatf("CONTROL write from %0d to %0d against operands streaming and in flight", !rising,
+                             rising), errors);
+    end
+    clear_sticky("after the threshold changes");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets
+  // --------------------------------------------------------------------------
+
+  task automatic control_core_resets();
+    int          low;
+    int          high;
+    logic [31:0] data;
+    realtime     requested;
+    realtime     acknowledged;
+    int          outcomes [2] = '{0, 0};
+    int          errors;
+
+    load_threshold_sets();
+    low  = between_vector(0, 1'b0);
+    high = between_vector(0, 1'b1);
+    load_tables_for(low, 1);
+    load_tables_for(high, 1);
+
+    // bit set, operands streaming into the reset
+    errors = error_count;
+    for (int k = 0; k < 6; k++) begin
+      register_write(CONTROL_ADDRESS, OOR_HIGH);
+      fork
+        feed_until_reset(high);
+      join_none
+      repeat (30 + k) @(posedge clk_drive);
+      if (k % 2 == 0) begin
+        core_reset_pulse(core_phase_ps(k + 1), 3 + random_below(4), core_phase_ps(6 - k), k % 4 == 0);
+        register_expect(CONTROL_ADDRESS, 32'b0, "first read after a core reset");
+      end else begin
+        fork
+          core_reset_pulse(core_phase_ps(k + 1), 8 + random_below(4), core_phase_ps(6 - k));
+          begin
+            wait (rst_n === 1'b0);
+            start_pending_access(1'b0, CONTROL_ADDRESS, 32'b0);
+          end
+        join
+        finish_pending_access();
+        if (pending_data !== 32'b0)
+          fail($sformatf("CONTROL read raised during a core reset returned %h, expected 0", pending_data));
+      end
+      wait_for_results();
+      run_list('{low}, SPACED);
+    end
+    clear_sticky("after core resets");
+    report_check("core reset clears OOR_HIGH, the first read after it returns 0 and operands use 2^17", errors);
+
+    // write of 1 cut by the reset
+    errors = error_count;
+    for (int k = 0; k < 6; k++) begin
+      start_pending_access(1'b1, CONTROL_ADDRESS, 32'hFFFF_FFFF);
+      #((k * 2500 + random_below(2000)) * 1ps);
+      core_reset_pulse(core_phase_ps(k + 1), 3 + random_below(4), core_phase_ps(6 - k));
+      finish_pending_access();
+      requested    = register_req_time;
+      acknowledged = register_ack_time;
+      register_read(CONTROL_ADDRESS, data);
+      $display("CONTROL write cut by core reset %0d: request at %0.3f ns, rst_n fell at %0.3f ns, reg_ack at %0.3f ns, CONTROL %h",
+               k, requested, reset_fall_time, acknowledged, data);
+      if (data !== 32'b0 && data !== OOR_HIGH) begin
+        fail($sformatf("CONTROL %h after a write cut by a core reset", data));
+      end else begin
+        if (data === OOR_HIGH && acknowledged < reset_fall_time)
+          fail("a CONTROL write acknowledged before a core reset outlived it");
+        outcomes[data[0]]++;
+        run_list('{data[0] ? high : low}, SPACED);
+      end
+      register_write(CONTROL_ADDRESS, 32'b0);
+    end
+
+    // request raised while the core is held in reset
+    @(posedge clk_drive);
+    #((core_phase_ps(2) - DRIVE_PS) * 1ps);
+    rst_n = 1'b0;
+    start_pending_access(1'b1, CONTROL_ADDRESS, OOR_HIGH);
+    repeat (40) @(posedge clk_drive);
+    #((core_phase_ps(5) - DRIVE_PS) * 1ps);
+    rst_n = 1'b1;
+    finish_pending_access();
+    register_expect(CONTROL_ADDRESS, OOR_HIGH, "CONTROL written while the core was in reset");
+    run_list('{high}, SPACED);
+    clear_sticky("after writes cut by core resets");
+    report_check($sformatf("CONTROL write cut by a core reset, %0d lost and %0d carried out after release",
+                           outcomes[0], outcomes[1]), errors);
+  endtask
+
+  task automatic control_register_resets();
+    int          low;
+    int          high;
+    int          stream_low [$];
+    int          stream_high [$];
+    logic        old;
+    logic [31:0] data;
+    realtime     requested;
+    int          outcomes [2] = '{0, 0};
+    int          errors;
+
+    load_threshold_sets();
+    for (int i = 0; i < 4; i++) begin
+      stream_low.push_back(between_vector(i, 1'b0));
+      stream_high.push_back(between_vector(i, 1'b1));
+      load_tables_for(between_vector(i, 1'b0), 1);
+      load_tables_for(between_vector(i, 1'b1), 1);
+    end
+    low  = stream_low[0];
+    high = stream_high[0];
+
+    // the bit is kept and used through the reset
+    errors = error_count;
+    for (int k = 0; k < 4; k++) begin
+      old = k % 2 == 0;
+      register_write(CONTROL_ADDRESS, control_word(old));
+      stream_vectors = old ? stream_high : stream_low;
+      start_stream(MIXED);
+      repeat (10 + k) @(posedge clk_drive);
+      register_reset_pulse(register_phase_ps(k + 2), 1 + random_below(3), register_phase_ps(5 - k));
+      register_expect(CONTROL_ADDRESS, control_word(old), "first read after a register-port reset");
+      stop_stream();
+    end
+    clear_sticky("after register-port resets");
+    report_check("register-port reset keeps OOR_HIGH at 0 and 1, operands keep using it, the first read returns it",
+                 errors);
+
+    // write cut by the reset
+    errors = error_count;
+    for (int k = 0; k < 6; k++) begin
+      old = k % 2 == 1;
+      register_write(CONTROL_ADDRESS, control_word(old));
+      start_pending_access(1'b1, CONTROL_ADDRESS, old ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
+      #((k * 7000 + random_below(2000)) * 1ps);
+      register_reset_pulse(register_phase_ps(k + 1), 1 + random_below(3), register_phase_ps(6 - k));
+      finish_pending_access();
+      requested = register_req_time;
+      register_read(CONTROL_ADDRESS, data);
+      $display("CONTROL write cut by register-port reset %0d: request at %0.3f ns, reg_rst_n fell at %0.3f ns, %0s, CONTROL %h",
+               k, requested, reset_fall_time, pending_done ? "acknowledged" : "abandoned", data);
+      if (data !== 32'b0 && data !== OOR_HIGH) begin
+        fail($sformatf("CONTROL %h after a write cut by a register-port reset", data));
+      end else begin
+        if (pending_done && data[0] === old)
+          fail("a CONTROL write acknowledged before a register-port reset was lost");
+        outcomes[data[0] != old]++;
+        run_list('{data[0] ? high : low}, SPACED);
+      end
+    end
+    clear_sticky("after writes cut by register-port resets");
+    report_check($sformatf("CONTROL write cut by a register-port reset, %0d lost and %0d carried out",
+                           outcomes[0], outcomes[1]), errors);
+
+    // Both resets overlap, in three orders, with operands streaming. A write
+    // of 1 in flight must not survive them either.
+    errors = error_count;
+    for (int k = 0; k < 3; k++) begin
+      register_write(CONTROL_ADDRESS, control_word(k != 1));
+      fork
+        feed_until_reset(k != 1 ? high : low);
+      join_none
+      repeat (20) @(posedge clk_drive);
+
+      // operands captured after the request may see either threshold
+      if (k > 0) begin
+        accept_either = 1'b1;
+        start_pending_access(1'b1, CONTROL_ADDRESS, OOR_HIGH);
+      end
+      #((k * 2000) * 1ps);
+      fork
+        case (k)
+          0: core_reset_pulse(core_phase_ps(2), 12, core_phase_ps(5));
+          1: begin
+            #(3000ps);
+            core_reset_pulse(core_phase_ps(3), 30, core_phase_ps(4));
+          end
+          default: core_reset_pulse(core_phase_ps(1), 30, core_phase_ps(6));
+        endcase
+        case (k)
+          0: begin
+            #(2000ps);
+            register_reset_pulse(register_phase_ps(3), 4, register_phase_ps(4));
+          end
+          1: register_reset_pulse(register_phase_ps(2), 3, register_phase_ps(5));
+          default: begin
+            #(2000ps);
+            register_reset_pulse(register_phase_ps(4), 2, register_phase_ps(2));
+          end
+        endcase
+      join
+      finish_pending_access();
+      register_expect(CONTROL_ADDRESS, 32'b0, "first read after both resets");
+      wait_for_results();
+      accept_either = 1'b0;
+      run_list('{low}, SPACED);
+    end
+    clear_sticky("after both resets");
+    report_check("both resets leave OOR_HIGH 0, with or without a CONTROL write in flight", errors);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2183,12 +2760,24 @@ module efu_tb;
       "exp", "log", "sin", "cos": run_function_set(test_name);
       "special":                  run_special();
       "tables":                   run_tables();
-      "core_reset":               run_core_reset();
-      "reg_reset":                run_reg_reset();
+      "core_reset": begin
+        run_core_reset();
+        control_core_resets();
+      end
+      "reg_reset": begin
+        run_reg_reset();
+        control_register_resets();
+      end
       "scan_exit":                run_scan_exit();
       "workload":                 run_workload();
-      "oor":                      run_oor();
-      "sticky":                   run_sticky();
+      "oor": begin
+        run_oor();
+        run_control();
+      end
+      "sticky": begin
+        run_sticky();
+        run_window();
+      end
       default:                    fail({"unknown test '", test_name, "'"});
     endcase
     wait_for_results();
