// ----------------------------------------------------------------------------
// efu_tb.sv : self-checking top-level testbench of efu
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module efu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          LATENCY          = 23;
  localparam int          READY_SPACING    = 3;
  localparam int          VECTOR_WORDS     = 7;
  localparam int          MAX_VECTORS      = 8192;
  localparam int          TABLE_COUNT      = 9;
  localparam int          TABLE_ENTRIES    = 256;
  localparam int          STROBE_PS        = 10;
  localparam int          DRIVE_PS         = 20;
  localparam int          REG_PERIOD_PS    = 5000;
  localparam int          SHIFT_PERIOD_PS  = 10000;
  localparam int          SHIFT_CYCLES     = 300;
  localparam int          REGISTER_TIMEOUT = 64;
  localparam int          IDLE_LIMIT       = 5000;
  localparam int          MAX_ERRORS       = 20;
  localparam int          WORKLOAD_WINDOW  = 1000;
  localparam int          BURST_OPERANDS   = 30;
  localparam int          FIRST_ACK_EDGE   = 8;

  localparam logic [15:0] STATUS_ADDRESS   = 16'h0000;
  localparam logic [15:0] TABLE_BASE       = 16'h2000;
  localparam logic [31:0] STAGE_ERROR      = 32'h0000_0001;
  localparam logic [31:0] STAGED           = 32'h0000_0004;
  localparam logic [63:0] DEFAULT_NAN      = 64'h7FF8_0000_0000_0000;
  localparam logic [4:0]  FLAG_INVALID     = 5'b10000;
  localparam logic [63:0] END_MARK         = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int          IDENTITY_SET     = 217;
  localparam int          ZERO_CONSTANT    = 236;

  localparam int          HELD             = 0;
  localparam int          SPACED           = 1;
  localparam int          MIXED            = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        op_valid  = 1'b0;
  wire         op_ready;
  logic [63:0] op_data   = 64'b0;
  logic [2:0]  op_func   = 3'b0;
  logic [7:0]  op_tag    = 8'b0;
  wire         res_valid;
  wire         res_oor;
  wire  [63:0] res_data;
  wire  [4:0]  res_flags;
  wire  [7:0]  res_tag;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = 16'b0;
  logic [31:0] reg_wdata = 32'b0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in   = 9'b0;
  wire  [8:0]  scan_out;

  efu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_data   (op_data),
    .op_func   (op_func),
    .op_tag    (op_tag),
    .res_valid (res_valid),
    .res_oor   (res_oor),
    .res_data  (res_data),
    .res_flags (res_flags),
    .res_tag   (res_tag),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name      = "";
  string       case_directory = "tests/cases";
  int          seed           = 1;
  real         period_ns      = 1.111;
  int          reg_phase_ps   = 1237;
  int          time_limit_us  = 1000;
  int          max_errors     = MAX_ERRORS;
  logic        trace          = 1'b0;
  int          clk_period_ps  = 1111;
  int          reg_period_ps  = REG_PERIOD_PS;

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int          error_count  = 0;
  int unsigned random_state = 32'h2545_F491;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  // xorshift32, so that both simulators draw the same sequence
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [63:0] random_double_word();
    return {random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs are driven DRIVE_PS after a rising edge and outputs are sampled
  // STROBE_PS before it, so that no bench process shares a time step with
  // an edge. Verilator and the event-driven simulator order same-step
  // processes differently.
  logic        clk_sample     = 1'b0;
  logic        clk_drive      = 1'b0;
  longint      edge_count     = 0;
  logic        reg_sample     = 1'b0;
  logic        reg_drive      = 1'b0;
  longint      reg_edge_count = 0;
  realtime     reg_edge_time  = -1.0;

  task automatic run_core_clock();
    forever begin
      #((clk_period_ps - clk_period_ps / 2 - STROBE_PS) * 1ps);
      clk_sample = 1'b1;
      #(STROBE_PS * 1ps);
      clk_sample = 1'b0;
      edge_count++;
      clk = 1'b1;
      #(DRIVE_PS * 1ps);
      clk_drive = 1'b1;
      #((clk_period_ps / 2 - DRIVE_PS) * 1ps);
      clk_drive = 1'b0;
      clk = 1'b0;
    end
  endtask

  task automatic run_register_clock();
    #((reg_phase_ps - STROBE_PS) * 1ps);
    forever begin
      reg_sample = 1'b1;
      #(STROBE_PS * 1ps);
      reg_sample = 1'b0;
      reg_edge_count++;
      reg_edge_time = $realtime;
      reg_clk = 1'b1;
      #(DRIVE_PS * 1ps);
      reg_drive = 1'b1;
      #((reg_period_ps / 2 - DRIVE_PS) * 1ps);
      reg_drive = 1'b0;
      reg_clk = 1'b0;
      #((reg_period_ps - reg_period_ps / 2 - STROBE_PS) * 1ps);
    end
  endtask

  // a point in the clk cycle, k sevenths of the way from drive to sample
  function automatic int core_phase_ps(input int k);
    return DRIVE_PS + (clk_period_ps - DRIVE_PS - STROBE_PS) * k / 7;
  endfunction

  function automatic int register_phase_ps(input int k);
    return DRIVE_PS + (reg_period_ps - DRIVE_PS - STROBE_PS) * k / 7;
  endfunction

  // ==========================================================================
  // Vectors and tables
  // ==========================================================================

  logic [63:0] file_words    [0:MAX_VECTORS*VECTOR_WORDS-1];
  logic [63:0] vector_memory [0:MAX_VECTORS*VECTOR_WORDS-1];
  logic        vector_known  [0:MAX_VECTORS-1];
  logic        vector_tabled [0:MAX_VECTORS-1];
  int          vector_count  = 0;
  string       set_names [$];
  int          set_firsts [$];

  logic [63:0] table_memory  [0:TABLE_COUNT*TABLE_ENTRIES-1];
  logic [63:0] stored_word   [0:TABLE_COUNT*TABLE_ENTRIES-1];
  logic        coef_loaded   [0:TABLE_ENTRIES-1];
  logic        const_loaded  [0:TABLE_ENTRIES-1];

  function automatic logic [2:0]  vector_func(input int v);     return vector_memory[v*VECTOR_WORDS][2:0];     endfunction
  function automatic logic [63:0] vector_operand(input int v);  return vector_memory[v*VECTOR_WORDS + 1];      endfunction
  function automatic logic [63:0] vector_result(input int v);   return vector_memory[v*VECTOR_WORDS + 2];      endfunction
  function automatic logic [4:0]  vector_flags(input int v);    return vector_memory[v*VECTOR_WORDS + 3][4:0]; endfunction
  function automatic logic        vector_oor(input int v);      return vector_memory[v*VECTOR_WORDS + 4][0];   endfunction
  function automatic int          vector_coef(input int v);     return int'(vector_memory[v*VECTOR_WORDS + 5][7:0]); endfunction
  function automatic int          vector_const(input int v);    return int'(vector_memory[v*VECTOR_WORDS + 6][7:0]); endfunction

  function automatic string vector_label(input int v);
    int set = 0;
    for (int i = 0; i < set_firsts.size(); i++)
      if (set_firsts[i] <= v)
        set = i;
    return $sformatf("%s vector %0d (func %0d, operand %h)", set_names[set], v - set_firsts[set],
                     vector_func(v), vector_operand(v));
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int count_words(input string path);
    int    handle;
    int    words = 0;
    string line;
    handle = $fopen(path, "r");
    while (handle != 0 && $fgets(line, handle) > 0) begin
      int position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && ((line[position] >= "0" && line[position] <= "9") ||
                                    (line[position] >= "a" && line[position] <= "f") ||
                                    (line[position] >= "A" && line[position] <= "F")))
        words++;
    end
    if (handle != 0)
      $fclose(handle);
    return words;
  endfunction

  task automatic read_tables();
    string path = {case_directory, "/tables.hex"};
    int    words;
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      return;
    end
    words = count_words(path);
    if (words != TABLE_COUNT * TABLE_ENTRIES)
      fail($sformatf("%s holds %0d words, not %0d", path, words, TABLE_COUNT * TABLE_ENTRIES));
    $readmemh(path, table_memory);
  endtask

  // append a vector set; vectors end at the first function word of all ones
  task automatic load_vector_set(input string name, output int first, output int count);
    string path = {case_directory, "/vectors_", name, ".hex"};
    first = vector_count;
    count = 0;
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < MAX_VECTORS * VECTOR_WORDS; i++)
      file_words[i] = END_MARK;
    $readmemh(path, file_words);
    while (count < MAX_VECTORS - first && file_words[count*VECTOR_WORDS] !== END_MARK) begin
      for (int w = 0; w < VECTOR_WORDS; w++)
        vector_memory[(first+count)*VECTOR_WORDS + w] = file_words[count*VECTOR_WORDS + w];
      if (file_words[count*VECTOR_WORDS] > 7 || file_words[count*VECTOR_WORDS + 3] > 31 ||
          file_words[count*VECTOR_WORDS + 4] > 1 || file_words[count*VECTOR_WORDS + 5] > 255 ||
          file_words[count*VECTOR_WORDS + 6] > 255)
        fail($sformatf("%s vector %0d is malformed", path, count));
      vector_known[first+count]  = 1'b1;
      vector_tabled[first+count] = 1'b1;
      count++;
    end
    if (count == 0)
      fail({path, " holds no vectors"});
    vector_count = first + count;
    set_names.push_back(name);
    set_firsts.push_back(first);
    $display("loaded %0d vectors from %s", count, path);
  endtask

  // a vector that the bench derives from the interface description alone
  task automatic add_vector(input logic [2:0] func, input logic [63:0] operand, input logic known,
                            input logic [63:0] result, input logic [4:0] flags, input logic oor,
                            input int coef = 0, input int constant = 0);
    int v = vector_count;
    if (set_names.size() == 0 || set_names[set_names.size()-1] != "bench") begin
      set_names.push_back("bench");
      set_firsts.push_back(v);
    end
    vector_memory[v*VECTOR_WORDS]     = {61'b0, func};
    vector_memory[v*VECTOR_WORDS + 1] = operand;
    vector_memory[v*VECTOR_WORDS + 2] = result;
    vector_memory[v*VECTOR_WORDS + 3] = {59'b0, flags};
    vector_memory[v*VECTOR_WORDS + 4] = {63'b0, oor};
    vector_memory[v*VECTOR_WORDS + 5] = 64'(coef);
    vector_memory[v*VECTOR_WORDS + 6] = 64'(constant);
    vector_known[v]  = known;
    vector_tabled[v] = known;
    vector_count++;
  endtask

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  typedef struct packed {
    logic [31:0] vector;
    logic [63:0] edge_number;
    logic [7:0]  tag;
    logic        check_data;
    logic        may_drop;
    logic [63:0] cut_edge;
    logic        in_burst;
  } element_t;

  element_t    in_flight [$];
  logic        bench_active     = 1'b0;
  logic        result_checks    = 1'b0;
  logic        data_unchecked   = 1'b0;
  logic        offer_taken      = 1'b0;
  int          offer_vector     = 0;
  logic        ready_known      = 1'b0;
  longint      last_ready_edge  = 0;
  longint      release_edge     = 0;
  longint      capture_count    = 0;
  longint      result_count     = 0;
  longint      dropped_count    = 0;
  int          latency_min      = 1 << 30;
  int          latency_max      = -1;
  int          idle_cycles      = 0;
  logic        hold_valid       = 1'b0;
  logic [63:0] hold_data        = 64'b0;
  logic [4:0]  hold_flags       = 5'b0;
  logic [7:0]  hold_tag         = 8'b0;
  logic        hold_oor         = 1'b0;
  logic        window_active    = 1'b0;
  int          window_results   = 0;
  longint      window_first     = 0;
  longint      window_last      = 0;
  logic        burst_active     = 1'b0;
  longint      burst_captures [$];
  longint      burst_results [$];

  task automatic capture(input longint sample_edge);
    element_t element;
    element.vector      = offer_vector;
    element.edge_number = sample_edge;
    element.tag         = op_tag;
    element.check_data  = vector_known[offer_vector] && !data_unchecked;
    element.may_drop    = 1'b0;
    element.cut_edge    = 0;
    element.in_burst    = burst_active;
    if (op_func !== vector_func(offer_vector) || op_data !== vector_operand(offer_vector))
      fail("bench fault: the offered operand is not the vector's");
    in_flight.push_back(element);
    if (burst_active)
      burst_captures.push_back(sample_edge);
    offer_taken = 1'b1;
    capture_count++;
    idle_cycles = 0;
  endtask

  task automatic check_operand_port(input longint sample_edge);
    if (rst_n !== 1'b1) begin
      if (op_ready !== 1'b0)
        fail("op_ready is high while rst_n is low");
      return;
    end
    if (sample_edge <= release_edge + 2) begin
      if (op_ready !== 1'b0)
        fail("op_ready rose within three clk edges after rst_n rose");
      return;
    end
    if (op_ready === 1'b1) begin
      if (ready_known && sample_edge - last_ready_edge != READY_SPACING)
        fail($sformatf("op_ready high %0d cycles after its previous high, not %0d",
                       sample_edge - last_ready_edge, READY_SPACING));
      ready_known     = 1'b1;
      last_ready_edge = sample_edge;
      if (op_valid === 1'b1)
        capture(sample_edge);
    end else if (op_ready !== 1'b0) begin
      fail("op_ready is unknown");
    end else if (ready_known && sample_edge - last_ready_edge >= READY_SPACING) begin
      fail("op_ready missed its cycle");
      last_ready_edge = sample_edge;
    end else if (!ready_known && sample_edge >= release_edge + 2 + READY_SPACING) begin
      fail("op_ready was not high in the first phase-0 cycle after the third edge after reset");
      ready_known     = 1'b1;
      last_ready_edge = sample_edge;
    end
  endtask

  task automatic check_result(input element_t element, input longint sample_edge);
    int          v       = int'(element.vector);
    int          latency = int'(sample_edge - 1 - element.edge_number);
    logic [63:0] result  = vector_result(v);
    logic [4:0]  flags   = vector_flags(v);
    logic        oor     = vector_oor(v);
    if (latency != LATENCY)
      fail($sformatf("%s: result after %0d cycles, not %0d", vector_label(v), latency, LATENCY));
    if (element.may_drop && sample_edge >= element.cut_edge)
      fail($sformatf("%s: captured before rst_n fell, result left after the second edge",
                     vector_label(v)));
    if (res_tag !== element.tag)
      fail($sformatf("%s: res_tag %h, expected %h (order)", vector_label(v), res_tag, element.tag));
    if (res_oor !== oor)
      fail($sformatf("%s: res_oor %b, expected %b", vector_label(v), res_oor, oor));
    if (element.check_data && (res_data !== result || res_flags !== flags))
      fail($sformatf("%s: result %h flags %b, expected %h flags %b", vector_label(v),
                     res_data, res_flags, result, flags));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    result_count++;
    idle_cycles = 0;
    if (element.in_burst)
      burst_results.push_back(sample_edge);
    if (window_active) begin
      if (window_results == 0)
        window_first = sample_edge;
      window_last = sample_edge;
      window_results++;
    end
  endtask

  task automatic check_result_port(input longint sample_edge);
    element_t element;
    if (res_valid === 1'b1) begin
      while (in_flight.size() > 0 && in_flight[0].may_drop &&
             in_flight[0].edge_number + LATENCY + 1 < sample_edge) begin
        element = in_flight.pop_front();
        dropped_count++;
      end
      if (in_flight.size() == 0)
        fail("res_valid is high with no element in flight");
      else
        check_result(in_flight.pop_front(), sample_edge);
      hold_valid = 1'b1;
      hold_data  = res_data;
      hold_flags = res_flags;
      hold_tag   = res_tag;
      hold_oor   = res_oor;
    end else if (res_valid !== 1'b0) begin
      fail("res_valid is unknown");
    end else if (hold_valid && (res_data !== hold_data || res_flags !== hold_flags ||
                                res_tag !== hold_tag || res_oor !== hold_oor)) begin
      fail("result outputs changed while res_valid was low");
      hold_valid = 1'b0;
    end

    while (in_flight.size() > 0 && in_flight[0].edge_number + LATENCY + 1 <= sample_edge) begin
      element = in_flight.pop_front();
      if (element.may_drop)
        dropped_count++;
      else
        fail($sformatf("%s: no result %0d cycles after capture", vector_label(int'(element.vector)),
                       LATENCY));
    end
  endtask

  always @(posedge clk_sample) begin
    longint sample_edge;
    sample_edge = edge_count + 1;
    offer_taken = 1'b0;
    if (trace)
      $display("edge %0d rst_n %b op_valid %b op_ready %b tag %h res_valid %b res_tag %h oor %b data %h flags %b",
               sample_edge, rst_n, op_valid, op_ready, op_tag, res_valid, res_tag, res_oor, res_data,
               res_flags);
    if (bench_active && scan_mode === 1'b0) begin
      check_operand_port(sample_edge);
      if (result_checks)
        check_result_port(sample_edge);
      if (scan_out !== 9'b0)
        fail("scan_out is not 0 outside scan_mode");
    end
    idle_cycles++;
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog: nothing captured, returned or acknowledged in %0d cycles",
                     IDLE_LIMIT));
      finish_bench();
    end
  end

  // Elements in flight at a core reset may return until the second edge.
  always @(negedge rst_n) begin
    if (bench_active) begin
      for (int i = 0; i < in_flight.size(); i++) begin
        if (!in_flight[i].may_drop) begin
          in_flight[i].may_drop = 1'b1;
          in_flight[i].cut_edge = edge_count + 3;
        end
      end
      ready_known = 1'b0;
      hold_valid  = 1'b0;
      #(5ps);
      if (scan_mode === 1'b0 && op_ready !== 1'b0)
        fail("op_ready did not fall in the cycle in which rst_n fell");
    end
  end

  always @(posedge rst_n)
    release_edge = edge_count + 1;

  // ==========================================================================
  // Register domain monitor
  // ==========================================================================

  logic        register_abandoned = 1'b0;
  realtime     register_ack_time  = 0.0;
  realtime     register_req_time  = 0.0;
  realtime     reset_fall_time    = 0.0;
  int          register_accesses  = 0;
  int          reg_reset_samples  = 0;
  int          core_reset_samples = 0;
  logic        reg_ack_before     = 1'b0;
  longint      port_release_edge  = -1;
  logic        awaiting_first_ack = 1'b1;
  int          first_acks         = 0;
  longint      first_ack_earliest = 0;
  logic        last_read_known    = 1'b0;
  logic [31:0] last_read_word     = 32'b0;
  int          write_data_checks  = 0;

  // Until the port has seen the crossed acknowledge low after its reset, it
  // takes no request, so the first reg_ack comes at the eighth reg_clk edge
  // at the earliest, edge 1 being the first that samples reg_rst_n high.
  task automatic check_first_acknowledge();
    longint ack_edge = reg_edge_count - port_release_edge + 1;
    if (!awaiting_first_ack || port_release_edge < 0)
      return;
    awaiting_first_ack = 1'b0;
    first_acks++;
    if (first_acks == 1 || ack_edge < first_ack_earliest)
      first_ack_earliest = ack_edge;
    if (ack_edge < FIRST_ACK_EDGE)
      fail($sformatf("first reg_ack after a register-port reset rose at reg_clk edge %0d, not %0d or later",
                     ack_edge, FIRST_ACK_EDGE));
  endtask

  always @(posedge reg_sample) begin
    if (bench_active && scan_mode === 1'b0) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack is not low while reg_rst_n is low");
        if (reg_reset_samples > 0 && reg_rdata !== 32'b0)
          fail("reg_rdata is not 0 while reg_rst_n is low");
        reg_reset_samples++;
      end else begin
        reg_reset_samples = 0;
        if (port_release_edge < 0)
          port_release_edge = reg_edge_count + 1;
        if (core_reset_samples >= 3 && reg_ack !== 1'b0)
          fail("reg_ack is high while the core is in reset");
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          fail("reg_ack is unknown");
        end else if (reg_ack && !reg_ack_before) begin
          if (reg_req !== 1'b1)
            fail("reg_ack rose without a request");
          check_first_acknowledge();
        end
      end
    end
    reg_ack_before     = reg_ack;
    core_reset_samples = rst_n === 1'b0 ? core_reset_samples + 1 : 0;
  end

  always @(reg_ack) begin
    if (bench_active && scan_mode === 1'b0 && $realtime != reg_edge_time &&
        !(reg_ack === 1'b0 && reg_rst_n === 1'b0))
      fail("reg_ack changed between reg_clk edges");
  end

  // The master is reset with the port and abandons its request. An
  // abandoned read may still have reached the core's holding register.
  always @(negedge reg_rst_n) begin
    reg_req            = 1'b0;
    register_abandoned = 1'b1;
    port_release_edge  = -1;
    awaiting_first_ack = 1'b1;
    last_read_known    = 1'b0;
    if (bench_active) begin
      #(5ps);
      if (scan_mode === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack did not fall when reg_rst_n fell");
    end
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] write_data, output logic [31:0] read_data,
                                 output logic done);
    int waited = 0;
    read_data = 32'b0;
    done      = 1'b0;
    @(posedge reg_drive);
    while (reg_rst_n !== 1'b1)
      @(posedge reg_drive);

    // request
    register_abandoned = 1'b0;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write_data;
    reg_req   = 1'b1;
    register_req_time = $realtime;

    // acknowledge
    do begin
      @(posedge reg_sample);
      if (register_abandoned)
        return;
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data         = reg_rdata;
    register_ack_time = $realtime;
    if (!write) begin
      last_read_word  = read_data;
      last_read_known = 1'b1;
    end else if (last_read_known) begin
      write_data_checks++;
      if (reg_rdata !== last_read_word)
        fail($sformatf("reg_rdata %h while the write to %h was acknowledged, expected %h from the last read",
                       reg_rdata, address, last_read_word));
    end
    idle_cycles       = 0;
    register_accesses++;

    // release; address and data are free once reg_req is low
    @(posedge reg_drive);
    reg_req   = 1'b0;
    reg_we    = random_below(2) == 1;
    reg_addr  = random_word();
    reg_wdata = random_word();
    waited    = 0;
    do begin
      @(posedge reg_sample);
      if (register_abandoned)
        break;
      if (reg_ack === 1'b1 && !write && reg_rdata !== read_data)
        fail($sformatf("reg_rdata of %h changed while reg_ack was high", address));
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access to %h", address));
        break;
      end
    end while (reg_ack !== 1'b0);
    done = 1'b1;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        done;
    register_access(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of %h to %h did not complete", data, address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic done;
    register_access(1'b0, address, 32'b0, data, done);
    if (!done)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // ==========================================================================
  // Tables through the register port
  // ==========================================================================

  function automatic logic [15:0] table_address(input int table_number, input int entry,
                                                input int half);
    return TABLE_BASE + 16'(table_number * 'h200 + entry * 2 + half);
  endfunction

  function automatic logic [63:0] stored_value(input int table_number, input logic [63:0] value);
    return table_number == 6 ? {32'b0, value[31:0]} : value;
  endfunction

  task automatic write_table_word(input int table_number, input int entry, input logic [63:0] value);
    register_write(table_address(table_number, entry, 0), value[31:0]);
    if (table_number != 6)
      register_write(table_address(table_number, entry, 1), value[63:32]);
    stored_word[table_number*TABLE_ENTRIES + entry] = stored_value(table_number, value);
  endtask

  task automatic read_table_word(input int table_number, input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    register_read(table_address(table_number, entry, 0), low);
    register_read(table_address(table_number, entry, 1), high);
    value = {high, low};
  endtask

  task automatic check_table_word(input int table_number, input int entry);
    logic [63:0] value;
    logic [63:0] expected = stored_word[table_number*TABLE_ENTRIES + entry];
    read_table_word(table_number, entry, value);
    if (value !== expected)
      fail($sformatf("table %0d entry %0d reads %h, expected %h", table_number, entry, value,
                     expected));
  endtask

  task automatic load_tables_for(input int first, input int count);
    int loaded = 0;
    for (int v = first; v < first + count; v++) begin
      if (!vector_tabled[v])
        continue;
      if (!coef_loaded[vector_coef(v)]) begin
        for (int t = 0; t <= 6; t++)
          write_table_word(t, vector_coef(v), table_memory[t*TABLE_ENTRIES + vector_coef(v)]);
        coef_loaded[vector_coef(v)] = 1'b1;
        loaded++;
      end
      if (!const_loaded[vector_const(v)]) begin
        for (int t = 7; t <= 8; t++)
          write_table_word(t, vector_const(v), table_memory[t*TABLE_ENTRIES + vector_const(v)]);
        const_loaded[vector_const(v)] = 1'b1;
        loaded++;
      end
    end
    $display("loaded %0d table entries at %0.3f ns", loaded, $realtime);
  endtask

  // ==========================================================================
  // Operand driver
  // ==========================================================================

  int          plan [$];
  logic [7:0]  next_tag       = 8'b0;
  logic        stop_streaming = 1'b0;
  logic        streaming      = 1'b0;

  task automatic idle_operand();
    op_valid = 1'b0;
    op_data  = random_double_word();
    op_func  = 3'(random_word());
    op_tag   = 8'(random_word());
  endtask

  task automatic present(input int v);
    offer_vector = v;
    op_valid     = 1'b1;
    op_data      = vector_operand(v);
    op_func      = vector_func(v);
    op_tag       = next_tag;
    next_tag     = next_tag + 8'd1;
  endtask

  function automatic int choose_gap(input int mode, input longint offered);
    if (mode == HELD || (mode == MIXED && (offered / 24) % 2 == 0) || random_below(3) == 0)
      return 0;
    return 1 + random_below(12);
  endfunction

  // Offer every vector of the plan in turn. Outside HELD the operand is
  // sometimes withdrawn before it is taken, which the port allows because
  // a transfer needs op_valid and op_ready high at the same edge.
  task automatic offer_plan(input int mode);
    int     gap      = 0;
    int     current  = 0;
    logic   offering = 1'b0;
    longint offered  = 0;
    forever begin
      @(posedge clk_drive);
      if (offering && offer_taken) begin
        offering = 1'b0;
        offered++;
        gap = choose_gap(mode, offered);
      end
      if (!offering) begin
        if (plan.size() == 0 || stop_streaming) begin
          if (plan.size() > 0 && !streaming) begin
            fail($sformatf("bench fault: %0d operands of the plan were never offered", plan.size()));
            plan.delete();
          end
          idle_operand();
          break;
        end
        if (gap > 0) begin
          gap--;
          idle_operand();
        end else begin
          current = plan.pop_front();
          present(current);
          offering = 1'b1;
        end
      end else if (mode != HELD && random_below(40) == 0) begin
        idle_operand();
        plan.push_front(current);
        offering = 1'b0;
        gap      = 1 + random_below(3);
      end
    end
  endtask

  task automatic plan_range(input int first, input int count);
    for (int v = first; v < first + count; v++)
      plan.push_back(v);
  endtask

  // offers stream_vectors over and over until stop_stream
  int          stream_vectors [$];

  task automatic stream(input int mode);
    while (!stop_streaming) begin
      if (plan.size() == 0)
        foreach (stream_vectors[i])
          plan.push_back(stream_vectors[i]);
      offer_plan(mode);
    end
    plan.delete();
    streaming = 1'b0;
  endtask

  task automatic start_stream(input int mode);
    streaming      = 1'b1;
    stop_streaming = 1'b0;
    fork
      stream(mode);
    join_none
  endtask

  task automatic wait_for_results();
    int waited = 0;
    while (in_flight.size() > 0 && waited < 4 * LATENCY) begin
      @(posedge clk_drive);
      waited++;
    end
    if (in_flight.size() > 0)
      fail($sformatf("%0d elements still in flight", in_flight.size()));
    repeat (4) @(posedge clk_drive);
  endtask

  // The flag is lowered once the stream has ended, or every later plan
  // would stop before its first operand.
  task automatic stop_stream();
    stop_streaming = 1'b1;
    wait (!streaming);
    stop_streaming = 1'b0;
    wait_for_results();
  endtask

  task automatic run_vectors(input int first, input int count, input int mode);
    plan_range(first, count);
    offer_plan(mode);
    wait_for_results();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // With in_ready_cycle, rst_n falls in a cycle in which op_ready is high,
  // the case where a transfer could complete at the edge that resets.
  task automatic core_reset_pulse(input int fall_ps, input int low_cycles, input int rise_ps,
                                  input logic in_ready_cycle = 1'b0);
    int waited = 0;
    @(posedge clk_drive);
    while (in_ready_cycle && op_ready !== 1'b1 && waited < 2 * READY_SPACING) begin
      @(posedge clk_drive);
      waited++;
    end
    #((fall_ps - DRIVE_PS) * 1ps);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    repeat (low_cycles) @(posedge clk_drive);
    #((rise_ps - DRIVE_PS) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_pulse(input int fall_ps, input int low_cycles, input int rise_ps);
    @(posedge reg_drive);
    #((fall_ps - DRIVE_PS) * 1ps);
    reg_rst_n = 1'b0;
    reset_fall_time = $realtime;
    repeat (low_cycles) @(posedge reg_drive);
    #((rise_ps - DRIVE_PS) * 1ps);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_of_run();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge clk_drive);
    #((core_phase_ps(3) - DRIVE_PS) * 1ps);
    reg_rst_n    = 1'b1;
    bench_active = 1'b1;
    repeat (3) @(posedge reg_drive);
    #((core_phase_ps(5) - DRIVE_PS) * 1ps);
    rst_n         = 1'b1;
    result_checks = 1'b1;
    repeat (8) @(posedge clk_drive);
  endtask

  // ==========================================================================
  // Pending register access, for the reset runs
  // ==========================================================================

  logic        pending_busy = 1'b0;
  logic        pending_done = 1'b0;
  logic [31:0] pending_data = 32'b0;

  task automatic pending_access(input logic write, input logic [15:0] address,
                                input logic [31:0] data);
    logic [31:0] read_data;
    logic        done;
    pending_busy = 1'b1;
    register_access(write, address, data, read_data, done);
    pending_data = read_data;
    pending_done = done;
    pending_busy = 1'b0;
  endtask

  task automatic start_pending_access(input logic write, input logic [15:0] address,
                                      input logic [31:0] data);
    pending_busy = 1'b1;
    pending_done = 1'b0;
    fork
      pending_access(write, address, data);
    join_none
    wait (reg_req === 1'b1);
  endtask

  task automatic finish_pending_access();
    int waited = 0;
    while (pending_busy && waited < 4 * REGISTER_TIMEOUT) begin
      @(posedge reg_drive);
      waited++;
    end
    if (pending_busy)
      fail("a register access did not end");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_function_set(input string name);
    int first;
    int count;
    load_vector_set(name, first, count);
    load_tables_for(first, count);
    run_vectors(first, count, MIXED);
    if (name == "exp")
      run_admission(first, count);
  endtask

  // Design review case D1. op_valid rises 1 to 2P + 1 cycles after a lone
  // capture and stays high for a burst. The burst's first capture must fall
  // in the next ready cycle, each later one P cycles after the last, and the
  // results must leave P cycles apart.
  task automatic run_admission(input int first, input int count);
    int     v      = first;
    int     passed = 0;
    longint lead_edge;
    longint expected;
    int     errors;
    string  verdict;

    for (int offset = 1; offset <= 2 * READY_SPACING + 1; offset++) begin
      errors = error_count;

      // lone element
      @(posedge clk_drive);
      present(v);
      v = first + (v - first + 1) % count;
      do @(posedge clk_drive); while (!offer_taken);
      lead_edge = last_ready_edge;
      idle_operand();

      // burst
      repeat (offset - 1) @(posedge clk_drive);
      burst_captures.delete();
      burst_results.delete();
      burst_active = 1'b1;
      for (int i = 0; i < BURST_OPERANDS; i++) begin
        present(v);
        v = first + (v - first + 1) % count;
        do @(posedge clk_drive); while (!offer_taken);
      end
      idle_operand();
      burst_active = 1'b0;
      wait_for_results();

      expected = lead_edge + READY_SPACING * ((offset + READY_SPACING - 1) / READY_SPACING);
      if (burst_captures.size() != BURST_OPERANDS || burst_results.size() != BURST_OPERANDS) begin
        fail($sformatf("D1 offset %0d: %0d captures and %0d results of %0d", offset,
                       burst_captures.size(), burst_results.size(), BURST_OPERANDS));
      end else begin
        if (burst_captures[0] != expected)
          fail($sformatf("D1 offset %0d: first capture %0d cycles after the lone element, not %0d",
                         offset, burst_captures[0] - lead_edge, expected - lead_edge));
        for (int i = 1; i < BURST_OPERANDS; i++) begin
          if (burst_captures[i] - burst_captures[i-1] != READY_SPACING)
            fail($sformatf("D1 offset %0d: operand %0d captured %0d cycles after the previous, not %0d",
                           offset, i, burst_captures[i] - burst_captures[i-1], READY_SPACING));
          if (burst_results[i] - burst_results[i-1] != READY_SPACING)
            fail($sformatf("D1 offset %0d: result %0d left %0d cycles after the previous, not %0d",
                           offset, i, burst_results[i] - burst_results[i-1], READY_SPACING));
        end
      end
      verdict = error_count == errors ? "pass" : "FAIL";
      if (error_count == errors)
        passed++;
      $display("CHECK D1 admission, op_valid raised %0d cycles after a capture, %0d operands %0d cycles apart: %s",
               offset, BURST_OPERANDS, READY_SPACING, verdict);
    end
    $display("CHECK D1 admission: %0d of %0d offsets pass", passed, 2 * READY_SPACING + 1);
  endtask

  // Reserved codes and out-of-range operands follow from the interface
  // description. Out-of-range elements still pass through the identity set
  // and the zero constant, so those entries are loaded. Operands next to
  // the threshold, infinities and NaNs check only res_oor here, and their
  // results through the special set.
  task automatic run_special();
    int          first;
    int          count;
    int          generated;
    logic [63:0] operand;
    load_vector_set("special", first, count);
    load_tables_for(first, count);

    generated = vector_count;
    for (int func = 4; func <= 7; func++) begin
      add_vector(3'(func), 64'h0000_0000_0000_0000, 1'b1, DEFAULT_NAN, FLAG_INVALID, 1'b0);
      add_vector(3'(func), 64'hFFF0_0000_0000_0000, 1'b1, DEFAULT_NAN, FLAG_INVALID, 1'b0);
      add_vector(3'(func), 64'h7FF0_0000_0000_0001, 1'b1, DEFAULT_NAN, FLAG_INVALID, 1'b0);
      add_vector(3'(func), 64'h4130_0000_0000_0000, 1'b1, DEFAULT_NAN, FLAG_INVALID, 1'b0);
      repeat (2)
        add_vector(3'(func), random_double_word(), 1'b1, DEFAULT_NAN, FLAG_INVALID, 1'b0);
    end
    for (int func = 2; func <= 3; func++) begin
      for (int sign = 0; sign <= 1; sign++) begin
        add_vector(3'(func), {1'(sign), 11'd1043, 52'b0},  1'b1, {1'(sign), 11'd1043, 52'b0},  5'b0, 1'b1,
                   IDENTITY_SET, ZERO_CONSTANT);
        add_vector(3'(func), {1'(sign), 11'd1043, 52'hF_FFFF_FFFF_FFFF}, 1'b1,
                   {1'(sign), 11'd1043, 52'hF_FFFF_FFFF_FFFF}, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
        add_vector(3'(func), {1'(sign), 11'd2046, 52'hF_FFFF_FFFF_FFFF}, 1'b1,
                   {1'(sign), 11'd2046, 52'hF_FFFF_FFFF_FFFF}, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
        repeat (3) begin
          operand = {1'(sign), 11'(1043 + random_below(1004)), 20'(random_word()), random_word()};
          add_vector(3'(func), operand, 1'b1, operand, 5'b0, 1'b1, IDENTITY_SET, ZERO_CONSTANT);
        end
        add_vector(3'(func), {1'(sign), 11'd1042, 52'hF_FFFF_FFFF_FFFF}, 1'b0, 64'b0, 5'b0, 1'b0);
        add_vector(3'(func), {1'(sign), 11'd2047, 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
        add_vector(3'(func), {1'(sign), 11'd2047, 52'h8_0000_0000_0000}, 1'b0, 64'b0, 5'b0, 1'b0);
        add_vector(3'(func), {1'(sign), 11'd2047, 52'h0_0000_0000_0001}, 1'b0, 64'b0, 5'b0, 1'b0);
      end
    end
    for (int func = 0; func <= 1; func++) begin
      add_vector(3'(func), {1'b0, 11'd1043, 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
      add_vector(3'(func), {1'b0, 11'd2046, 52'b0}, 1'b0, 64'b0, 5'b0, 1'b0);
    end

    run_vectors(first, count, MIXED);
    run_vectors(generated, vector_count - generated, MIXED);
    run_vectors(first, count, HELD);

    // stepping A keeps OOR_STICKY at 0
    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after out-of-range results");
  endtask

  // vectors whose coefficient and constant entries are all different
  task automatic pick_distinct(input int first, input int count, input int wanted, output int picked [$]);
    for (int v = first; v < first + count && picked.size() < wanted; v++) begin
      logic clash = 1'b0;
      foreach (picked[i])
        if (vector_coef(picked[i]) == vector_coef(v) || vector_const(picked[i]) == vector_const(v))
          clash = 1'b1;
      if (!clash && vector_func(v) <= 3 && !vector_oor(v))
        picked.push_back(v);
    end
    if (picked.size() < wanted)
      fail($sformatf("only %0d vectors with distinct table entries", picked.size()));
  endtask

  task automatic expect_stage_error(input string what);
    logic [31:0] status;
    register_read(STATUS_ADDRESS, status);
    if (status !== STAGE_ERROR)
      fail($sformatf("%s: STATUS %h, expected %h", what, status, STAGE_ERROR));
    register_write(STATUS_ADDRESS, ~STAGE_ERROR);
    register_expect(STATUS_ADDRESS, STAGE_ERROR, {what, ": STATUS after writing 0 to the bit"});
    register_write(STATUS_ADDRESS, STAGE_ERROR);
    register_expect(STATUS_ADDRESS, 32'b0, {what, ": STATUS after the clear"});
  endtask

  // a coefficient entry that no loaded vector uses, written with known words
  task automatic prepare_spare(output int entry);
    entry = 0;
    while (entry < TABLE_ENTRIES - 1 && coef_loaded[entry])
      entry++;
    for (int t = 0; t <= 6; t++)
      write_table_word(t, entry, random_double_word());
  endtask

  task automatic run_tables();
    int          entries [8] = '{0, 1, 2, 85, 128, 170, 254, 255};
    logic [15:0] unmapped [10] = '{16'h0001, 16'h0002, 16'h1FFF, 16'h3200, 16'h3201, 16'h3400,
                                   16'h6000, 16'hA000, 16'hE001, 16'hFFFF};
    int          first;
    int          count;
    int          picked [$];
    int          v;
    int          entry;
    logic [63:0] word;

    // spread of every table
    for (int t = 0; t < TABLE_COUNT; t++)
      foreach (entries[i])
        write_table_word(t, entries[i], random_double_word());
    for (int t = 0; t < TABLE_COUNT; t++)
      foreach (entries[i])
        check_table_word(t, entries[i]);

    // c6 high half and unmapped addresses
    register_expect(table_address(6, 85, 1), 32'b0, "c6 high half");
    register_write(table_address(6, 85, 1), random_word());
    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after a write of the c6 high half");
    check_table_word(6, 85);
    foreach (unmapped[i]) begin
      register_write(unmapped[i], random_word() | 32'h1);
      register_expect(unmapped[i], 32'b0, "unmapped address");
    end
    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after unmapped writes");
    check_table_word(0, 0);
    check_table_word(0, 255);
    check_table_word(8, 255);

    // elements of five segments
    load_vector_set("exp", first, count);
    pick_distinct(first, count, 5, picked);
    foreach (picked[i])
      load_tables_for(picked[i], 1);
    foreach (picked[i])
      run_vectors(picked[i], 1, SPACED);

    // low(A), core reset, high(A)
    v     = picked[0];
    entry = vector_coef(v);
    word  = ~stored_word[0*TABLE_ENTRIES + entry];
    register_write(table_address(0, entry, 0), word[31:0]);
    core_reset_pulse(core_phase_ps(2), 3, core_phase_ps(4));
    repeat (8) @(posedge clk_drive);
    register_write(table_address(0, entry, 1), word[63:32]);
    check_table_word(0, entry);
    expect_stage_error("low half, core reset, high half");
    run_vectors(v, 1, SPACED);

    // low(A), register reset, high(A)
    v     = picked[1];
    entry = vector_coef(v);
    word  = ~stored_word[2*TABLE_ENTRIES + entry];
    register_write(table_address(2, entry, 0), word[31:0]);
    register_reset_pulse(register_phase_ps(3), 2, register_phase_ps(5));
    register_write(table_address(2, entry, 1), word[63:32]);
    check_table_word(2, entry);
    expect_stage_error("low half, register reset, high half");
    run_vectors(v, 1, SPACED);

    // low(A), high(B)
    v     = picked[2];
    entry = vector_coef(v);
    word  = ~stored_word[4*TABLE_ENTRIES + entry];
    register_write(table_address(4, entry, 0), word[31:0]);
    register_write(table_address(5, entry, 1), word[63:32]);
    check_table_word(4, entry);
    check_table_word(5, entry);
    expect_stage_error("low half of c4, high half of c5");
    run_vectors(v, 1, SPACED);

    // high(A) alone
    v     = picked[3];
    entry = vector_const(v);
    word  = ~stored_word[7*TABLE_ENTRIES + entry];
    register_write(table_address(7, entry, 1), word[63:32]);
    check_table_word(7, entry);
    expect_stage_error("high half alone");
    run_vectors(v, 1, SPACED);

    // A STATUS read shows STAGED as it stood and clears the staging
    // register, so the high half that follows is dropped.
    v     = picked[4];
    entry = vector_coef(v);
    word  = ~stored_word[1*TABLE_ENTRIES + entry];
    register_write(table_address(1, entry, 0), word[31:0]);
    register_expect(STATUS_ADDRESS, STAGED, "STATUS between the halves");
    register_write(table_address(1, entry, 1), word[63:32]);
    check_table_word(1, entry);
    expect_stage_error("low half, STATUS read, high half");
    run_vectors(v, 1, SPACED);

    // Table write during traffic. Elements captured before the commit was
    // acknowledged may use either word, so only those captured after it
    // are checked.
    v     = picked[0];
    entry = vector_coef(v);
    word  = stored_word[3*TABLE_ENTRIES + entry];
    write_table_word(3, entry, ~word);
    data_unchecked = 1'b1;
    fork
      begin
        plan.delete();
        for (int i = 0; i < 60; i++)
          plan.push_back(v);
        offer_plan(HELD);
      end
      begin
        repeat (20) @(posedge clk_drive);
        write_table_word(3, entry, word);
        data_unchecked = 1'b0;
        check_table_word(3, entry);
        register_expect(STATUS_ADDRESS, 32'b0, "STATUS after a write during traffic");
      end
    join
    wait_for_results();
    foreach (picked[i])
      run_vectors(picked[i], 1, HELD);
  endtask

  // Core reset swept over the clk cycle, each time with a register access
  // pending and operands offered.
  task automatic run_core_reset();
    int          first;
    int          count;
    int          picked [$];
    int          v;
    int          entry;
    logic [63:0] word;
    logic [63:0] value;
    logic [31:0] data;
    realtime     release_time;
    int          spare;

    load_vector_set("exp", first, count);
    pick_distinct(first, count, 4, picked);
    foreach (picked[i])
      load_tables_for(picked[i], 1);
    prepare_spare(spare);

    for (int k = 0; k < 6; k++) begin
      v     = picked[k % picked.size()];
      entry = vector_coef(v);
      stream_vectors = '{v};
      start_stream(HELD);
      repeat (40) @(posedge clk_drive);

      case (k % 3)
        0: begin
          register_write(table_address(0, 17, 1), random_word());
          start_pending_access(1'b0, table_address(0, entry, k % 2), 32'b0);
        end
        1: begin
          word = {32'b0, random_word()};
          start_pending_access(1'b1, table_address(6, spare, 0), word[31:0]);
        end
        default: begin
          word = random_double_word();
          register_write(table_address(3, spare, 0), word[31:0]);
          start_pending_access(1'b1, table_address(3, spare, 1), word[63:32]);
        end
      endcase

      // reset falls 0 to 15 ns into the access
      #((k * 2500 + random_below(2000)) * 1ps);
      core_reset_pulse(core_phase_ps(k + 1), 3 + random_below(6), core_phase_ps(6 - k), k % 2 == 0);
      finish_pending_access();
      $display("core reset %0d: request at %0.3f ns, rst_n fell at %0.3f ns, reg_ack at %0.3f ns",
               k, register_req_time, reset_fall_time, register_ack_time);
      repeat (LATENCY + 8) @(posedge clk_drive);
      stop_stream();

      case (k % 3)
        0: begin
          value = stored_word[0*TABLE_ENTRIES + entry];
          if (pending_data !== (k % 2 == 1 ? value[63:32] : value[31:0]))
            fail($sformatf("read cut by a core reset returned %h", pending_data));
          register_expect(STATUS_ADDRESS, 32'b0, "STATUS after a core reset");
        end
        1: begin
          stored_word[6*TABLE_ENTRIES + spare] = word;
          check_table_word(6, spare);
        end
        default: begin
          read_table_word(3, spare, value);
          register_read(STATUS_ADDRESS, data);
          if (data === 32'b0 && value !== word)
            fail("high half cut by a core reset: no STAGE_ERROR and the word was not written");
          if (data === STAGE_ERROR && value !== word && value !== stored_word[3*TABLE_ENTRIES + spare])
            fail($sformatf("high half cut by a core reset left %h", value));
          if (data !== 32'b0 && data !== STAGE_ERROR)
            fail($sformatf("STATUS %h after a high half cut by a core reset", data));
          register_write(STATUS_ADDRESS, STAGE_ERROR);
          write_table_word(3, spare, random_double_word());
        end
      endcase
    end

    // A request raised while the core is held in reset is served only
    // after release.
    stream_vectors = '{picked[0]};
    start_stream(SPACED);
    repeat (30) @(posedge clk_drive);
    @(posedge clk_drive);
    #((core_phase_ps(2) - DRIVE_PS) * 1ps);
    rst_n = 1'b0;
    start_pending_access(1'b0, table_address(8, vector_const(picked[0]), 0), 32'b0);
    repeat (40) @(posedge clk_drive);
    #((core_phase_ps(5) - DRIVE_PS) * 1ps);
    rst_n        = 1'b1;
    release_time = $realtime;
    finish_pending_access();
    if (register_ack_time < release_time)
      fail("reg_ack rose while the core was in reset for a request it had not seen");
    value = stored_word[8*TABLE_ENTRIES + vector_const(picked[0])];
    if (pending_data !== value[31:0])
      fail($sformatf("read held over a core reset returned %h", pending_data));
    repeat (LATENCY + 8) @(posedge clk_drive);
    stop_stream();
    foreach (picked[i])
      run_vectors(picked[i], 1, HELD);
  endtask

  // Register-port reset alone, swept over the reg_clk cycle, with operands
  // and results running throughout.
  task automatic run_reg_reset();
    int          first;
    int          count;
    int          picked [$];
    int          entry;
    logic [63:0] word;
    logic [63:0] old;
    logic [63:0] value;
    int          spare;

    load_vector_set("sin", first, count);
    pick_distinct(first, count, 4, picked);
    foreach (picked[i])
      load_tables_for(picked[i], 1);
    prepare_spare(spare);
    stream_vectors = picked;
    start_stream(MIXED);

    for (int k = 0; k < 6; k++) begin
      entry = vector_coef(picked[k % picked.size()]);
      case (k % 3)
        0: begin
          old  = stored_word[6*TABLE_ENTRIES + spare];
          word = {32'b0, random_word()};
          start_pending_access(1'b1, table_address(6, spare, 0), word[31:0]);
        end
        1: begin
          register_write(table_address(0, 33, 1), random_word());
          start_pending_access(1'b0, table_address(5, entry, 0), 32'b0);
        end
        default: begin
          old  = stored_word[2*TABLE_ENTRIES + spare];
          word = ~old;
          register_write(table_address(2, spare, 0), word[31:0]);
        end
      endcase

      #((k * 1300 + random_below(1000)) * 1ps);
      register_reset_pulse(register_phase_ps(k + 1), 1 + random_below(3), register_phase_ps(6 - k));
      if (k % 3 != 2)
        $display("register reset %0d: request at %0.3f ns, reg_rst_n fell at %0.3f ns, %s", k,
                 register_req_time, reset_fall_time,
                 pending_busy ? "access pending" : (pending_done ? "access completed" : "access abandoned"));

      // first request in the first reg_clk cycle after release
      case (k % 3)
        0: begin
          read_table_word(6, spare, value);
          finish_pending_access();
          if (value !== old && value !== word)
            fail($sformatf("c6 write cut by a register reset left %h", value));
          write_table_word(6, spare, random_double_word());
        end
        1: begin
          finish_pending_access();
          register_read(STATUS_ADDRESS, value[31:0]);
          if (value[31:0] !== STAGE_ERROR)
            fail($sformatf("STATUS %h after a register reset, expected STAGE_ERROR kept", value[31:0]));
          check_table_word(5, entry);
          register_write(STATUS_ADDRESS, STAGE_ERROR);
        end
        default: begin
          register_write(table_address(2, spare, 1), word[63:32]);
          check_table_word(2, spare);
          expect_stage_error("low half, register reset, high half");
        end
      endcase
      repeat (10) @(posedge clk_drive);
    end

    // Short resets after the core has served a read, each followed at once
    // by a read of another word, which a stale acknowledge would answer.
    for (int k = 0; k < 8; k++) begin
      start_pending_access(1'b0, table_address(5, spare, 0), 32'b0);
      #((2000 + k * 1700) * 1ps);
      register_reset_pulse(register_phase_ps(k % 7), 1, register_phase_ps((k + 3) % 7));
      finish_pending_access();
      check_table_word(4, spare);
      repeat (4) @(posedge reg_drive);
    end
    stop_stream();
  endtask

  // Scan shift of all ones, then scan exit under core reset, must leave
  // every table word as it was. In scan capture that follows, the reset
  // synchronizers are bypassed, so the register port must follow reg_rst_n
  // directly.
  task automatic run_scan_exit();
    int          first;
    int          count;
    int          picked [$];
    int          entries [3] = '{3, 77, 200};
    logic [31:0] status;
    logic        done;

    for (int t = 0; t < TABLE_COUNT; t++)
      foreach (entries[i])
        write_table_word(t, entries[i], random_double_word());
    load_vector_set("cos", first, count);
    pick_distinct(first, count, 3, picked);
    foreach (picked[i])
      load_tables_for(picked[i], 1);

    // shift
    @(posedge clk_drive);
    result_checks   = 1'b0;
    last_read_known = 1'b0;
    scan_mode       = 1'b1;
    scan_en         = 1'b1;
    scan_in         = 9'h1FF;
    clk_period_ps   = SHIFT_PERIOD_PS;
    reg_period_ps   = SHIFT_PERIOD_PS;
    repeat (SHIFT_CYCLES) @(posedge clk_drive);

    // exit under reset
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge clk_drive);
    scan_mode = 1'b0;
    scan_in   = 9'b0;
    repeat (4) @(posedge clk_drive);
    clk_period_ps = int'(period_ns * 1000.0);
    reg_period_ps = REG_PERIOD_PS;
    repeat (2) @(posedge clk_drive);
    #((core_phase_ps(1) - DRIVE_PS) * 1ps);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge clk_drive);
    #((core_phase_ps(4) - DRIVE_PS) * 1ps);
    in_flight.delete();
    rst_n         = 1'b1;
    result_checks = 1'b1;
    repeat (8) @(posedge clk_drive);

    for (int t = 0; t < TABLE_COUNT; t++)
      foreach (entries[i])
        check_table_word(t, entries[i]);
    foreach (picked[i]) begin
      for (int t = 0; t <= 6; t++)
        check_table_word(t, vector_coef(picked[i]));
      for (int t = 7; t <= 8; t++)
        check_table_word(t, vector_const(picked[i]));
    end
    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after scan exit");
    foreach (picked[i])
      run_vectors(picked[i], 1, SPACED);

    // scan capture, register port out of reset
    @(posedge clk_drive);
    scan_mode     = 1'b1;
    clk_period_ps = SHIFT_PERIOD_PS;
    reg_period_ps = SHIFT_PERIOD_PS;
    repeat (4) @(posedge reg_drive);
    register_access(1'b0, STATUS_ADDRESS, 32'b0, status, done);
    if (!done)
      fail("STATUS read in scan_mode with reg_rst_n high was not acknowledged");
    else if (status !== 32'b0)
      fail($sformatf("STATUS read in scan_mode returned %h, expected 0", status));

    // scan capture, register port held in reset
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_drive);
    reg_we   = 1'b0;
    reg_addr = STATUS_ADDRESS;
    reg_req  = 1'b1;
    repeat (REGISTER_TIMEOUT) begin
      @(posedge reg_sample);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not low in scan_mode while reg_rst_n is low");
        break;
      end
    end
    reg_req = 1'b0;

    // exit under reset
    rst_n = 1'b0;
    @(posedge clk_drive);
    scan_mode = 1'b0;
    repeat (4) @(posedge clk_drive);
    clk_period_ps = int'(period_ns * 1000.0);
    reg_period_ps = REG_PERIOD_PS;
    repeat (2) @(posedge clk_drive);
    #((core_phase_ps(1) - DRIVE_PS) * 1ps);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge clk_drive);
    #((core_phase_ps(4) - DRIVE_PS) * 1ps);
    rst_n = 1'b1;
    repeat (8) @(posedge clk_drive);
    register_expect(STATUS_ADDRESS, 32'b0, "STATUS after leaving scan capture");
  endtask

  // Saturated results over a window of at least WORKLOAD_WINDOW, first with
  // the register port idle, then with one STATUS read inside the window.
  task automatic measure_window(input int first, input int count, input logic with_read,
                                output real cycles_per_result);
    int size = count > WORKLOAD_WINDOW ? count : WORKLOAD_WINDOW;
    logic [31:0] status;
    for (int i = 0; i < size; i++)
      plan.push_back(first + i % count);
    window_results = 0;
    window_active  = 1'b1;
    fork
      offer_plan(HELD);
      if (with_read) begin
        wait (plan.size() <= size / 2);
        register_read(STATUS_ADDRESS, status);
      end
    join
    wait_for_results();
    window_active = 1'b0;
    if (window_results != size)
      fail($sformatf("window returned %0d results of %0d", window_results, size));
    cycles_per_result = real'(window_last - window_first) / real'(window_results - 1);
  endtask

  task automatic run_workload();
    int  first;
    int  count;
    real plain;
    real with_read;
    load_vector_set("workload", first, count);
    load_tables_for(first, count);
    repeat (20) @(posedge clk_drive);
    measure_window(first, count, 1'b0, plain);
    $display("FIGURE cycles_per_result %0.3f", plain);
    measure_window(first, count, 1'b1, with_read);
    $display("FIGURE cycles_per_result_with_read %0.3f", with_read);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_bench();
    if (result_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency varied from %0d to %0d cycles", latency_min, latency_max));
    end
    $display("captured %0d, returned %0d, dropped by core reset %0d, register accesses %0d",
             capture_count, result_count, dropped_count, register_accesses);
    $display("writes with reg_rdata checked %0d, first acknowledges after a port reset %0d (earliest at edge %0d)",
             write_data_checks, first_acks, first_ack_earliest);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic watchdog();
    #(time_limit_us * 1us);
    fail($sformatf("watchdog: run longer than %0d us", time_limit_us));
    finish_bench();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    void'($value$plusargs("time_limit_us=%d", time_limit_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    clk_period_ps = int'(period_ns * 1000.0);
    random_state  = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      coef_loaded[i]  = 1'b0;
      const_loaded[i] = 1'b0;
    end
    for (int i = 0; i < TABLE_COUNT * TABLE_ENTRIES; i++)
      stored_word[i] = 64'b0;
    $display("test %s, seed %0d, clk %0d ps, reg_clk %0d ps from %0d ps", test_name, seed,
             clk_period_ps, reg_period_ps, reg_phase_ps);

    fork
      run_core_clock();
      run_register_clock();
      watchdog();
    join_none

    read_tables();
    start_of_run();
    case (test_name)
      "exp", "log", "sin", "cos": run_function_set(test_name);
      "special":                  run_special();
      "tables":                   run_tables();
      "core_reset":               run_core_reset();
      "reg_reset":                run_reg_reset();
      "scan_exit":                run_scan_exit();
      "workload":                 run_workload();
      default:                    fail({"unknown test '", test_name, "'"});
    endcase
    wait_for_results();
    finish_bench();
  end

endmodule
