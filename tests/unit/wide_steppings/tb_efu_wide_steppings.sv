// ----------------------------------------------------------------------------
// tb_efu_wide_steppings.sv : wide-table efu with the B or C register port
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_efu_wide_steppings;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          STROBE_PS         = 10;
  localparam int          DRIVE_PS          = 20;
  localparam int          REG_PERIOD_PS     = 5000;
  localparam int          REG_START_PS      = 1700;
  localparam int          REGISTER_TIMEOUT  = 64;
  localparam int          RESULT_TIMEOUT    = 64;
  localparam int          MAX_ERRORS        = 20;
  localparam int          ACK_EARLIEST      = 3;
  localparam int          ACK_IDLE_LATEST   = 4;
  localparam int          ACK_FOLLOW_LATEST = 7;
  localparam int          COMMIT_EXTRA      = 1;
  localparam int          FIRST_ACK_EDGE    = 8;
  localparam int          EFFECT_EDGE       = 2;
  localparam int          LATENCY_STEPS     = 103;
  localparam int          LATENCY_SLIP_PS   = 97;
  localparam int          LATENCY_GAP       = 8;
  localparam int          EDGE_PASSES       = 6;
  localparam int          EDGE_SLIP_PS      = 277;
  localparam int          COMMIT_PASSES     = 40;
  localparam int          COMMIT_SLIP_PS    = 131;
  localparam int          COMMIT_ENTRY      = 32;
  localparam int          MAP_SPREAD        = 400;
  localparam int          RESET_ENTRY       = 40;
  localparam int          RESET_FIRST_PS    = 90;
  localparam int          RESET_LENGTH_PS   = 20000;
  localparam int          SCAN_ENTRY        = 40;
  localparam int          SETTLE_EDGES      = 30;
  localparam int          TABLE_COUNT       = 9;
  localparam int          TABLE_ENTRIES     = 256;
  localparam int          IDENTITY_SET      = 217;
  localparam int          ZERO_CONSTANT     = 236;

  localparam logic [15:0] STATUS_ADDRESS    = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS   = 16'h0001;
  localparam logic [15:0] TABLE_BASE        = 16'h2000;
  localparam logic [15:0] TABLE_END         = 16'h3200;
  localparam logic [31:0] STAGE_ERROR       = 32'h0000_0001;
  localparam logic [31:0] OOR_STICKY        = 32'h0000_0002;
  localparam logic [31:0] STAGED            = 32'h0000_0004;
  localparam logic [31:0] OOR_HIGH          = 32'h0000_0001;
  localparam logic [31:0] ALL_ONES          = 32'hFFFF_FFFF;
  localparam logic [2:0]  FUNC_SIN          = 3'd2;

  // sin of 2^21 (biased exponent 1044) is out of range at either threshold
  localparam logic [63:0] BEYOND_BOTH       = 64'h4140_0000_0000_0000;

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
    .scan_in   (9'b0),
    .scan_out  (scan_out)
  );

  // OOR_HIGH is bit 0 of the threshold in stepping C and a tie cell at 0 in
  // stepping B. The flop itself exists only in C, so the bench never names it.
  wire oor_high_bit = dut.oor_threshold[0];

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  stepping       = "";
  logic   control_mapped = 1'b0;
  int     clk_period_ps  = 1111;
  string  map_sweep      = "full";
  string  only_group     = "";
  string  table_file     = "tests/cases/tables.hex";
  int     time_limit_us  = 20000;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d", error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $error("%0t ps: %s", $time, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopped after %0d errors", error_count);
      finish_run();
    end
  endtask

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  int unsigned random_state = 32'h5A17_C0DE;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change DRIVE_PS after a rising edge and outputs are sampled
  // STROBE_PS before one, so that no bench process shares a time step with
  // an edge.
  logic   clk_sample  = 1'b0;
  logic   clk_drive   = 1'b0;
  longint clk_edge    = 0;
  logic   reg_sample  = 1'b0;
  logic   reg_drive   = 1'b0;
  longint reg_edge    = 0;
  int     reg_slip_ps = 0;

  task automatic run_core_clock();
    forever begin
      #(clk_period_ps - clk_period_ps / 2 - STROBE_PS);
      clk_sample = 1'b1;
      #(STROBE_PS);
      clk_sample = 1'b0;
      clk_edge++;
      clk = 1'b1;
      #(DRIVE_PS);
      clk_drive = 1'b1;
      #(clk_period_ps / 2 - DRIVE_PS);
      clk_drive = 1'b0;
      clk = 1'b0;
    end
  endtask

  // reg_slip_ps lengthens one low phase, which moves reg_clk against clk
  // as an asynchronous clock may drift.
  task automatic run_register_clock();
    int slip;
    #(REG_START_PS - STROBE_PS);
    forever begin
      reg_sample = 1'b1;
      #(STROBE_PS);
      reg_sample = 1'b0;
      reg_edge++;
      reg_clk = 1'b1;
      #(DRIVE_PS);
      reg_drive = 1'b1;
      #(REG_PERIOD_PS / 2 - DRIVE_PS);
      reg_drive = 1'b0;
      reg_clk = 1'b0;
      slip = reg_slip_ps;
      reg_slip_ps = 0;
      #(REG_PERIOD_PS - REG_PERIOD_PS / 2 - STROBE_PS + slip);
    end
  endtask

  // ==========================================================================
  // Register port master
  // ==========================================================================

  // request_edge is the reg_clk edge that samples reg_req high, and
  // latency counts the edges from it to the edge that raises reg_ack.
  longint request_edge     = 0;
  longint ack_edge         = 0;
  int     latency          = 0;
  logic   access_abandoned = 1'b0;

  // reg_ack is looked at DRIVE_PS after each edge and reg_req drops at
  // once, so that the next request is raised as early as the handshake
  // allows.
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] write_data, output logic [31:0] read_data);
    int waited = 0;
    read_data        = 32'b0;
    access_abandoned = 1'b0;
    @(posedge reg_drive);
    while (reg_rst_n !== 1'b1)
      @(posedge reg_drive);

    // request
    reg_we       = write;
    reg_addr     = address;
    reg_wdata    = write_data;
    reg_req      = 1'b1;
    request_edge = reg_edge + 1;

    // acknowledge
    do begin
      @(posedge reg_drive);
      if (reg_rst_n !== 1'b1) begin
        reg_req          = 1'b0;
        access_abandoned = 1'b1;
        return;
      end
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    ack_edge  = reg_edge;
    latency   = int'(ack_edge - request_edge);
    read_data = reg_rdata;
    reg_req   = 1'b0;

    // release
    waited = 0;
    do begin
      @(posedge reg_drive);
      if (reg_rst_n !== 1'b1)
        break;
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access to %h", address));
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'b0, data);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  // CONTROL reads its bit in stepping C and 0 in stepping B
  function automatic logic [31:0] control_word(input logic high);
    return control_mapped ? {31'b0, high} : 32'b0;
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic logic [15:0] table_address(input int table_number, input int entry,
                                                input int half);
    return TABLE_BASE + 16'(table_number * 'h200 + entry * 2 + half);
  endfunction

  function automatic logic [63:0] table_pattern(input int table_number, input int entry,
                                                input int tag);
    return {4'hA, 4'(table_number), 8'(entry), 16'(tag),
            4'h5, 4'(table_number), 8'(~entry), 16'(~tag)};
  endfunction

  task automatic write_table_word(input int table_number, input int entry, input logic [63:0] value);
    register_write(table_address(table_number, entry, 0), value[31:0]);
    if (table_number != 6)
      register_write(table_address(table_number, entry, 1), value[63:32]);
  endtask

  task automatic read_table_word(input int table_number, input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    register_read(table_address(table_number, entry, 0), low);
    register_read(table_address(table_number, entry, 1), high);
    value = {high, low};
  endtask

  task automatic table_expect(input int table_number, input int entry, input logic [63:0] expected,
                              input string what);
    logic [63:0] value;
    read_table_word(table_number, entry, value);
    if (value !== expected)
      fail($sformatf("%s: c%0d[%0d] reads %h, expected %h", what, table_number, entry, value,
                     expected));
  endtask

  // An out-of-range operand reads the identity coefficients and the zero
  // constants, so only those rows of the project's tables are loaded.
  logic [63:0] table_memory [0:TABLE_COUNT*TABLE_ENTRIES-1];

  task automatic load_operand_rows();
    $readmemh(table_file, table_memory);
    for (int t = 0; t < TABLE_COUNT; t++) begin
      int entry = t < 7 ? IDENTITY_SET : ZERO_CONSTANT;
      if ($isunknown(table_memory[t*TABLE_ENTRIES + entry])) begin
        fail($sformatf("no table words in %s", table_file));
        finish_run();
      end
      write_table_word(t, entry, table_memory[t*TABLE_ENTRIES + entry]);
    end
  endtask

  // ==========================================================================
  // Operands
  // ==========================================================================

  task automatic send_out_of_range();
    int waited = 0;
    @(posedge clk_drive);
    op_valid = 1'b1;
    op_func  = FUNC_SIN;
    op_data  = BEYOND_BOTH;
    op_tag   = op_tag + 8'd1;
    do begin
      @(posedge clk_sample);
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        fail("operand never taken");
        op_valid = 1'b0;
        return;
      end
    end while (op_ready !== 1'b1);
    @(posedge clk_drive);
    op_valid = 1'b0;

    waited = 0;
    do begin
      @(posedge clk_sample);
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        fail("no result for the out-of-range operand");
        return;
      end
    end while (res_valid !== 1'b1);
    if (res_oor !== 1'b1 || res_data !== BEYOND_BOTH)
      fail($sformatf("sin(2^21) left with res_oor %b and %h", res_oor, res_data));
    repeat (2) @(posedge clk_sample);
  endtask

  task automatic set_sticky();
    logic [31:0] status;
    send_out_of_range();
    register_read(STATUS_ADDRESS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("OOR_STICKY not set by an out-of-range result, STATUS %h", status));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  wire macro_write = dut.u_tables.g_table[0].g_pair.write | dut.u_tables.g_table[2].g_pair.write |
                     dut.u_tables.g_table[4].g_pair.write | dut.u_tables.g_table[7].g_pair.write |
                     dut.u_tables.g_table[6].g_narrow.write;

  // edge i at which a commit is issued
  event   commit_issued;
  longint issue_edge = -1;

  always @(posedge clk_sample) begin
    if (dut.u_tables.port_issue === 1'b1 && dut.u_tables.commit === 1'b1) begin
      issue_edge = clk_edge + 1;
      -> commit_issued;
    end
  end

  // unmapped writes and scan exit
  logic        watch_writes    = 1'b0;
  logic        watch_registers = 1'b0;
  logic        expected_high   = 1'b0;
  string       watch_label     = "";

  always @(posedge clk_sample) begin
    if (watch_writes && macro_write !== 1'b0)
      fail($sformatf("macro written during %s", watch_label));
    if (watch_registers) begin
      if (dut.u_tables.stage_valid !== 1'b0)
        fail($sformatf("staging register valid during %s", watch_label));
      if (dut.u_regport.oor_sticky !== 1'b1)
        fail($sformatf("OOR_STICKY changed during %s", watch_label));
      if (dut.u_regport.stage_error_flag !== 1'b0)
        fail($sformatf("STAGE_ERROR changed during %s", watch_label));
      if (oor_high_bit !== expected_high)
        fail($sformatf("OOR_HIGH changed during %s", watch_label));
    end
  end

  // Edges at which the bits change, as numbers of the edge that set them.
  // issue_slot_edge is the edge at which port_slot rises, and the serving
  // cycle of the access is the next one.
  logic   watch_edges       = 1'b0;
  longint issue_slot_edge   = -1;
  longint sticky_clear_edge = -1;
  longint high_change_edge  = -1;
  logic   high_before       = 1'b0;

  always @(posedge clk_sample) begin
    if (watch_edges) begin
      if (issue_slot_edge < 0 && dut.u_tables.port_slot === 1'b1)
        issue_slot_edge = clk_edge;
      if (sticky_clear_edge < 0 && dut.u_regport.oor_sticky === 1'b0)
        sticky_clear_edge = clk_edge;
      if (high_change_edge < 0 && oor_high_bit !== high_before)
        high_change_edge = clk_edge;
    end
  end

  // ==========================================================================
  // W5: acknowledge latency
  // ==========================================================================

  localparam int KINDS = 4;

  string kind_names [KINDS] = '{"STATUS read", "low-half write", "CONTROL write", "commit"};
  int    latency_low  [KINDS][2];
  int    latency_high [KINDS][2];
  bit    latency_seen [KINDS][2];

  task automatic note_latency(input int kind, input int straight);
    if (!latency_seen[kind][straight] || latency < latency_low[kind][straight])
      latency_low[kind][straight] = latency;
    if (!latency_seen[kind][straight] || latency > latency_high[kind][straight])
      latency_high[kind][straight] = latency;
    latency_seen[kind][straight] = 1'b1;
  endtask

  task automatic idle_port();
    repeat (LATENCY_GAP) @(posedge reg_drive);
  endtask

  task automatic group_latency();
    logic [31:0] data;
    int          errors_before = error_count;
    logic [15:0] low_address  = table_address(0, 9, 0);
    logic [15:0] high_address = table_address(0, 9, 1);

    for (int step = 0; step < LATENCY_STEPS; step++) begin
      reg_slip_ps = LATENCY_SLIP_PS;

      // straight on
      register_read(STATUS_ADDRESS, data);
      note_latency(0, 1);
      register_write(low_address, 32'h1111_0000 + step);
      note_latency(1, 1);
      register_write(high_address, 32'h2222_0000 + step);
      note_latency(3, 1);
      register_write(CONTROL_ADDRESS, 32'h0);
      note_latency(2, 1);

      // idle port
      idle_port();
      register_read(STATUS_ADDRESS, data);
      note_latency(0, 0);
      idle_port();
      register_write(low_address, 32'h3333_0000 + step);
      note_latency(1, 0);
      idle_port();
      register_write(high_address, 32'h4444_0000 + step);
      note_latency(3, 0);
      idle_port();
      register_write(CONTROL_ADDRESS, 32'h0);
      note_latency(2, 0);
    end
    table_expect(0, 9, {32'h4444_0000 + LATENCY_STEPS - 1, 32'h3333_0000 + LATENCY_STEPS - 1},
                 "W5 last commit");

    $display("W5 reg_ack latency in reg_clk edges over %0d phases:", LATENCY_STEPS);
    $display("   %s%s%s", padded("access", 18), padded("idle", 10), "straight on");
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("   %s%s%0d to %0d", padded(kind_names[kind], 18),
               padded($sformatf("%0d to %0d", latency_low[kind][0], latency_high[kind][0]), 10),
               latency_low[kind][1], latency_high[kind][1]);
      for (int straight = 0; straight < 2; straight++) begin
        int extra    = kind == 3 ? COMMIT_EXTRA : 0;
        int earliest = ACK_EARLIEST + extra;
        int latest   = (straight ? ACK_FOLLOW_LATEST : ACK_IDLE_LATEST) + extra;
        if (latency_low[kind][straight] < earliest || latency_high[kind][straight] > latest)
          fail($sformatf("W5 %s, %s: %0d to %0d edges, outside %0d to %0d", kind_names[kind],
                         straight ? "straight on" : "idle", latency_low[kind][straight],
                         latency_high[kind][straight], earliest, latest));
      end
    end
    $display("W5 latency: %0d errors", error_count - errors_before);
  endtask

  // ==========================================================================
  // W7: edge at which a sticky clear and a CONTROL write take effect
  // ==========================================================================

  task automatic start_edge_watch();
    issue_slot_edge   = -1;
    sticky_clear_edge = -1;
    high_change_edge  = -1;
    high_before       = oor_high_bit;
    watch_edges       = 1'b1;
  endtask

  task automatic group_edges();
    int errors_before = error_count;

    if (control_mapped)
      register_write(CONTROL_ADDRESS, 32'h0);
    for (int pass = 0; pass < EDGE_PASSES; pass++) begin
      reg_slip_ps = EDGE_SLIP_PS;

      // sticky clear
      set_sticky();
      start_edge_watch();
      register_write(STATUS_ADDRESS, OOR_STICKY);
      repeat (4) @(posedge clk_sample);
      watch_edges = 1'b0;
      $display("W7 sticky clear:   slot issued at edge k = %0d, OOR_STICKY cleared at k + %0d",
               issue_slot_edge, sticky_clear_edge - issue_slot_edge);
      if (issue_slot_edge < 0 || sticky_clear_edge - issue_slot_edge != EFFECT_EDGE)
        fail($sformatf("W7 OOR_STICKY cleared at edge %0d, slot issued at %0d", sticky_clear_edge,
                       issue_slot_edge));

      // CONTROL write
      start_edge_watch();
      register_write(CONTROL_ADDRESS, OOR_HIGH);
      repeat (4) @(posedge clk_sample);
      watch_edges = 1'b0;
      if (control_mapped) begin
        $display("W7 OOR_HIGH write: slot issued at edge k = %0d, OOR_HIGH set at k + %0d",
                 issue_slot_edge, high_change_edge - issue_slot_edge);
        if (issue_slot_edge < 0 || high_change_edge - issue_slot_edge != EFFECT_EDGE)
          fail($sformatf("W7 OOR_HIGH set at edge %0d, slot issued at %0d", high_change_edge,
                         issue_slot_edge));
        register_write(CONTROL_ADDRESS, 32'h0);
      end else begin
        $display("W7 0x0001 write:   slot issued at edge k = %0d, threshold unchanged",
                 issue_slot_edge);
        if (high_change_edge >= 0)
          fail("W7 threshold changed by a write of 0x0001 in stepping B");
      end
    end
    register_expect(CONTROL_ADDRESS, 32'h0, "W7 CONTROL");
    $display("W7 effect edges: %0d errors", error_count - errors_before);
  endtask

  // ==========================================================================
  // W1: commit against CONTROL writes and sticky clears
  // ==========================================================================

  task automatic group_commit_order();
    int errors_before = error_count;

    for (int pass = 0; pass < COMMIT_PASSES; pass++) begin
      int          entry = COMMIT_ENTRY + pass;
      logic [63:0] word [6];
      for (int t = 0; t < 6; t++)
        word[t] = table_pattern(t, entry, pass);
      reg_slip_ps = COMMIT_SLIP_PS;

      // partners, with OOR_HIGH set so that a clear that reaches it shows
      register_write(CONTROL_ADDRESS, OOR_HIGH);
      set_sticky();
      write_table_word(1, entry, word[1]);
      write_table_word(3, entry, word[3]);
      write_table_word(5, entry, word[5]);

      // commit, then sticky clear
      write_table_word(0, entry, word[0]);
      register_write(STATUS_ADDRESS, OOR_STICKY);
      register_expect(STATUS_ADDRESS, 32'h0, "W1 STATUS after commit and clear");
      register_expect(CONTROL_ADDRESS, control_word(1'b1), "W1 CONTROL after commit and clear");

      // sticky clear, then commit
      set_sticky();
      register_write(STATUS_ADDRESS, OOR_STICKY);
      write_table_word(4, entry, word[4]);
      register_expect(STATUS_ADDRESS, 32'h0, "W1 STATUS after clear and commit");
      register_expect(CONTROL_ADDRESS, control_word(1'b1), "W1 CONTROL after clear and commit");

      // commit, then CONTROL write
      write_table_word(2, entry, word[2]);
      register_write(CONTROL_ADDRESS, 32'h0);
      register_expect(CONTROL_ADDRESS, 32'h0, "W1 CONTROL after commit and write");

      // CONTROL write, then commit to the row's other table
      register_write(CONTROL_ADDRESS, OOR_HIGH);
      word[5] = table_pattern(5, entry, pass + 'h100);
      write_table_word(5, entry, word[5]);
      register_expect(STATUS_ADDRESS, 32'h0, "W1 STATUS after write and commit");
      register_expect(CONTROL_ADDRESS, control_word(1'b1), "W1 CONTROL after write and commit");

      // a clear or a CONTROL write between the halves drops the commit
      set_sticky();
      register_write(table_address(1, entry, 0), ~word[1][31:0]);
      register_write(STATUS_ADDRESS, OOR_STICKY);
      register_write(table_address(1, entry, 1), ~word[1][63:32]);
      register_expect(STATUS_ADDRESS, STAGE_ERROR, "W1 STATUS after a commit split by a clear");
      register_expect(CONTROL_ADDRESS, control_word(1'b1), "W1 CONTROL after a commit split by a clear");
      register_write(STATUS_ADDRESS, STAGE_ERROR);
      register_expect(CONTROL_ADDRESS, control_word(1'b1), "W1 CONTROL after a STAGE_ERROR clear");
      register_write(table_address(3, entry, 0), ~word[3][31:0]);
      register_write(CONTROL_ADDRESS, 32'h0);
      register_write(table_address(3, entry, 1), ~word[3][63:32]);
      register_expect(STATUS_ADDRESS, STAGE_ERROR, "W1 STATUS after a commit split by a CONTROL write");
      register_expect(CONTROL_ADDRESS, 32'h0, "W1 CONTROL after a commit split by a CONTROL write");
      register_write(STATUS_ADDRESS, STAGE_ERROR);

      // read back
      for (int t = 0; t < 6; t++)
        table_expect(t, entry, word[t], $sformatf("W1 pass %0d", pass));
      register_expect(STATUS_ADDRESS, 32'h0, "W1 STATUS at the end of a pass");
      register_expect(CONTROL_ADDRESS, 32'h0, "W1 CONTROL at the end of a pass");
    end
    $display("W1 commit against CONTROL and STATUS writes, %0d passes: %0d errors", COMMIT_PASSES,
             error_count - errors_before);
  endtask

  // ==========================================================================
  // W2: address map
  // ==========================================================================

  function automatic logic unmapped(input int address);
    return address > 1 && !(address >= TABLE_BASE && address < TABLE_END);
  endfunction

  logic [127:0] pair_copy   [4][256];
  logic [31:0]  narrow_copy [256];

  task automatic copy_macros();
    for (int e = 0; e < 256; e++) begin
      pair_copy[0][e] = dut.u_tables.g_table[0].g_pair.u_sram.u_macro.memory[e];
      pair_copy[1][e] = dut.u_tables.g_table[2].g_pair.u_sram.u_macro.memory[e];
      pair_copy[2][e] = dut.u_tables.g_table[4].g_pair.u_sram.u_macro.memory[e];
      pair_copy[3][e] = dut.u_tables.g_table[7].g_pair.u_sram.u_macro.memory[e];
      narrow_copy[e]  = dut.u_tables.g_table[6].g_narrow.u_sram.u_macro.memory[e];
    end
  endtask

  task automatic compare_macros(input string what);
    int changed = 0;
    for (int e = 0; e < 256; e++) begin
      if (pair_copy[0][e] !== dut.u_tables.g_table[0].g_pair.u_sram.u_macro.memory[e]) changed++;
      if (pair_copy[1][e] !== dut.u_tables.g_table[2].g_pair.u_sram.u_macro.memory[e]) changed++;
      if (pair_copy[2][e] !== dut.u_tables.g_table[4].g_pair.u_sram.u_macro.memory[e]) changed++;
      if (pair_copy[3][e] !== dut.u_tables.g_table[7].g_pair.u_sram.u_macro.memory[e]) changed++;
      if (narrow_copy[e]  !== dut.u_tables.g_table[6].g_narrow.u_sram.u_macro.memory[e]) changed++;
    end
    if (changed != 0)
      fail($sformatf("%s: %0d macro rows changed", what, changed));
  endtask

  task automatic group_address_map();
    int          errors_before = error_count;
    int          reads         = 0;
    int          writes[$];
    int          near_count;
    logic [31:0] data;
    logic [3:0]  stage_table;
    logic [7:0]  stage_entry;
    logic [31:0] stage_data;

    // known words at both ends of every table
    for (int t = 0; t < 9; t++) begin
      write_table_word(t, 0, table_pattern(t, 0, 'h200));
      write_table_word(t, 255, table_pattern(t, 255, 'h200));
    end
    set_sticky();
    if (control_mapped)
      register_write(CONTROL_ADDRESS, OOR_HIGH);
    expected_high = control_mapped;

    // reads
    for (int address = 0; address <= 'hFFFF; address++) begin
      logic [31:0] expected = 32'h0;
      if (address >= TABLE_BASE && address < TABLE_END)
        continue;
      if (map_sweep != "full" && address > 1 && !$onehot(address) && !$onehot(address ^ 1) &&
          random_word() % 64 != 0)
        continue;
      if (address == STATUS_ADDRESS)
        expected = OOR_STICKY;
      if (address == CONTROL_ADDRESS)
        expected = control_word(1'b1);
      register_read(16'(address), data);
      reads++;
      if (data !== expected)
        fail($sformatf("W2 %h reads %h, expected %h", address, data, expected));
    end
    register_expect(table_address(0, 0, 0), table_pattern(0, 0, 'h200) & 64'hFFFF_FFFF,
                    "W2 0x2000, c0 entry 0 low half");
    register_expect(table_address(0, 0, 1), table_pattern(0, 0, 'h200) >> 32,
                    "W2 0x2001, c0 entry 0 high half");

    // writes: every unmapped address, or those one bit away from 0x0000
    // and 0x0001, the ends of the gaps and a spread
    for (int k = 0; k < 16; k++) begin
      if (unmapped(1 << k))
        writes.push_back(1 << k);
      if (unmapped((1 << k) ^ 1))
        writes.push_back((1 << k) ^ 1);
    end
    writes.push_back('h1FFF);
    writes.push_back('h3200);
    writes.push_back('hFFFF);
    near_count = writes.size();
    while (map_sweep != "full" && writes.size() < MAP_SPREAD + 32) begin
      int address = int'(random_word() & 'hFFFF);
      if (unmapped(address))
        writes.push_back(address);
    end
    for (int address = 0; map_sweep == "full" && address <= 'hFFFF; address++) begin
      if (unmapped(address) && !$onehot(address) && !$onehot(address ^ 1) &&
          !(address inside {'h1FFF, 'h3200, 'hFFFF}))
        writes.push_back(address);
    end

    // writes of all ones
    copy_macros();
    stage_table     = dut.u_tables.stage_table;
    stage_entry     = dut.u_tables.stage_entry;
    stage_data      = dut.u_tables.stage_data;
    watch_label     = "writes of unmapped addresses";
    watch_writes    = 1'b1;
    watch_registers = 1'b1;
    foreach (writes[w])
      register_write(16'(writes[w]), ALL_ONES);
    repeat (4) @(posedge clk_sample);
    watch_writes    = 1'b0;
    watch_registers = 1'b0;
    compare_macros("W2 unmapped writes");
    if (dut.u_tables.stage_table !== stage_table || dut.u_tables.stage_entry !== stage_entry ||
        dut.u_tables.stage_data !== stage_data)
      fail("W2 staging register loaded by an unmapped write");
    register_expect(STATUS_ADDRESS, OOR_STICKY, "W2 STATUS after unmapped writes");
    register_expect(CONTROL_ADDRESS, control_word(1'b1), "W2 CONTROL after unmapped writes");

    // staged low half: kept by nothing but the high half
    register_write(table_address(2, 7, 0), 32'h5151_5151);
    register_expect(STATUS_ADDRESS, STAGED | OOR_STICKY, "W2 STATUS with a staged half");
    foreach (writes[w]) begin
      if (w >= near_count && w % 200 != 0)
        continue;
      register_write(table_address(2, 7, 0), 32'h5151_5151);
      register_write(16'(writes[w]), ALL_ONES);
      register_expect(STATUS_ADDRESS, OOR_STICKY,
                      $sformatf("W2 STATUS after a staged half and a write of %h", writes[w]));
    end
    register_write(table_address(2, 7, 1), 32'h5252_5252);
    register_expect(STATUS_ADDRESS, STAGE_ERROR | OOR_STICKY, "W2 STATUS after a lone high half");
    register_write(STATUS_ADDRESS, STAGE_ERROR);
    for (int t = 0; t < 9; t++) begin
      table_expect(t, 0, t == 6 ? table_pattern(t, 0, 'h200) & 64'hFFFF_FFFF : table_pattern(t, 0, 'h200),
                   "W2 end of the sweep");
      table_expect(t, 255, t == 6 ? table_pattern(t, 255, 'h200) & 64'hFFFF_FFFF : table_pattern(t, 255, 'h200),
                   "W2 end of the sweep");
    end

    register_write(STATUS_ADDRESS, OOR_STICKY);
    register_write(CONTROL_ADDRESS, 32'h0);
    expected_high = 1'b0;
    $display("W2 address map (%s), %0d reads, %0d unmapped writes: %0d errors", map_sweep, reads,
             writes.size(), error_count - errors_before);
  endtask

  // ==========================================================================
  // W3: resets between the read and the write of a commit
  // ==========================================================================

  // A core reset is classed by the first clk edge E after rst_n falls, at
  // which the synchronizer's output falls, counted from the issue edge i.
  // The write is cancelled for E <= i + 3 and made but cut for E = i + 4,
  // and from E = i + 5 the access has completed.
  localparam int CANCELLED  = 0;
  localparam int WRITTEN    = 1;
  localparam int COMPLETED  = 2;
  localparam int PORT_CUT   = 3;
  localparam int OUTCOMES   = 4;

  string outcome_names [OUTCOMES] = '{"cancelled", "written, cut", "completed", "port reset"};
  int    outcome_count [OUTCOMES];

  task automatic reset_across_commit(input logic core, input int offset_ps);
    logic [63:0] old_word     = table_pattern(0, RESET_ENTRY, offset_ps);
    logic [63:0] new_word     = table_pattern(0, RESET_ENTRY, offset_ps + 'h8000);
    logic [63:0] partner_word = table_pattern(1, RESET_ENTRY, offset_ps);
    logic [63:0] word;
    logic [31:0] ignored;
    logic [31:0] status;
    logic [31:0] control;
    longint      commit_edge;
    longint      reset_edge;
    longint      release_edge;
    int          outcome;
    string       label;

    // set up
    write_table_word(1, RESET_ENTRY, partner_word);
    write_table_word(0, RESET_ENTRY, old_word);
    set_sticky();
    if (control_mapped)
      register_write(CONTROL_ADDRESS, OOR_HIGH);
    register_write(table_address(0, RESET_ENTRY, 0), new_word[31:0]);

    // commit, reset from its read slot on
    issue_edge = -1;
    fork
      register_access(1'b1, table_address(0, RESET_ENTRY, 1), new_word[63:32], ignored);
      begin
        @(commit_issued);
        commit_edge = issue_edge;
        #(STROBE_PS + offset_ps);
        reset_edge = clk_edge + 1 - commit_edge;
        if (core)
          rst_n = 1'b0;
        else
          reg_rst_n = 1'b0;
        #(RESET_LENGTH_PS);
        if (core) begin
          rst_n = 1'b1;
        end else begin
          reg_rst_n    = 1'b1;
          release_edge = reg_edge + 1;
        end
      end
    join

    if (core && access_abandoned)
      fail("W3 commit abandoned by a core reset");
    if (!core && !access_abandoned)
      fail("W3 commit acknowledged through a port reset");

    // first access after the reset
    register_read(STATUS_ADDRESS, status);
    if (!core && ack_edge - release_edge + 1 < FIRST_ACK_EDGE)
      fail($sformatf("W3 first reg_ack after the port reset at edge %0d", ack_edge - release_edge + 1));
    register_read(CONTROL_ADDRESS, control);
    read_table_word(0, RESET_ENTRY, word);

    if (!core)
      outcome = PORT_CUT;
    else if (reset_edge <= 3)
      outcome = CANCELLED;
    else if (reset_edge == 4)
      outcome = WRITTEN;
    else
      outcome = COMPLETED;
    outcome_count[outcome]++;
    label = $sformatf("W3 %s reset at i + %0d ps (edge i + %0d, %s)", core ? "core" : "port",
                      offset_ps, reset_edge, outcome_names[outcome]);
    $display("%s: STATUS %h CONTROL %h c0 %s", label, status, control,
             word === old_word ? "old" : word === new_word ? "new" : "neither");

    case (outcome)
      CANCELLED: begin
        if (word !== old_word)
          fail($sformatf("%s: c0 %h, expected the old word %h", label, word, old_word));
        if (status !== STAGE_ERROR)
          fail($sformatf("%s: STATUS %h, expected STAGE_ERROR alone", label, status));
        if (control !== 32'h0)
          fail($sformatf("%s: CONTROL %h, expected 0", label, control));
      end
      WRITTEN: begin
        if (word !== new_word)
          fail($sformatf("%s: c0 %h, expected the new word %h", label, word, new_word));
        if (status !== STAGE_ERROR)
          fail($sformatf("%s: STATUS %h, expected STAGE_ERROR alone", label, status));
        if (control !== 32'h0)
          fail($sformatf("%s: CONTROL %h, expected 0", label, control));
      end
      COMPLETED: begin
        if (word !== new_word)
          fail($sformatf("%s: c0 %h, expected the new word %h", label, word, new_word));
        if (status !== 32'h0)
          fail($sformatf("%s: STATUS %h, expected 0", label, status));
        if (control !== 32'h0)
          fail($sformatf("%s: CONTROL %h, expected 0", label, control));
      end
      default: begin
        if (word !== new_word)
          fail($sformatf("%s: c0 %h, expected the new word %h", label, word, new_word));
        if (status !== OOR_STICKY)
          fail($sformatf("%s: STATUS %h, expected OOR_STICKY alone", label, status));
        if (control !== control_word(1'b1))
          fail($sformatf("%s: CONTROL %h, expected %h", label, control, control_word(1'b1)));
      end
    endcase
    table_expect(1, RESET_ENTRY, partner_word, $sformatf("%s, partner", label));
    register_write(STATUS_ADDRESS, STAGE_ERROR | OOR_STICKY);
  endtask

  task automatic group_resets();
    int errors_before = error_count;
    int step_ps       = clk_period_ps / 6;
    int last_ps       = 6 * clk_period_ps;

    foreach (outcome_count[k])
      outcome_count[k] = 0;
    for (int offset = RESET_FIRST_PS; offset <= last_ps; offset += step_ps)
      reset_across_commit(1'b1, offset);
    for (int offset = RESET_FIRST_PS; offset <= last_ps; offset += step_ps)
      reset_across_commit(1'b0, offset);
    for (int k = 0; k < OUTCOMES; k++) begin
      $display("W3 %s%0d resets", padded(outcome_names[k], 16), outcome_count[k]);
      if (outcome_count[k] == 0)
        fail($sformatf("W3 no reset gave the outcome '%s'", outcome_names[k]));
    end
    register_write(CONTROL_ADDRESS, 32'h0);
    $display("W3 resets across a commit: %0d errors", error_count - errors_before);
  endtask

  // ==========================================================================
  // W4: leaving scan with a pending commit
  // ==========================================================================

  task automatic group_scan_exit(input logic scan_en_late);
    int          errors_before = error_count;
    logic [63:0] own_word      = table_pattern(0, SCAN_ENTRY, 'h5CA0 + scan_en_late);
    logic [63:0] partner_word  = table_pattern(1, SCAN_ENTRY, 'h5CA0 + scan_en_late);
    longint      mode_edge;
    string       label = scan_en_late ? "W4 scan_en falling with scan_mode"
                                      : "W4 scan_en falling before scan_mode";

    write_table_word(0, SCAN_ENTRY, own_word);
    write_table_word(1, SCAN_ENTRY, partner_word);
    register_write(CONTROL_ADDRESS, 32'h0);
    register_write(STATUS_ADDRESS, STAGE_ERROR | OOR_STICKY);

    // shift
    @(posedge clk_drive);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (3) @(posedge clk_drive);

    // The chains load a commit between its slots, a pending CONTROL write
    // of 1 and both bits. OOR_HIGH is loaded by forcing the regport's
    // completion term for one edge with that write pending, because its
    // flop has no name in stepping B.
    force dut.u_tables.merge_wait       = 1'b1;
    force dut.u_tables.merge_slot       = 1'b1;
    force dut.u_tables.merge_done       = 1'b1;
    force dut.u_tables.port_merge       = 1'b1;
    force dut.u_tables.port_write       = 1'b1;
    force dut.u_tables.port_table       = 9'h001;
    force dut.u_tables.port_entry       = 8'(SCAN_ENTRY);
    force dut.u_tables.port_data        = 32'hDEAD_DEAD;
    force dut.u_tables.stage_valid      = 1'b1;
    force dut.u_tables.stage_table      = 4'd0;
    force dut.u_tables.stage_entry      = 8'(SCAN_ENTRY);
    force dut.u_tables.stage_data       = 32'hBEEF_BEEF;
    force dut.u_regport.oor_sticky      = 1'b1;
    force dut.u_regport.request         = 1'b1;
    force dut.u_regport.request_we      = 1'b1;
    force dut.u_regport.request_addr    = CONTROL_ADDRESS;
    force dut.u_regport.request_wdata   = OOR_HIGH;
    force dut.u_regport.core_ack        = 1'b0;
    force dut.u_regport.complete        = 1'b1;
    watch_label  = label;
    watch_writes = 1'b1;
    @(posedge clk_drive);
    release dut.u_tables.merge_wait;
    release dut.u_tables.merge_slot;
    release dut.u_tables.merge_done;
    release dut.u_tables.port_merge;
    release dut.u_tables.port_write;
    release dut.u_tables.port_table;
    release dut.u_tables.port_entry;
    release dut.u_tables.port_data;
    release dut.u_tables.stage_valid;
    release dut.u_tables.stage_table;
    release dut.u_tables.stage_entry;
    release dut.u_tables.stage_data;
    release dut.u_regport.oor_sticky;
    release dut.u_regport.request;
    release dut.u_regport.request_we;
    release dut.u_regport.request_addr;
    release dut.u_regport.request_wdata;
    release dut.u_regport.core_ack;
    release dut.u_regport.complete;
    if (dut.u_regport.oor_sticky !== 1'b1 || oor_high_bit !== control_mapped ||
        dut.u_tables.merge_slot !== 1'b1)
      fail($sformatf("%s: load failed, OOR_STICKY %b OOR_HIGH %b merge_slot %b", label,
                     dut.u_regport.oor_sticky, oor_high_bit, dut.u_tables.merge_slot));

    // exit: both resets at least one clk edge before scan_mode falls
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    if (!scan_en_late)
      scan_en = 1'b0;
    @(posedge clk_drive);
    scan_mode = 1'b0;
    mode_edge = reg_edge;
    if (scan_en_late)
      scan_en = 1'b0;
    repeat (4) @(posedge clk_drive);
    rst_n = 1'b1;
    while (reg_edge < mode_edge + 2)
      @(posedge reg_drive);
    reg_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge reg_drive);
    watch_writes = 1'b0;

    if (dut.u_tables.merge_wait !== 1'b0 || dut.u_tables.merge_slot !== 1'b0 ||
        dut.u_tables.merge_done !== 1'b0)
      fail($sformatf("%s: merge registers not cleared", label));
    register_expect(STATUS_ADDRESS, 32'h0, $sformatf("%s, STATUS", label));
    register_expect(CONTROL_ADDRESS, 32'h0, $sformatf("%s, CONTROL", label));
    table_expect(0, SCAN_ENTRY, own_word, label);
    table_expect(1, SCAN_ENTRY, partner_word, label);
    $display("%s: %0d errors", label, error_count - errors_before);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic logic selected(input string group);
    return only_group == "" || only_group == group;
  endfunction

  initial begin
    if (!$value$plusargs("stepping=%s", stepping) || (stepping != "B" && stepping != "C")) begin
      fail($sformatf("+stepping=B or +stepping=C is required, got '%s'", stepping));
      finish_run();
    end
    control_mapped = stepping == "C";
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    void'($value$plusargs("map=%s", map_sweep));
    void'($value$plusargs("only=%s", only_group));
    void'($value$plusargs("time_limit_us=%d", time_limit_us));
    void'($value$plusargs("tables=%s", table_file));
    $display("stepping %s, clk period %0d ps, reg_clk period %0d ps", stepping, clk_period_ps,
             REG_PERIOD_PS);

    fork
      run_core_clock();
      run_register_clock();
      begin
        #(longint'(time_limit_us) * 1000000);
        fail($sformatf("time limit of %0d us reached", time_limit_us));
        finish_run();
      end
    join_none

    // reset
    #(10 * clk_period_ps);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge reg_drive);
    load_operand_rows();

    if (selected("W5")) group_latency();
    if (selected("W7")) group_edges();
    if (selected("W1")) group_commit_order();
    if (selected("W2")) group_address_map();
    if (selected("W3")) group_resets();
    if (selected("W4")) begin
      group_scan_exit(1'b0);
      group_scan_exit(1'b1);
    end
    finish_run();
  end

endmodule
