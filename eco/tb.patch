Stepping B testbench: out-of-range threshold 2^17, the oor_b set and the OOR_STICKY runs

diff --git a/design.json b/design.json
index 818e925..0069d05 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=core_reset +seed=7 +reg_phase_ps=3907",
       "+test=reg_reset +seed=8 +reg_phase_ps=617",
       "+test=scan_exit +seed=9 +reg_phase_ps=4129",
-      "+test=workload +seed=10 +reg_phase_ps=1511"
+      "+test=workload +seed=10 +reg_phase_ps=1511",
+      "+test=oor +seed=11 +reg_phase_ps=2767",
+      "+test=sticky +seed=12 +reg_phase_ps=3541"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/efu_tb.sv b/tb/efu_tb.sv
index fef6387..dfe554b 100644
--- a/tb/efu_tb.sv
+++ b/tb/efu_tb.sv
@@ -27,10 +27,14 @@ module efu_tb;
   localparam int          WORKLOAD_WINDOW  = 1000;
   localparam int          BURST_OPERANDS   = 30;
   localparam int          FIRST_ACK_EDGE   = 8;
+  localparam int          OOR_EXPONENT     = 1040;
+  localparam int          SWEEP_LEAD       = 8;
+  localparam int          SWEEP_MARGIN_PS  = 50;
 
   localparam logic [15:0] STATUS_ADDRESS   = 16'h0000;
   localparam logic [15:0] TABLE_BASE       = 16'h2000;
   localparam logic [31:0] STAGE_ERROR      = 32'h0000_0001;
+  localparam logic [31:0] OOR_STICKY       = 32'h0000_0002;
   localparam logic [31:0] STAGED           = 32'h0000_0004;
   localparam logic [63:0] DEFAULT_NAN      = 64'h7FF8_0000_0000_0000;
   localparam logic [4:0]  FLAG_INVALID     = 5'b10000;
@@ -112,6 +116,7 @@ module efu_tb;
   logic        trace          = 1'b0;
   int          clk_period_ps  = 1111;
   int          reg_period_ps  = REG_PERIOD_PS;
+  int          reg_slip_ps    = 0;
 
   // ==========================================================================
   // Errors and random numbers
@@ -156,6 +161,7 @@ module efu_tb;
   logic        clk_sample     = 1'b0;
   logic        clk_drive      = 1'b0;
   longint      edge_count     = 0;
+  realtime     clk_edge_time  = 0.0;
   logic        reg_sample     = 1'b0;
   logic        reg_drive      = 1'b0;
   longint      reg_edge_count = 0;
@@ -168,6 +174,7 @@ module efu_tb;
       #(STROBE_PS * 1ps);
       clk_sample = 1'b0;
       edge_count++;
+      clk_edge_time = $realtime;
       clk = 1'b1;
       #(DRIVE_PS * 1ps);
       clk_drive = 1'b1;
@@ -177,7 +184,10 @@ module efu_tb;
     end
   endtask
 
+  // reg_slip_ps lengthens one low phase, which moves reg_clk against clk
+  // as an asynchronous clock may drift.
   task automatic run_register_clock();
+    int slip;
     #((reg_phase_ps - STROBE_PS) * 1ps);
     forever begin
       reg_sample = 1'b1;
@@ -191,7 +201,9 @@ module efu_tb;
       #((reg_period_ps / 2 - DRIVE_PS) * 1ps);
       reg_drive = 1'b0;
       reg_clk = 1'b0;
-      #((reg_period_ps - reg_period_ps / 2 - STROBE_PS) * 1ps);
+      slip = reg_slip_ps;
+      reg_slip_ps = 0;
+      #((reg_period_ps - reg_period_ps / 2 - STROBE_PS + slip) * 1ps);
     end
   endtask
 
@@ -279,6 +291,37 @@ module efu_tb;
     $readmemh(path, table_memory);
   endtask
 
+  // The sets other than oor_b were made for stepping A's threshold. A sin or
+  // cos operand between the two thresholds is out of range here, so it is
+  // expected back unchanged through the identity set and the zero constant.
+  task automatic apply_threshold(input string name, input int first, input int count);
+    int          moved = 0;
+    logic [63:0] operand;
+    logic        sine_or_cosine;
+    logic        oor;
+    for (int v = first; v < first + count; v++) begin
+      operand        = vector_operand(v);
+      sine_or_cosine = vector_func(v) == 3'd2 || vector_func(v) == 3'd3;
+      oor            = sine_or_cosine && operand[62:52] != 11'h7FF && int'(operand[62:52]) >= OOR_EXPONENT;
+      if (oor === vector_oor(v))
+        continue;
+      moved++;
+      if (oor) begin
+        vector_memory[v*VECTOR_WORDS + 2] = operand;
+        vector_memory[v*VECTOR_WORDS + 3] = 64'b0;
+        vector_memory[v*VECTOR_WORDS + 4] = 64'b1;
+        vector_memory[v*VECTOR_WORDS + 5] = 64'(IDENTITY_SET);
+        vector_memory[v*VECTOR_WORDS + 6] = 64'(ZERO_CONSTANT);
+      end else begin
+        vector_memory[v*VECTOR_WORDS + 4] = 64'b0;
+        vector_known[v]  = 1'b0;
+        vector_tabled[v] = 1'b0;
+      end
+    end
+    if (moved > 0)
+      $display("%0d vectors of %s changed sides at biased exponent %0d", moved, name, OOR_EXPONENT);
+  endtask
+
   // append a vector set; vectors end at the first function word of all ones
   task automatic load_vector_set(input string name, output int first, output int count);
     string path = {case_directory, "/vectors_", name, ".hex"};
@@ -304,6 +347,7 @@ module efu_tb;
     end
     if (count == 0)
       fail({path, " holds no vectors"});
+    apply_threshold(name, first, count);
     vector_count = first + count;
     set_names.push_back(name);
     set_firsts.push_back(first);
@@ -372,6 +416,8 @@ module efu_tb;
   logic        burst_active     = 1'b0;
   longint      burst_captures [$];
   longint      burst_results [$];
+  longint      oor_results      = 0;
+  longint      oor_in_reset     = 0;
 
   task automatic capture(input longint sample_edge);
     element_t element;
@@ -469,6 +515,11 @@ module efu_tb;
         fail("res_valid is high with no element in flight");
       else
         check_result(in_flight.pop_front(), sample_edge);
+      if (res_oor === 1'b1) begin
+        oor_results++;
+        if (rst_n !== 1'b1)
+          oor_in_reset++;
+      end
       hold_valid = 1'b1;
       hold_data  = res_data;
       hold_flags = res_flags;
@@ -554,6 +605,8 @@ module efu_tb;
   logic        last_read_known    = 1'b0;
   logic [31:0] last_read_word     = 32'b0;
   int          write_data_checks  = 0;
+  longint      register_req_edge  = 0;
+  realtime     ack_edge_time      = 0.0;
 
   // Until the port has seen the crossed acknowledge low after its reset, it
   // takes no request, so the first reg_ack comes at the eighth reg_clk edge
@@ -640,6 +693,7 @@ module efu_tb;
     reg_wdata = write_data;
     reg_req   = 1'b1;
     register_req_time = $realtime;
+    register_req_edge = reg_edge_count;
 
     // acknowledge
     do begin
@@ -655,6 +709,7 @@ module efu_tb;
     end while (reg_ack !== 1'b1);
     read_data         = reg_rdata;
     register_ack_time = $realtime;
+    ack_edge_time     = reg_edge_time;
     if (!write) begin
       last_read_word  = read_data;
       last_read_known = 1'b1;
@@ -992,6 +1047,8 @@ module efu_tb;
     run_vectors(first, count, MIXED);
     if (name == "exp")
       run_admission(first, count);
+    register_expect(STATUS_ADDRESS, oor_results > 0 ? OOR_STICKY : 32'b0,
+                    {"STATUS after the ", name, " set"});
   endtask
 
   // Design review case D1. op_valid rises 1 to 2P + 1 cycles after a lone
@@ -1081,24 +1138,25 @@ module efu_tb;
     end
     for (int func = 2; func <= 3; func++) begin
       for (int sign = 0; sign <= 1; sign++) begin
-        add_vector(3'(func), {1'(sign), 11'd1043, 52'b0},  1'b1, {1'(sign), 11'd1043, 52'b0},  5'b0, 1'b1,
-                   IDENTITY_SET, ZERO_CONSTANT);
-        add_vector(3'(func), {1'(sign), 11'd1043, 52'hF_FFFF_FFFF_FFFF}, 1'b1,
-                   {1'(sign), 11'd1043, 52'hF_FFFF_FFFF_FFFF}, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
+        add_vector(3'(func), {1'(sign), 11'(OOR_EXPONENT), 52'b0}, 1'b1, {1'(sign), 11'(OOR_EXPONENT), 52'b0},
+                   5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
+        add_vector(3'(func), {1'(sign), 11'(OOR_EXPONENT), 52'hF_FFFF_FFFF_FFFF}, 1'b1,
+                   {1'(sign), 11'(OOR_EXPONENT), 52'hF_FFFF_FFFF_FFFF}, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
         add_vector(3'(func), {1'(sign), 11'd2046, 52'hF_FFFF_FFFF_FFFF}, 1'b1,
                    {1'(sign), 11'd2046, 52'hF_FFFF_FFFF_FFFF}, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
         repeat (3) begin
-          operand = {1'(sign), 11'(1043 + random_below(1004)), 20'(random_word()), random_word()};
+          operand = {1'(sign), 11'(OOR_EXPONENT + random_below(2047 - OOR_EXPONENT)), 20'(random_word()),
+                     random_word()};
           add_vector(3'(func), operand, 1'b1, operand, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
         end
-        add_vector(3'(func), {1'(sign), 11'd1042, 52'hF_FFFF_FFFF_FFFF}, 1'b0, 64'b0, 5'b0, 1'b0);
+        add_vector(3'(func), {1'(sign), 11'(OOR_EXPONENT - 1), 52'hF_FFFF_FFFF_FFFF}, 1'b0, 64'b0, 5'b0, 1'b0);
         add_vector(3'(func), {1'(sign), 11'd2047, 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
         add_vector(3'(func), {1'(sign), 11'd2047, 52'h8_0000_0000_0000}, 1'b0, 64'b0, 5'b0, 1'b0);
         add_vector(3'(func), {1'(sign), 11'd2047, 52'h0_0000_0000_0001}, 1'b0, 64'b0, 5'b0, 1'b0);
       end
     end
     for (int func = 0; func <= 1; func++) begin
-      add_vector(3'(func), {1'b0, 11'd1043, 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
+      add_vector(3'(func), {1'b0, 11'(OOR_EXPONENT), 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
       add_vector(3'(func), {1'b0, 11'd2046, 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
     end
 
@@ -1106,8 +1164,9 @@ module efu_tb;
     run_vectors(generated, vector_count - generated, MIXED);
     run_vectors(first, count, HELD);
 
-    // stepping A keeps OOR_STICKY at 0
-    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after out-of-range results");
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after out-of-range results");
+    register_write(STATUS_ADDRESS, OOR_STICKY);
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after clearing OOR_STICKY");
   endtask
 
   // vectors whose coefficient and constant entries are all different
@@ -1602,6 +1661,467 @@ module efu_tb;
     $display("FIGURE cycles_per_result_with_read %0.3f", with_read);
   endtask
 
+  // ==========================================================================
+  // Out-of-range threshold and OOR_STICKY
+  // ==========================================================================
+
+  task automatic run_list(input int vectors [$], input int mode);
+    foreach (vectors[i])
+      plan.push_back(vectors[i]);
+    offer_plan(mode);
+    wait_for_results();
+  endtask
+
+  task automatic clear_sticky(input string what);
+    register_write(STATUS_ADDRESS, OOR_STICKY);
+    register_expect(STATUS_ADDRESS, 32'b0, {"STATUS after clearing OOR_STICKY, ", what});
+  endtask
+
+  task automatic report_check(input string what, input int errors);
+    $display("CHECK %s: %s", what, error_count == errors ? "pass" : "FAIL");
+  endtask
+
+  // Sin and cos in every binade from 2^16 to 2^20 and on both sides of
+  // 2^17 and 2^20, then the writes that leave the bit alone.
+  task automatic run_oor();
+    int first;
+    int count;
+    int in_range [$];
+    int out_of_range [$];
+    int errors;
+
+    load_vector_set("oor_b", first, count);
+    load_tables_for(first, count);
+    for (int v = first; v < first + count; v++) begin
+      if (vector_oor(v))
+        out_of_range.push_back(v);
+      else
+        in_range.push_back(v);
+    end
+    $display("%0d operands out of range, %0d in range", out_of_range.size(), in_range.size());
+    if (out_of_range.size() == 0 || in_range.size() == 0)
+      fail("the oor_b set needs operands on both sides of the threshold");
+
+    // in range only
+    errors = error_count;
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS before any result");
+    run_list(in_range, MIXED);
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after results in range");
+    report_check("results in range leave OOR_STICKY clear", errors);
+
+    // whole set
+    errors = error_count;
+    run_vectors(first, count, MIXED);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after results out of range");
+    register_write(STATUS_ADDRESS, 32'b0);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after writing 0");
+    register_write(STATUS_ADDRESS, ~OOR_STICKY);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after writing 1 to every other bit");
+    clear_sticky("after the oor_b set");
+    report_check("OOR_STICKY set, kept by writes of 0 and cleared by a write of 1", errors);
+
+    // The result port holds res_oor high after an out-of-range result,
+    // which must not set the bit again once it is cleared.
+    errors = error_count;
+    run_list('{out_of_range[0]}, SPACED);
+    register_write(STATUS_ADDRESS, OOR_STICKY);
+    repeat (40) @(posedge clk_drive);
+    if (res_valid !== 1'b0 || res_oor !== 1'b1)
+      fail("bench fault: res_oor is not held high after an out-of-range result");
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS with res_oor held high and res_valid low");
+    report_check("res_oor held high with res_valid low leaves OOR_STICKY clear", errors);
+
+    errors = error_count;
+    run_vectors(first, count, HELD);
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after held operands out of range");
+    clear_sticky("after held operands");
+    report_check("oor_b set with op_valid held", errors);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Access against a result, swept
+  // --------------------------------------------------------------------------
+
+  int   sweep_offset [$];
+  int   sweep_group [$];
+  logic sweep_clear [$];
+  logic sweep_outcome [$];
+
+  // last clk edge at or before a time, counting on from the latest edge
+  function automatic longint core_edge_at(input realtime moment);
+    longint delta_ps = longint'((moment - clk_edge_time) * 1000.0);
+    if (delta_ps >= 0)
+      return edge_count + delta_ps / clk_period_ps;
+    return edge_count - (clk_period_ps - 1 - delta_ps) / clk_period_ps;
+  endfunction
+
+  function automatic int modulo3(input longint value);
+    return int'(((value % 3) + 3) % 3);
+  endfunction
+
+  function automatic string access_kind(input logic clear);
+    if (clear)
+      return "clear";
+    return "read";
+  endfunction
+
+  // request edge for a sweep step and the first clk edge after its sample
+  task automatic plan_request(input int lead, output longint request_edge, output longint first_edge,
+                              output int group, output logic clear_of_edges, output longint phase_ps);
+    realtime sample_time;
+    request_edge   = reg_edge_count + lead;
+    sample_time    = reg_edge_time + real'((request_edge + 1 - reg_edge_count) * reg_period_ps) / 1000.0;
+    phase_ps       = longint'((sample_time - clk_edge_time) * 1000.0) % clk_period_ps;
+    clear_of_edges = phase_ps >= SWEEP_MARGIN_PS && phase_ps <= clk_period_ps - SWEEP_MARGIN_PS;
+    first_edge     = core_edge_at(sample_time) + 1;
+    group          = modulo3(first_edge - last_ready_edge);
+  endtask
+
+  // One STATUS access with one out-of-range result placed near it, with
+  // the bit clear before. The offset counts from the first clk edge after
+  // the reg_clk edge that samples reg_req high. A read returns the bit,
+  // and a clearing write's outcome is read afterwards. The group is that
+  // edge's place in the three-cycle pattern of op_ready, and within a group
+  // the serving cycle sits at one offset.
+  task automatic sweep_step(input logic clear, input int target, input int group, input int v);
+    longint      request_edge;
+    longint      first_edge;
+    longint      capture_edge;
+    longint      result_edge;
+    longint      ack_edge;
+    longint      phase_ps;
+    int          offset;
+    int          found_group;
+    logic        clear_of_edges;
+    logic        found;
+    logic [31:0] data;
+    logic        done;
+    logic        outcome;
+    logic        expected;
+
+    // request edge in the group, clear of the clk edges, after a slip of
+    // reg_clk where a slow drift has brought every sample near an edge
+    found = 1'b0;
+    for (int attempt = 0; attempt < 2 && !found; attempt++) begin
+      if (attempt > 0) begin
+        reg_slip_ps = clk_period_ps / 2;
+        repeat (2) @(posedge reg_drive);
+        $display("sweep step: reg_clk slipped by %0d ps", clk_period_ps / 2);
+      end
+      @(posedge clk_drive);
+      for (int lead = SWEEP_LEAD; lead < SWEEP_LEAD + 4 && !found; lead++) begin
+        plan_request(lead, request_edge, first_edge, found_group, clear_of_edges, phase_ps);
+        found = clear_of_edges && found_group == group;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("bench fault: no reg_clk edge for sweep group %0d", group));
+      return;
+    end
+    capture_edge = first_edge + target - LATENCY;
+    capture_edge = capture_edge + modulo3(last_ready_edge - capture_edge);
+    if (capture_edge <= edge_count + 1)
+      fail("bench fault: sweep capture edge already passed");
+
+    fork
+      begin
+        while (edge_count < capture_edge - 1)
+          @(posedge clk_drive);
+        present(v);
+        @(posedge clk_drive);
+        if (!offer_taken || last_ready_edge != capture_edge)
+          fail($sformatf("bench fault: sweep operand not captured at edge %0d", capture_edge));
+        idle_operand();
+      end
+      begin
+        while (reg_edge_count < request_edge - 1)
+          @(posedge reg_drive);
+        register_access(clear, STATUS_ADDRESS, clear ? OOR_STICKY : 32'b0, data, done);
+      end
+    join
+    if (!done)
+      fail("sweep access did not complete");
+    if (register_req_edge != request_edge)
+      fail("bench fault: sweep request raised at the wrong reg_clk edge");
+    wait_for_results();
+
+    result_edge = capture_edge + LATENCY;
+    ack_edge    = core_edge_at(ack_edge_time);
+    offset      = int'(result_edge - first_edge);
+    if (clear) begin
+      register_read(STATUS_ADDRESS, data);
+      outcome = data[1];
+    end else begin
+      outcome = data[1];
+      register_expect(STATUS_ADDRESS, OOR_STICKY, "read after a read that met the result");
+    end
+    if ((data & ~OOR_STICKY) !== 32'b0)
+      fail($sformatf("STATUS %h in a sweep step", data));
+
+    // The serving cycle lies between the first clk edge after the request is
+    // sampled and the last edge before reg_ack rises.
+    expected = clear ? 1'b1 : 1'b0;
+    if (result_edge <= first_edge - 1 && outcome !== !expected)
+      fail($sformatf("%s met by a result %0d cycles before the request: bit %b", access_kind(clear), -offset,
+                     outcome));
+    if (result_edge >= ack_edge - 1 && outcome !== expected)
+      fail($sformatf("%s met by a result after the acknowledge: bit %b", access_kind(clear), outcome));
+
+    sweep_offset.push_back(offset);
+    sweep_group.push_back(group);
+    sweep_clear.push_back(clear);
+    sweep_outcome.push_back(outcome);
+    if (clear ? outcome : 1'b1)
+      register_write(STATUS_ADDRESS, OOR_STICKY);
+  endtask
+
+  // At 900 MHz the reg_clk edges drift against clk by 1 ps every two
+  // cycles, so a group stays within reach for about 5 us. A pass takes the
+  // group of the family of edges furthest from a clk edge ahead of it. A
+  // clk period that divides the reg_clk period gives no drift, so where
+  // every request would be sampled within SWEEP_MARGIN_PS of a clk edge,
+  // reg_clk first slips by half a clk period. A step does the same when a
+  // faster drift has brought its samples near an edge.
+  task automatic sweep_pass(input int v);
+    longint request_edge;
+    longint first_edge;
+    longint phase_ps;
+    longint best_phase = -1;
+    int     group;
+    int     best_group = 0;
+    logic   clear_of_edges;
+
+    for (int attempt = 0; attempt < 2 && best_phase < 0; attempt++) begin
+      if (attempt > 0) begin
+        reg_slip_ps = clk_period_ps / 2;
+        repeat (2) @(posedge reg_drive);
+        $display("sweep pass: reg_clk slipped by %0d ps", clk_period_ps / 2);
+      end
+      @(posedge clk_drive);
+      for (int lead = SWEEP_LEAD; lead < SWEEP_LEAD + 2; lead++) begin
+        plan_request(lead, request_edge, first_edge, group, clear_of_edges, phase_ps);
+        if (clear_of_edges && (best_phase < 0 || phase_ps < best_phase)) begin
+          best_phase = phase_ps;
+          best_group = group;
+        end
+      end
+    end
+    if (best_phase < 0) begin
+      fail("bench fault: no reg_clk edge clear of the clk edges for a sweep pass");
+      return;
+    end
+    $display("sweep pass in group %0d, request sampled %0d ps after a clk edge", best_group, best_phase);
+    for (int target = -6; target <= 18; target += 3) begin
+      sweep_step(1'b0, target, best_group, v);
+      sweep_step(1'b1, target, best_group, v);
+    end
+  endtask
+
+  // Within a group a read sees the results up to one offset and a clear
+  // keeps the bit for the results from one offset on. Reads and writes
+  // take the same path, so at one offset a read that sees the result must
+  // go with a clear that removes it, and one that misses it with a clear
+  // that keeps it.
+  task automatic check_sweep();
+    string line;
+    int    crossed = 0;
+    for (int group = 0; group < 3; group++) begin
+      logic seen_read [2];
+      logic seen_clear [2];
+      seen_read  = '{1'b0, 1'b0};
+      seen_clear = '{1'b0, 1'b0};
+      line = "";
+      for (int offset = -40; offset <= 40; offset++) begin
+        foreach (sweep_offset[i]) begin
+          if (sweep_group[i] != group || sweep_offset[i] != offset)
+            continue;
+          line = {line, $sformatf(" %0d:%s%b", offset, sweep_clear[i] ? "C" : "R", sweep_outcome[i])};
+          if (sweep_clear[i])
+            seen_clear[sweep_outcome[i]] = 1'b1;
+          else
+            seen_read[sweep_outcome[i]] = 1'b1;
+        end
+      end
+      if (line.len() > 0)
+        $display("sweep group %0d (offset:Read or Clear, bit after):%s", group, line);
+      if (seen_read[0] && seen_read[1] && seen_clear[0] && seen_clear[1])
+        crossed++;
+    end
+
+    foreach (sweep_offset[i]) begin
+      foreach (sweep_offset[j]) begin
+        if (sweep_group[i] != sweep_group[j])
+          continue;
+        if (sweep_clear[i] == sweep_clear[j] && sweep_offset[i] < sweep_offset[j] &&
+            sweep_outcome[i] != sweep_outcome[j] && sweep_outcome[j] == !sweep_clear[j])
+          fail($sformatf("%s sweep group %0d is not monotonic between offsets %0d and %0d",
+                         access_kind(sweep_clear[i]), sweep_group[i], sweep_offset[i], sweep_offset[j]));
+        if (sweep_clear[i] == sweep_clear[j] && sweep_offset[i] == sweep_offset[j] &&
+            sweep_outcome[i] != sweep_outcome[j])
+          fail($sformatf("%s sweep group %0d gives both outcomes at offset %0d",
+                         access_kind(sweep_clear[i]), sweep_group[i], sweep_offset[i]));
+        if (!sweep_clear[i] && sweep_clear[j] && sweep_offset[i] == sweep_offset[j] &&
+            sweep_outcome[i] == sweep_outcome[j])
+          fail($sformatf("sweep group %0d offset %0d: a read returns %b and a clear leaves %b",
+                         sweep_group[i], sweep_offset[i], sweep_outcome[i], sweep_outcome[j]));
+      end
+    end
+    if (crossed == 0)
+      fail("no sweep group shows both outcomes of a read and of a clear");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets
+  // --------------------------------------------------------------------------
+
+  // Offers one operand in every ready cycle until rst_n falls.
+  task automatic feed_until_reset(input int v);
+    forever begin
+      @(posedge clk_drive);
+      if (rst_n !== 1'b1) begin
+        idle_operand();
+        break;
+      end
+      if (op_valid !== 1'b1 || offer_taken)
+        present(v);
+    end
+  endtask
+
+  task automatic sticky_register_resets(input int out_of_range, input int in_range);
+    longint      results_before;
+    logic [31:0] data;
+
+    // bit set, results in range running
+    run_list('{out_of_range}, SPACED);
+    stream_vectors = '{in_range};
+    start_stream(MIXED);
+    repeat (10) @(posedge clk_drive);
+    register_reset_pulse(register_phase_ps(2), 3, register_phase_ps(4));
+    register_expect(STATUS_ADDRESS, OOR_STICKY, "first read after a register-port reset, bit set before it");
+    stop_stream();
+    clear_sticky("after a register-port reset");
+
+    // bit clear, results out of range while the port is in reset
+    stream_vectors = '{out_of_range};
+    start_stream(HELD);
+    @(posedge reg_drive);
+    results_before = oor_results;
+    register_reset_pulse(register_phase_ps(5), 14, register_phase_ps(1));
+    if (oor_results == results_before)
+      fail("bench fault: no out-of-range result left during the register-port reset");
+    register_expect(STATUS_ADDRESS, OOR_STICKY,
+                    "first read after a register-port reset, results out of range during it");
+    stop_stream();
+    clear_sticky("after results during a register-port reset");
+
+    // bit clear, results in range
+    stream_vectors = '{in_range};
+    start_stream(MIXED);
+    register_reset_pulse(register_phase_ps(6), 2, register_phase_ps(3));
+    register_expect(STATUS_ADDRESS, 32'b0, "first read after a register-port reset, bit clear");
+    stop_stream();
+
+    // A clear cut by the reset may or may not have been carried out.
+    run_list('{out_of_range}, SPACED);
+    start_pending_access(1'b1, STATUS_ADDRESS, OOR_STICKY);
+    #(7000ps);
+    register_reset_pulse(register_phase_ps(4), 2, register_phase_ps(2));
+    finish_pending_access();
+    register_read(STATUS_ADDRESS, data);
+    $display("clear cut by a register-port reset: STATUS %h", data);
+    if (data !== 32'b0 && data !== OOR_STICKY)
+      fail($sformatf("STATUS %h after a clear cut by a register-port reset", data));
+    if (data === OOR_STICKY)
+      clear_sticky("after a clear cut by a register-port reset");
+  endtask
+
+  // Core reset swept over the clk cycle with out-of-range results leaving
+  // up to it. The first read after release is raised in the first reg_clk
+  // cycle after it, or while the core is still in reset.
+  task automatic sticky_core_resets(input int out_of_range, input int in_range);
+    longint in_reset_before;
+    longint in_reset_total = 0;
+    logic   set_before;
+
+    for (int k = 0; k < 6; k++) begin
+      in_reset_before = oor_in_reset;
+      set_before      = k % 3 != 1;
+      if (set_before)
+        run_list('{out_of_range}, SPACED);
+      register_expect(STATUS_ADDRESS, set_before ? OOR_STICKY : 32'b0, "STATUS before a core reset");
+
+      fork
+        feed_until_reset(out_of_range);
+      join_none
+      repeat (40 + k) @(posedge clk_drive);
+      if (k % 2 == 0) begin
+        core_reset_pulse(core_phase_ps(k + 1), 3 + random_below(4), core_phase_ps(6 - k));
+        register_expect(STATUS_ADDRESS, 32'b0, "first read after a core reset");
+      end else begin
+        fork
+          core_reset_pulse(core_phase_ps(k + 1), 8 + random_below(4), core_phase_ps(6 - k));
+          begin
+            wait (rst_n === 1'b0);
+            start_pending_access(1'b0, STATUS_ADDRESS, 32'b0);
+          end
+        join
+        finish_pending_access();
+        if (pending_data !== 32'b0)
+          fail($sformatf("read raised during a core reset returned %h, expected 0", pending_data));
+      end
+      $display("core reset %0d: bit %0d before, %0d out-of-range results left while rst_n was low", k,
+               set_before, oor_in_reset - in_reset_before);
+      in_reset_total += oor_in_reset - in_reset_before;
+      wait_for_results();
+
+      // results after release set the bit again
+      run_list('{in_range}, SPACED);
+      register_expect(STATUS_ADDRESS, 32'b0, "STATUS after a result in range following a core reset");
+      run_list('{out_of_range}, SPACED);
+      register_expect(STATUS_ADDRESS, OOR_STICKY, "STATUS after a result out of range following a core reset");
+      clear_sticky("after a core reset");
+    end
+    if (in_reset_total == 0)
+      fail("bench fault: no out-of-range result left while rst_n was low");
+  endtask
+
+  task automatic run_sticky();
+    int first;
+    int count;
+    int out_of_range = -1;
+    int in_range     = -1;
+    int errors;
+
+    load_vector_set("oor_b", first, count);
+    for (int v = first; v < first + count; v++) begin
+      if (vector_func(v) == 3'd2 && vector_oor(v) && out_of_range < 0)
+        out_of_range = v;
+      if (vector_func(v) == 3'd2 && !vector_oor(v) && in_range < 0)
+        in_range = v;
+    end
+    if (out_of_range < 0 || in_range < 0) begin
+      fail("the oor_b set needs a sin operand on each side of the threshold");
+      return;
+    end
+    load_tables_for(out_of_range, 1);
+    load_tables_for(in_range, 1);
+    register_expect(STATUS_ADDRESS, 32'b0, "STATUS before any result");
+
+    errors = error_count;
+    repeat (2)
+      sweep_pass(out_of_range);
+    check_sweep();
+    report_check("STATUS read and clear against an out-of-range result, swept", errors);
+
+    errors = error_count;
+    sticky_register_resets(out_of_range, in_range);
+    report_check("OOR_STICKY across register-port resets", errors);
+
+    errors = error_count;
+    sticky_core_resets(out_of_range, in_range);
+    report_check("OOR_STICKY across core resets", errors);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1667,6 +2187,8 @@ module efu_tb;
       "reg_reset":                run_reg_reset();
       "scan_exit":                run_scan_exit();
       "workload":                 run_workload();
+      "oor":                      run_oor();
+      "sticky":                   run_sticky();
       default:                    fail({"unknown test '", test_name, "'"});
     endcase
     wait_for_results();
diff --git a/tb/runs.txt b/tb/runs.txt
index ab63eea..476fc50 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,5 @@
 +test=reg_reset +seed=8 +reg_phase_ps=617
 +test=scan_exit +seed=9 +reg_phase_ps=4129
 +test=workload +seed=10 +reg_phase_ps=1511
++test=oor +seed=11 +reg_phase_ps=2767
++test=sticky +seed=12 +reg_phase_ps=3541
