// ----------------------------------------------------------------------------
// tb_efu_regport.sv : unit testbench for efu_regport and efu_tables
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_efu_regport;

  parameter  int NUM_MULTIPLIERS = 3;
  localparam int PERIOD         = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam int COEF_PHASE     = 6 % PERIOD;
  localparam int CONST_DELAY    = (NUM_MULTIPLIERS == 3) ? 11 : 14;
  parameter  int CLK_HALF_LOW   = 555;
  parameter  int CLK_HALF_HIGH  = 556;
  localparam int REG_CLK_HALF   = 2500;
  localparam int REG_JITTER     = 40;
  localparam int DRIVE_DELAY    = 1000;
  localparam int ACK_TIMEOUT    = 64;
  localparam int SWEEP_STEPS    = 24;
  localparam int SWEEP_STEP_PS  = 1300;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #CLK_HALF_LOW clk = 1'b1;
      #CLK_HALF_HIGH clk = 1'b0;
    end
  end

  // The port clock keeps its 5 ns mean period but wanders against clk, so the
  // crossings are sampled at every relative phase over a run.
  initial begin
    #($urandom_range(0, 4999));
    forever begin
      #(REG_CLK_HALF + $urandom_range(0, REG_JITTER) - REG_JITTER / 2) reg_clk = ~reg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic [1:0]  phase;
  logic        red_valid;
  logic [7:0]  red_coef_index;
  logic [7:0]  red_const_index;
  wire  [63:0] tab_c0;
  wire  [55:0] tab_c1;
  wire  [63:0] tab_c2;
  wire  [55:0] tab_c3;
  wire  [63:0] tab_c4;
  wire  [55:0] tab_c5;
  wire  [23:0] tab_c6;
  wire  [63:0] tab_const_hi;
  wire  [63:0] tab_const_lo;

  wire         core_rst_async_n;
  wire         core_rst_n;
  wire         core_rst_clocked_n;
  wire         reg_rst_async_n;
  wire         reg_rst_sync_n;
  wire         acc_rst_n;
  wire         acc_valid;
  wire         acc_we;
  wire  [15:0] acc_addr;
  wire  [31:0] acc_wdata;
  wire         acc_done;
  wire  [31:0] acc_rdata;
  wire         acc_staged;
  wire         stage_error;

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
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_async_n (reg_rst_async_n),
    .reg_rst_n       (reg_rst_sync_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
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

  // --------------------------------------------------------------------------
  // Scheduler phase and reduction stand-in
  // --------------------------------------------------------------------------

  // Phase p is the cycle that ends at an edge n with n mod P = p, counted
  // from a capture edge. The reduction loads its indexes at edge 5, and the
  // coefficient read falls in the cycle that ends at edge 6.
  logic elements_on = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      phase     <= 2'd0;
      red_valid <= 1'b0;
    end else begin
      phase <= (phase == 2'(PERIOD - 1)) ? 2'd0 : phase + 2'd1;
      if (phase == 2'((COEF_PHASE + PERIOD - 1) % PERIOD)) begin
        red_valid       <= elements_on && ($urandom_range(0, 9) < 8);
        red_coef_index  <= 8'($urandom_range(0, 127));
        red_const_index <= 8'($urandom_range(0, 127));
      end else if (NUM_MULTIPLIERS == 3) begin
        red_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference contents and register map
  // --------------------------------------------------------------------------

  logic [63:0] shadow [0:8][0:255];
  logic        ref_staged;
  logic [3:0]  ref_stage_table;
  logic [7:0]  ref_stage_entry;
  logic [31:0] ref_stage_data;
  logic        ref_stage_error;

  int errors   = 0;
  int accesses = 0;

  function automatic logic [15:0] table_addr(int table_number, int entry, int half);
    return 16'(16'h2000 + 16'h0200 * table_number + 2 * entry + half);
  endfunction

  function automatic logic [31:0] stored_half(int table_number, int entry, int half);
    if (half != 0) begin
      return shadow[table_number][entry][63:32];
    end
    return shadow[table_number][entry][31:0];
  endfunction

  // Applies one completed access to the reference and returns its read data.
  function automatic logic [31:0] ref_apply(logic we, logic [15:0] addr, logic [31:0] wdata);
    logic        hit;
    int          table_number;
    logic [7:0]  entry;
    logic        half;
    logic [31:0] result;
    hit          = (addr >= 16'h2000) && (addr <= 16'h31FF);
    table_number = (int'(addr) - 'h2000) >>> 9;
    entry        = addr[8:1];
    half         = addr[0];
    result       = 32'b0;
    if (!we) begin
      if (addr == 16'h0000) begin
        result = {29'b0, ref_staged, 1'b0, ref_stage_error};
      end else if (hit && !(table_number == 6 && half)) begin
        result = stored_half(table_number, entry, half);
      end
      ref_staged = 1'b0;
    end else if (addr == 16'h0000) begin
      if (wdata[0]) begin
        ref_stage_error = 1'b0;
      end
      ref_staged = 1'b0;
    end else if (hit && table_number == 6) begin
      if (!half) begin
        shadow[6][entry] = {32'b0, wdata};
      end
      ref_staged = 1'b0;
    end else if (hit && !half) begin
      ref_staged      = 1'b1;
      ref_stage_table = 4'(table_number);
      ref_stage_entry = entry;
      ref_stage_data  = wdata;
    end else if (hit) begin
      if (ref_staged && ref_stage_table == table_number && ref_stage_entry == entry) begin
        shadow[table_number][entry] = {wdata, ref_stage_data};
      end else begin
        ref_stage_error = 1'b1;
      end
      ref_staged = 1'b0;
    end else begin
      ref_staged = 1'b0;
    end
    return result;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("%0t ps: %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Port master
  // --------------------------------------------------------------------------

  int latency_min   = 1000;
  int latency_max   = 0;
  int latency_total = 0;
  int latency_count = 0;

  // Four-phase handshake. Inputs change DRIVE_DELAY after a reg_clk edge and
  // reg_ack and reg_rdata are sampled at the edge, as a register would. A
  // master reset (master_abort) ends it at once with reg_req low.
  logic master_abort = 1'b0;

  task automatic handshake(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, input bit timed = 1'b1);
    int cycles;
    rdata = 32'hxxxxxxxx;
    @(posedge reg_clk);
    #DRIVE_DELAY;
    if (master_abort) begin
      return;
    end
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    do begin
      @(posedge reg_clk);
      if (master_abort) begin
        return;
      end
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h", addr));
        $fatal(1, "handshake stuck");
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (timed) begin
      latency_min   = (cycles < latency_min) ? cycles : latency_min;
      latency_max   = (cycles > latency_max) ? cycles : latency_max;
      latency_total += cycles;
      latency_count++;
    end
    #DRIVE_DELAY;
    if (master_abort) begin
      return;
    end
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 16'hxxxx;
    reg_wdata = 32'hxxxxxxxx;
    cycles    = 0;
    do begin
      @(posedge reg_clk);
      if (master_abort) begin
        return;
      end
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        $fatal(1, "acknowledge stuck high");
      end
    end while (reg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic port_write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    handshake(1'b1, addr, wdata, unused);
    void'(ref_apply(1'b1, addr, wdata));
  endtask

  task automatic port_read(logic [15:0] addr);
    logic [31:0] rdata;
    logic [31:0] expected;
    handshake(1'b0, addr, 32'b0, rdata);
    expected = ref_apply(1'b0, addr, 32'b0);
    if (rdata !== expected) begin
      fail($sformatf("read %h returned %h, expected %h", addr, rdata, expected));
    end
  endtask

  task automatic read_status(logic [2:0] expected);
    logic [31:0] rdata;
    handshake(1'b0, 16'h0000, 32'b0, rdata);
    void'(ref_apply(1'b0, 16'h0000, 32'b0));
    if (rdata !== {29'b0, expected}) begin
      fail($sformatf("STATUS read %h, expected %h", rdata, expected));
    end
  endtask

  task automatic clear_status();
    port_write(16'h0000, 32'h0000_0001);
  endtask

  task automatic read_word(int table_number, int entry);
    port_read(table_addr(table_number, entry, 0));
    port_read(table_addr(table_number, entry, 1));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset_pulse(int cycles);
    rst_n           = 1'b0;
    ref_staged      = 1'b0;
    ref_stage_error = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(1, 1100));
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_rst_n  = 1'b0;
    ref_staged = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #($urandom_range(1, 4900));
    reg_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Port protocol monitor (reg_clk)
  // --------------------------------------------------------------------------

  logic       checks_on    = 1'b0;
  logic       ack_seen     = 1'b0;
  logic       ack_previous = 1'b0;
  logic [3:0] core_low_history = 4'b0;
  logic [31:0] rdata_previous;
  realtime    reg_edge_time;

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    if (checks_on) begin
      if (reg_ack === 1'b1 && !ack_previous) begin
        if (reg_req !== 1'b1) begin
          fail("reg_ack rose without a request");
        end
        if (ack_seen) begin
          fail("reg_ack rose twice for one request");
        end
        ack_seen = 1'b1;
      end
      if (reg_ack === 1'b1 && ack_previous && reg_rdata !== rdata_previous) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack === 1'b0 && ack_previous && reg_req === 1'b1 && reg_rst_n) begin
        fail("reg_ack fell before the request did");
      end
      if (core_low_history == 4'b1111 && reg_ack !== 1'b0) begin
        fail("reg_ack high while the core is in reset");
      end
    end
    if (reg_req !== 1'b1) begin
      ack_seen = 1'b0;
    end
    ack_previous     = (reg_ack === 1'b1);
    rdata_previous   = reg_rdata;
    core_low_history = {core_low_history[2:0], !rst_n};
  end

  // reg_ack moves only on reg_clk edges, except when the port reset cuts it
  always @(reg_ack) begin
    if (checks_on && $realtime != reg_edge_time && !(reg_ack === 1'b0 && !reg_rst_n)) begin
      fail("reg_ack changed between reg_clk edges");
    end
  end

  always @(reg_rst_n or reg_ack or reg_rdata) begin
    #1;
    if (checks_on && !reg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 32'b0)) begin
      fail("reg_ack or reg_rdata not 0 during the port reset");
    end
  end

  // --------------------------------------------------------------------------
  // Macro slot and element monitor (clk)
  // --------------------------------------------------------------------------

  wire [8:0] macro_enable;
  wire [8:0] macro_write;
  wire [7:0] macro_address [0:8];

  for (genvar n = 0; n < 9; n++) begin : g_probe
    assign macro_enable[n]  = u_tables.g_table[n].enable;
    assign macro_write[n]   = u_tables.g_table[n].write;
    assign macro_address[n] = u_tables.g_table[n].address;
  end

  longint     edge_count = 0;
  longint     const_due_edge [$];
  logic [7:0] const_due_index [$];
  logic       coef_capture = 1'b0;
  logic [7:0] coef_capture_index;
  logic       const_capture = 1'b0;
  logic [7:0] const_capture_index;
  int         element_reads = 0;
  int         port_slots = 0;
  int         collisions_checked = 0;

  always @(posedge clk) begin
    logic       coef_expected;
    logic       const_expected;
    logic [7:0] const_expected_index;
    logic       capture_coef;
    logic       capture_const;
    logic [7:0] capture_coef_index;
    logic [7:0] capture_const_index;
    logic [63:0] previous_c0;
    logic [63:0] previous_const_hi;

    edge_count++;
    coef_expected  = red_valid && phase == 2'(COEF_PHASE);
    const_expected = 1'b0;
    if (const_due_edge.size() > 0 && const_due_edge[0] == edge_count) begin
      const_expected       = 1'b1;
      const_expected_index = const_due_index[0];
      void'(const_due_edge.pop_front());
      void'(const_due_index.pop_front());
    end
    if (coef_expected) begin
      const_due_edge.push_back(edge_count + CONST_DELAY);
      const_due_index.push_back(red_const_index);
    end

    // every enabled macro cycle is either the port slot or the expected read
    if (checks_on) begin
      for (int n = 0; n < 9; n++) begin
        logic element_here;
        element_here = (n <= 6) ? coef_expected : const_expected;
        if (macro_enable[n] === 1'bx || macro_write[n] === 1'bx) begin
          fail($sformatf("table %0d enable or write unknown", n));
        end
        if (element_here && macro_enable[n] !== 1'b1) begin
          fail($sformatf("table %0d not read for an element", n));
        end
        if (macro_enable[n] === 1'b1) begin
          collisions_checked++;
          if (phase == 2'd1) begin
            port_slots++;
            if (element_here) begin
              fail($sformatf("table %0d: element read in the port slot", n));
            end
          end else if (!element_here) begin
            fail($sformatf("table %0d enabled in phase %0d without an element", n, phase));
          end else begin
            element_reads++;
            if (macro_write[n] !== 1'b0) begin
              fail($sformatf("table %0d written in an element slot", n));
            end
            if (n <= 6 && macro_address[n] !== red_coef_index) begin
              fail($sformatf("table %0d element address %h, expected %h", n, macro_address[n], red_coef_index));
            end
            if (n > 6 && macro_address[n] !== const_expected_index) begin
              fail($sformatf("table %0d element address %h, expected %h", n, macro_address[n], const_expected_index));
            end
          end
        end
        if (macro_write[n] === 1'b1 && (phase != 2'd1 || scan_mode || !core_rst_n)) begin
          fail($sformatf("table %0d written outside a port slot", n));
        end
      end
    end

    capture_coef        = coef_capture;
    capture_coef_index  = coef_capture_index;
    capture_const       = const_capture;
    capture_const_index = const_capture_index;
    coef_capture        = coef_expected;
    coef_capture_index  = red_coef_index;
    const_capture       = const_expected;
    const_capture_index = const_expected_index;
    previous_c0         = tab_c0;
    previous_const_hi   = tab_const_hi;

    // captured words, checked once the edge has settled
    #20;
    if (checks_on && capture_coef) begin
      if (tab_c0 !== shadow[0][capture_coef_index]
          || tab_c1 !== shadow[1][capture_coef_index][55:0]
          || tab_c2 !== shadow[2][capture_coef_index]
          || tab_c3 !== shadow[3][capture_coef_index][55:0]
          || tab_c4 !== shadow[4][capture_coef_index]
          || tab_c5 !== shadow[5][capture_coef_index][55:0]
          || tab_c6 !== shadow[6][capture_coef_index][23:0]) begin
        fail($sformatf("coefficients of entry %h captured wrong", capture_coef_index));
      end
    end else if (checks_on && tab_c0 !== previous_c0) begin
      fail("coefficient registers loaded without an element");
    end
    if (checks_on && capture_const) begin
      if (tab_const_hi !== shadow[7][capture_const_index] || tab_const_lo !== shadow[8][capture_const_index]) begin
        fail($sformatf("constants of entry %h captured wrong", capture_const_index));
      end
    end else if (checks_on && tab_const_hi !== previous_const_hi) begin
      fail("constant registers loaded without an element");
    end
  end

  // elements in flight are discarded by a core reset
  always @(negedge core_rst_n) begin
    const_due_edge.delete();
    const_due_index.delete();
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Boot load of every word, then a full read-back.
  task automatic test_load_tables();
    for (int table_number = 0; table_number < 9; table_number++) begin
      for (int entry = 0; entry < 256; entry++) begin
        port_write(table_addr(table_number, entry, 0), $urandom);
        if (table_number != 6) begin
          port_write(table_addr(table_number, entry, 1), $urandom);
        end
      end
    end
    for (int table_number = 0; table_number < 9; table_number++) begin
      for (int entry = 0; entry < 256; entry++) begin
        read_word(table_number, entry);
      end
    end
    read_status(3'b000);
  endtask

  task automatic test_every_table();
    int          entries [4];
    logic [15:0] unmapped [4];
    unmapped = '{16'h0001, 16'h1FFF, 16'h3200, 16'hFFFF};
    for (int table_number = 0; table_number < 9; table_number++) begin
      entries = '{0, 255, $urandom_range(1, 127), $urandom_range(128, 254)};
      foreach (entries[index]) begin
        port_write(table_addr(table_number, entries[index], 0), $urandom);
        port_write(table_addr(table_number, entries[index], 1), $urandom);
        read_word(table_number, entries[index]);
      end
      read_status(3'b000);
    end

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[index]) begin
      port_write(unmapped[index], 32'hFFFF_FFFF);
      port_read(unmapped[index]);
    end
    read_status(3'b000);
  endtask

  task automatic test_staging();
    int table_a = 3;
    int entry_a = 8'h41;
    int table_b = 5;
    int entry_b = 8'h41;

    // low(A), high(A)
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0001);
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_0001);
    read_word(table_a, entry_a);
    read_status(3'b000);

    // low(A), core reset, high(A)
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0002);
    read_status(3'b100);
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0003);
    core_reset_pulse(4);
    repeat (8) @(posedge clk);
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_0003);
    read_word(table_a, entry_a);
    read_status(3'b001);
    clear_status();
    read_status(3'b000);

    // low(A), register-port reset, high(A)
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0004);
    reg_reset_pulse(2);
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_0004);
    read_word(table_a, entry_a);
    read_status(3'b001);
    clear_status();

    // low(A), high(B) with the same entry
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0005);
    port_write(table_addr(table_b, entry_b, 1), 32'h2222_0005);
    read_word(table_a, entry_a);
    read_word(table_b, entry_b);
    read_status(3'b001);
    clear_status();

    // low(A), high(A) of the next entry
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0006);
    port_write(table_addr(table_a, entry_a + 1, 1), 32'h2222_0006);
    read_word(table_a, entry_a);
    read_word(table_a, entry_a + 1);
    read_status(3'b001);

    // high(A) alone, and a write of 0 leaves STAGE_ERROR set
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_0007);
    read_word(table_a, entry_a);
    port_write(16'h0000, 32'hFFFF_FFFE);
    read_status(3'b001);
    clear_status();
    read_status(3'b000);

    // a read between the halves cancels the staged low half
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_0008);
    port_read(table_addr(7, 3, 0));
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_0008);
    read_word(table_a, entry_a);
    read_status(3'b001);
    clear_status();

    // c6 writes at once, and its high half is not a table
    port_write(table_addr(6, entry_a, 0), 32'h6666_0009);
    port_write(table_addr(6, entry_a, 1), 32'h7777_0009);
    read_word(6, entry_a);
    read_status(3'b000);
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_000A);
    port_write(table_addr(6, entry_a, 0), 32'h6666_000A);
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_000A);
    read_word(table_a, entry_a);
    read_word(6, entry_a);
    read_status(3'b001);
    clear_status();

    // restaging replaces the low half
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_000B);
    port_write(table_addr(table_a, entry_a, 0), 32'h3333_000B);
    port_write(table_addr(table_a, entry_a, 1), 32'h2222_000B);
    read_word(table_a, entry_a);
    read_status(3'b000);

    // a write in scan mode is blocked at the macro
    port_write(table_addr(table_a, entry_a, 0), 32'h1111_000C);
    scan_mode = 1'b1;
    begin
      logic [31:0] unused;
      handshake(1'b1, table_addr(table_a, entry_a, 1), 32'h2222_000C, unused, 1'b0);
      ref_staged = 1'b0;
    end
    scan_mode = 1'b0;
    read_word(table_a, entry_a);
    read_status(3'b000);
  endtask

  task automatic random_access(logic allow_high_entries);
    int choice;
    int table_number;
    int entry;
    choice       = $urandom_range(0, 9);
    table_number = $urandom_range(0, 8);
    entry        = $urandom_range(0, 255);
    if (choice < 5) begin
      port_read(table_addr(table_number, entry, $urandom_range(0, 1)));
    end else if (choice < 8 && allow_high_entries) begin
      entry = $urandom_range(128, 255);
      port_write(table_addr(table_number, entry, 0), $urandom);
      port_write(table_addr(table_number, entry, 1), $urandom);
    end else begin
      read_status({ref_staged, 1'b0, ref_stage_error});
    end
  endtask

  task automatic test_interleave(int count);
    elements_on = 1'b1;
    repeat (count) begin
      random_access(1'b1);
    end
    elements_on = 1'b0;
    repeat (24) @(posedge clk);
  endtask

  // One access cut by a core reset. Either the core completed it and it is
  // acknowledged with its result, or it is carried out again after the reset.
  task automatic core_reset_cut(int kind, int delay);
    int          entry;
    logic [63:0] old_word;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [31:0] rdata;
    logic [31:0] status;
    entry     = $urandom_range(0, 255);
    low_data  = $urandom;
    high_data = $urandom;

    case (kind)
      0: begin
        fork
          handshake(1'b0, table_addr(2, entry, 1), 32'b0, rdata, 1'b0);
          begin
            #(delay);
            core_reset_pulse($urandom_range(2, 40));
          end
        join
        if (rdata !== stored_half(2, entry, 1)) begin
          fail($sformatf("read cut by core reset returned %h, expected %h", rdata, stored_half(2, entry, 1)));
        end
        read_status(3'b000);
      end
      1: begin
        old_word = shadow[4][entry];
        fork
          handshake(1'b1, table_addr(4, entry, 0), low_data, rdata, 1'b0);
          begin
            #(delay);
            core_reset_pulse($urandom_range(2, 40));
          end
        join
        handshake(1'b1, table_addr(4, entry, 1), high_data, rdata, 1'b0);
        handshake(1'b0, 16'h0000, 32'b0, status, 1'b0);
        ref_staged      = 1'b0;
        ref_stage_error = status[0];
        if (status[0]) begin
          if (status !== 32'h1) begin
            fail($sformatf("STATUS %h after a dropped high half", status));
          end
        end else begin
          shadow[4][entry] = {high_data, low_data};
          if (status !== 32'h0) begin
            fail($sformatf("STATUS %h after a committed word", status));
          end
        end
        read_word(4, entry);
        clear_status();
      end
      2: begin
        old_word = shadow[8][entry];
        port_write(table_addr(8, entry, 0), low_data);
        fork
          handshake(1'b1, table_addr(8, entry, 1), high_data, rdata, 1'b0);
          begin
            #(delay);
            core_reset_pulse($urandom_range(2, 40));
          end
        join
        handshake(1'b0, table_addr(8, entry, 0), 32'b0, rdata, 1'b0);
        handshake(1'b0, 16'h0000, 32'b0, status, 1'b0);
        ref_staged      = 1'b0;
        ref_stage_error = status[0];
        // completed once: new word, no error; cut and repeated: error, and the
        // word is new only if the first attempt reached the macro
        if (rdata === low_data) begin
          shadow[8][entry] = {high_data, low_data};
        end else if (rdata !== old_word[31:0] || status !== 32'h1) begin
          fail($sformatf("high half cut by core reset: low %h, STATUS %h", rdata, status));
        end
        read_word(8, entry);
        clear_status();
      end
      3: begin
        fork
          handshake(1'b1, table_addr(6, entry, 0), low_data, rdata, 1'b0);
          begin
            #(delay);
            core_reset_pulse($urandom_range(2, 40));
          end
        join
        shadow[6][entry] = {32'b0, low_data};
        read_word(6, entry);
        read_status(3'b000);
      end
      default: begin
        port_write(table_addr(1, entry, 1), high_data);
        port_write(table_addr(1, entry, 0), low_data);
        fork
          handshake(1'b0, 16'h0000, 32'b0, status, 1'b0);
          begin
            #(delay);
            core_reset_pulse($urandom_range(2, 40));
          end
        join
        if (status !== 32'h5 && status !== 32'h0) begin
          fail($sformatf("STATUS read cut by core reset returned %h", status));
        end
        ref_staged      = 1'b0;
        ref_stage_error = 1'b0;
        read_status(3'b000);
      end
    endcase
  endtask

  // One access cut by a port reset. The master abandons it, and its first
  // request after the reset must be carried out normally.
  task automatic reg_reset_cut(int kind, int delay);
    int          entry;
    logic [63:0] old_word;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [31:0] rdata;
    logic [31:0] status;
    entry     = $urandom_range(0, 255);
    low_data  = $urandom;
    high_data = $urandom;
    old_word  = shadow[0][entry];

    // STAGE_ERROR set beforehand, since the port reset keeps STATUS
    port_write(table_addr(5, 0, 1), 32'b0);
    port_write(table_addr(0, entry, 0), low_data);

    fork
      begin
        case (kind)
          0: handshake(1'b1, table_addr(0, entry, 1), high_data, rdata, 1'b0);
          1: handshake(1'b0, table_addr(0, entry, 0), 32'b0, rdata, 1'b0);
          default: handshake(1'b1, table_addr(6, entry, 0), high_data, rdata, 1'b0);
        endcase
      end
      begin
        #(delay);
        master_abort = 1'b1;
        reg_req   = 1'b0;
        reg_we    = 1'bx;
        reg_addr  = 16'hxxxx;
        reg_wdata = 32'hxxxxxxxx;
        reg_reset_pulse($urandom_range(1, 4));
      end
    join
    master_abort = 1'b0;

    // first request right after release, then the outcome
    handshake(1'b0, table_addr(0, entry, 1), 32'b0, rdata, 1'b0);
    if (kind == 0 && rdata === high_data && old_word[63:32] !== high_data) begin
      shadow[0][entry] = {high_data, low_data};
    end else if (rdata !== old_word[63:32]) begin
      fail($sformatf("word after a port reset: high %h, expected %h", rdata, old_word[63:32]));
    end
    if (kind == 2) begin
      handshake(1'b0, table_addr(6, entry, 0), 32'b0, rdata, 1'b0);
      if (rdata === high_data) begin
        shadow[6][entry] = {32'b0, high_data};
      end else if (rdata !== shadow[6][entry][31:0]) begin
        fail($sformatf("c6 word after a port reset: %h", rdata));
      end
    end
    ref_staged = 1'b0;
    read_word(0, entry);
    read_word(6, entry);
    read_status(3'b001);
    clear_status();
  endtask

  task automatic test_core_reset_sweep();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int kind = 0; kind < 5; kind++) begin
        core_reset_cut(kind, DRIVE_DELAY + step * SWEEP_STEP_PS + $urandom_range(0, 1110));
      end
    end

    // an access in the first reg_clk cycle after the core leaves reset
    repeat (8) begin
      @(posedge reg_clk);
      core_reset_pulse($urandom_range(2, 6));
      repeat ($urandom_range(0, 3)) @(posedge clk);
      port_read(table_addr($urandom_range(0, 8), $urandom_range(0, 255), 0));
    end
  endtask

  task automatic test_reg_reset_sweep();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reg_reset_cut(kind, DRIVE_DELAY + step * SWEEP_STEP_PS + $urandom_range(0, 4999));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The macros and the clock gate are behavioural models with plain word
  // writes. Macro timing, scan shift and netlists are not simulated here.
  time load_start;

  initial begin
    rst_n           = 1'b0;
    reg_rst_n       = 1'b0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    reg_req         = 1'b0;
    reg_we          = 1'b0;
    reg_addr        = 16'h0000;
    reg_wdata       = 32'h0;
    red_coef_index  = 8'h00;
    red_const_index = 8'h00;
    ref_staged      = 1'b0;
    ref_stage_error = 1'b0;

    repeat (4) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    checks_on = 1'b1;

    load_start = $time;
    test_load_tables();
    $display("tables loaded and read back: %0d accesses in %0t ps", accesses, $time - load_start);
    test_every_table();
    $display("every table rewritten and read back: %0d accesses", accesses);
    test_staging();
    $display("staging sequences done: %0d accesses", accesses);
    test_interleave(300);
    $display("interleaved with elements: %0d element reads, %0d port slots", element_reads, port_slots);
    test_core_reset_sweep();
    $display("core reset sweep done: %0d accesses", accesses);
    test_reg_reset_sweep();
    $display("port reset sweep done: %0d accesses", accesses);
    test_interleave(100);

    $display("access latency in reg_clk cycles from request to acknowledge: min %0d, max %0d, mean %0.2f",
             latency_min, latency_max, real'(latency_total) / latency_count);
    $display("macro cycles checked %0d, element reads %0d, port slots %0d",
             collisions_checked, element_reads, port_slots);
    // a run that never reached the element or port slots has checked nothing
    if (errors != 0 || element_reads == 0 || port_slots == 0 || latency_count == 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS: %0d accesses", accesses);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
