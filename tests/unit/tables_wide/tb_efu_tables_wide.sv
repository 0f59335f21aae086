// ----------------------------------------------------------------------------
// tb_efu_tables_wide.sv : unit testbench of the wide-table unit
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_efu_tables_wide;

  parameter  int NUM_MULTIPLIERS = 3;
  localparam int PERIOD        = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam int COEF_PHASE    = 6 % PERIOD;
  localparam int CONST_DELAY   = (NUM_MULTIPLIERS == 3) ? 11 : 14;
  localparam int ISSUE_PHASE   = 0;
  localparam int CLK_HALF_LOW  = 555;
  localparam int CLK_HALF_HIGH = 556;
  localparam int CLK_PERIOD    = CLK_HALF_LOW + CLK_HALF_HIGH;
  localparam int REG_CLK_HALF  = 2500;
  localparam int REG_JITTER    = 40;
  localparam int DRIVE_DELAY   = 1000;
  localparam int ACK_TIMEOUT   = 64;
  localparam int MACROS        = 5;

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

  // The port clock keeps its 5 ns mean period but wanders against clk, so
  // requests reach the core at every phase over a run.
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
  wire         reg_rst_clocked_n;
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
    .clk             (clk),
    .reset_in_n      (rst_n),
    .scan_mode       (scan_mode),
    .reset_async_n   (core_rst_async_n),
    .reset_n         (core_rst_n),
    .reset_clocked_n (core_rst_clocked_n)
  );

  efu_reset_sync u_reg_reset_sync (
    .clk             (reg_clk),
    .reset_in_n      (reg_rst_n),
    .scan_mode       (scan_mode),
    .reset_async_n   (reg_rst_async_n),
    .reset_n         (reg_rst_sync_n),
    .reset_clocked_n (reg_rst_clocked_n)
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
  // Macro pins
  // --------------------------------------------------------------------------

  // Macros 0 to 4 hold tables 0 and 1, 2 and 3, 4 and 5, 6 alone, and 7 and 8.
  wire [MACROS-1:0] pin_enable;
  wire [MACROS-1:0] pin_write;
  wire [7:0]        pin_address [0:MACROS-1];
  wire [127:0]      pin_data    [0:MACROS-1];

  assign pin_enable[0]  = u_tables.g_table[0].g_pair.u_sram.enable;
  assign pin_write[0]   = u_tables.g_table[0].g_pair.u_sram.write;
  assign pin_address[0] = u_tables.g_table[0].g_pair.u_sram.address;
  assign pin_data[0]    = u_tables.g_table[0].g_pair.u_sram.write_data;
  assign pin_enable[1]  = u_tables.g_table[2].g_pair.u_sram.enable;
  assign pin_write[1]   = u_tables.g_table[2].g_pair.u_sram.write;
  assign pin_address[1] = u_tables.g_table[2].g_pair.u_sram.address;
  assign pin_data[1]    = u_tables.g_table[2].g_pair.u_sram.write_data;
  assign pin_enable[2]  = u_tables.g_table[4].g_pair.u_sram.enable;
  assign pin_write[2]   = u_tables.g_table[4].g_pair.u_sram.write;
  assign pin_address[2] = u_tables.g_table[4].g_pair.u_sram.address;
  assign pin_data[2]    = u_tables.g_table[4].g_pair.u_sram.write_data;
  assign pin_enable[3]  = u_tables.g_table[6].g_narrow.u_sram.enable;
  assign pin_write[3]   = u_tables.g_table[6].g_narrow.u_sram.write;
  assign pin_address[3] = u_tables.g_table[6].g_narrow.u_sram.address;
  assign pin_data[3]    = {96'b0, u_tables.g_table[6].g_narrow.u_sram.write_data};
  assign pin_enable[4]  = u_tables.g_table[7].g_pair.u_sram.enable;
  assign pin_write[4]   = u_tables.g_table[7].g_pair.u_sram.write;
  assign pin_address[4] = u_tables.g_table[7].g_pair.u_sram.address;
  assign pin_data[4]    = u_tables.g_table[7].g_pair.u_sram.write_data;

  function automatic int macro_of(int table_number);
    case (table_number)
      0, 1:    return 0;
      2, 3:    return 1;
      4, 5:    return 2;
      6:       return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int partner_of(int table_number);
    case (table_number)
      0:       return 1;
      1:       return 0;
      2:       return 3;
      3:       return 2;
      4:       return 5;
      5:       return 4;
      7:       return 8;
      8:       return 7;
      default: return -1;
    endcase
  endfunction

  function automatic bit first_of_pair(int table_number);
    return table_number == 0 || table_number == 2 || table_number == 4 || table_number == 7;
  endfunction

  function automatic logic [15:0] table_addr(int table_number, int entry, int half);
    return 16'(16'h2000 + 16'h0200 * table_number + 2 * entry + half);
  endfunction

  // --------------------------------------------------------------------------
  // Scheduler phase and reduction stand-in
  // --------------------------------------------------------------------------

  // Phase p is the cycle that ends at an edge n with n mod P = p, counted
  // from a capture edge. The reduction loads its indexes at edge 5 and holds
  // them until the next element, and the coefficient read falls in the
  // cycle that ends at edge 6. During a core reset the phase stays at P - 2,
  // as in the scheduler, so a port slot is never issued from reset.
  localparam int ELEMENTS_OFF    = 0;
  localparam int ELEMENTS_RANDOM = 1;
  localparam int ELEMENTS_FOCUS  = 2;

  int         elements_mode = ELEMENTS_OFF;
  logic [7:0] focus_entry   = 8'h00;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      phase     <= 2'(PERIOD - 2);
      red_valid <= 1'b0;
    end else begin
      phase     <= (phase == 2'(PERIOD - 1)) ? 2'd0 : phase + 2'd1;
      red_valid <= 1'b0;
      if (phase == 2'((COEF_PHASE + PERIOD - 1) % PERIOD)) begin
        case (elements_mode)
          ELEMENTS_RANDOM: begin
            red_valid       <= ($urandom_range(0, 9) < 8);
            red_coef_index  <= 8'($urandom_range(0, 255));
            red_const_index <= 8'($urandom_range(0, 255));
          end
          ELEMENTS_FOCUS: begin
            red_valid       <= 1'b1;
            red_coef_index  <= ($urandom_range(0, 5) == 0) ? 8'($urandom_range(0, 255)) : focus_entry;
            red_const_index <= ($urandom_range(0, 5) == 0) ? 8'($urandom_range(0, 255)) : focus_entry;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks and counters
  // --------------------------------------------------------------------------

  int  errors       = 0;
  int  group_start  = 0;
  int  group_count  = 0;
  int  groups_failed = 0;
  bit  checks_on    = 1'b0;

  task automatic fail(string message);
    errors++;
    $error("%0t ps: %s", $time, message);
  endtask

  task automatic group_begin();
    group_start = errors;
  endtask

  task automatic group_end(string name, string detail);
    group_count++;
    if (errors == group_start) begin
      $display("GROUP PASS  %s: %s", name, detail);
    end else begin
      groups_failed++;
      $display("GROUP FAIL  %s: %s, %0d errors", name, detail, errors - group_start);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference model of the core side (clk)
  // --------------------------------------------------------------------------

  typedef enum int {
    KIND_READ_TABLE,
    KIND_READ_ZERO,
    KIND_READ_STATUS,
    KIND_WRITE_STATUS,
    KIND_WRITE_NARROW,
    KIND_STAGE,
    KIND_COMMIT,
    KIND_DROP,
    KIND_IGNORE
  } kind_t;

  typedef struct packed {
    bit          active;
    kind_t       kind;
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          table_number;
    int          entry;
    int          half;
    longint      issue_edge;
    longint      read_edge;
    longint      write_edge;
    longint      done_edge;
    bit          staged_before;
    logic [63:0] word;
    logic [63:0] partner_word;
    logic [31:0] result;
    bit          port_cut;
    bit          write_optional;
  } access_t;

  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } completion_t;

  logic [63:0] shadow [0:8][0:255];
  bit          model_staged      = 1'b0;
  int          model_stage_table = 0;
  int          model_stage_entry = 0;
  logic [31:0] model_stage_data;
  bit          model_stage_error = 1'b0;
  access_t     current;
  completion_t completions [$];

  longint      edge_count = 0;
  longint      const_due_edge  [$];
  logic [7:0]  const_due_index [$];
  bit          coef_capture_due  = 1'b0;
  bit          const_capture_due = 1'b0;
  logic [63:0] coef_expected  [0:6];
  logic [63:0] const_expected [0:1];

  // per-case records for the reset sweeps
  longint      case_commit_issue    = -1;
  longint      case_reset_edge      = -1;
  longint      case_port_reset_edge = -1;
  realtime     case_port_reset_time = 0;

  // rst_n to the edge at which the core registers take their reset
  bit          reset_fall_pending = 1'b0;
  int          edges_since_fall   = 0;

  // element reads of a committed row around its two slots
  int          recent_macro = -1;
  int          recent_entry = 0;
  longint      recent_read_edge  = 0;
  longint      recent_write_edge = 0;
  longint      history_edge  [$];
  int          history_kind  [$];
  logic [7:0]  history_index [$];
  int          order_seen [0:1][0:2];
  int          element_reads = 0;
  int          commits_seen  = 0;
  int          writes_seen   = 0;

  always @(negedge rst_n) begin
    reset_fall_pending = 1'b1;
    edges_since_fall   = 0;
  end

  function automatic logic [127:0] merged_row(access_t access);
    if (first_of_pair(access.table_number)) begin
      return {access.partner_word, access.word};
    end
    return {access.word, access.partner_word};
  endfunction

  function automatic bit touches_macro(access_t access);
    return access.kind == KIND_READ_TABLE || access.kind == KIND_WRITE_NARROW || access.kind == KIND_COMMIT;
  endfunction

  // One access taken from the register port at a phase-0 edge.
  task automatic issue_access();
    logic hit;
    current               = '0;
    current.active        = 1'b1;
    current.we            = acc_we;
    current.addr          = acc_addr;
    current.wdata         = acc_wdata;
    current.issue_edge    = edge_count;
    current.read_edge     = edge_count + 1;
    current.write_edge    = -1;
    current.done_edge     = edge_count + 2;
    current.staged_before = model_staged;
    current.result        = 32'b0;

    hit                  = (acc_addr >= 16'h2000) && (acc_addr <= 16'h31FF);
    current.table_number = hit ? ((int'(acc_addr) - 'h2000) >>> 9) : -1;
    current.entry        = acc_addr[8:1];
    current.half         = acc_addr[0];

    if (acc_we !== 1'b1) begin
      if (acc_addr == 16'h0000) begin
        current.kind = KIND_READ_STATUS;
      end else if (hit && !(current.table_number == 6 && current.half == 1)) begin
        current.kind = KIND_READ_TABLE;
      end else begin
        current.kind = KIND_READ_ZERO;
      end
      model_staged = 1'b0;
    end else if (acc_addr == 16'h0000) begin
      current.kind = KIND_WRITE_STATUS;
      model_staged = 1'b0;
    end else if (hit && current.table_number == 6) begin
      current.kind = (current.half == 1) ? KIND_IGNORE : KIND_WRITE_NARROW;
      model_staged = 1'b0;
    end else if (hit && current.half == 0) begin
      current.kind      = KIND_STAGE;
      model_staged      = 1'b1;
      model_stage_table = current.table_number;
      model_stage_entry = current.entry;
      model_stage_data  = acc_wdata;
    end else if (hit) begin
      if (model_staged && model_stage_table == current.table_number && model_stage_entry == current.entry) begin
        current.kind       = KIND_COMMIT;
        current.word       = {acc_wdata, model_stage_data};
        current.write_edge = current.read_edge + PERIOD;
        current.done_edge  = current.write_edge + 1;
        commits_seen++;
        if (case_commit_issue < 0) begin
          case_commit_issue = edge_count;
        end
        recent_macro      = macro_of(current.table_number);
        recent_entry      = current.entry;
        recent_read_edge  = current.read_edge;
        recent_write_edge = current.write_edge;
        foreach (history_edge[index]) begin
          if (history_kind[index] == ((recent_macro == 4) ? 1 : 0) && history_index[index] == 8'(recent_entry)) begin
            order_seen[history_kind[index]][0]++;
          end
        end
      end else begin
        current.kind = KIND_DROP;
      end
      model_staged = 1'b0;
    end else begin
      current.kind = KIND_IGNORE;
      model_staged = 1'b0;
    end
  endtask

  task automatic complete_access();
    completion_t completion;
    case (current.kind)
      KIND_DROP:         model_stage_error = 1'b1;
      KIND_WRITE_STATUS: if (current.wdata[0]) model_stage_error = 1'b0;
      KIND_READ_STATUS:  current.result = {29'b0, current.staged_before, 1'b0, model_stage_error};
      default: begin
      end
    endcase
    completion.we    = current.we;
    completion.addr  = current.addr;
    completion.wdata = current.wdata;
    completion.rdata = current.result;
    completions.push_back(completion);
    current.active = 1'b0;
  endtask

  // Order of an element read against the last commit of its row: 0 before
  // the read slot, 1 between the read and the write, 2 after. Reads before
  // the read slot are counted from the history when the commit issues.
  task automatic count_order(int kind, logic [7:0] index);
    int position;
    history_edge.push_back(edge_count);
    history_kind.push_back(kind);
    history_index.push_back(index);
    while (history_edge[0] < edge_count - 2 * PERIOD) begin
      void'(history_edge.pop_front());
      void'(history_kind.pop_front());
      void'(history_index.pop_front());
    end
    if (recent_macro < 0 || kind != ((recent_macro == 4) ? 1 : 0) || recent_entry != index) begin
      return;
    end
    if (edge_count < recent_read_edge || edge_count > recent_write_edge + 2 * PERIOD) begin
      return;
    end
    position = (edge_count < recent_write_edge) ? 1 : 2;
    order_seen[kind][position]++;
  endtask

  // Every value is sampled as it stands before the edge, as a register
  // would take it. Captures are checked once the edge has settled.
  always @(posedge clk) begin : core_model
    bit           reset_now;
    bit           port_reset_now;
    bit           coef_now;
    bit           const_now;
    logic [7:0]   const_index;
    bit           coef_check;
    bit           const_check;
    logic [63:0]  coef_check_value  [0:6];
    logic [63:0]  const_check_value [0:1];
    logic [63:0]  coef_previous     [0:6];
    logic [63:0]  const_previous    [0:1];
    logic         expect_enable  [0:MACROS-1];
    logic         expect_write   [0:MACROS-1];
    logic         write_either   [0:MACROS-1];
    logic [7:0]   expect_address [0:MACROS-1];
    logic [127:0] expect_data    [0:MACROS-1];
    bit           written        [0:MACROS-1];
    int           macro;

    edge_count++;
    reset_now      = (core_rst_n !== 1'b1);
    port_reset_now = (acc_rst_n !== 1'b1);

    // reset reaches the core registers at the second edge after rst_n falls
    if (reset_fall_pending) begin
      edges_since_fall++;
      if (reset_now) begin
        reset_fall_pending = 1'b0;
        if (checks_on && edges_since_fall != 2) begin
          fail($sformatf("core reset acted at edge %0d after rst_n fell", edges_since_fall));
        end
      end
    end

    coef_check  = coef_capture_due;
    const_check = const_capture_due;
    for (int n = 0; n < 7; n++) begin
      coef_check_value[n] = coef_expected[n];
    end
    const_check_value[0] = const_expected[0];
    const_check_value[1] = const_expected[1];
    coef_previous = '{tab_c0, 64'(tab_c1), tab_c2, 64'(tab_c3), tab_c4, 64'(tab_c5), 64'(tab_c6)};
    const_previous = '{tab_const_hi, tab_const_lo};

    // element reads
    for (int m = 0; m < MACROS; m++) begin
      expect_enable[m]  = 1'b0;
      expect_write[m]   = 1'b0;
      write_either[m]   = 1'b0;
      expect_address[m] = 8'hxx;
      expect_data[m]    = 128'bx;
      written[m]        = 1'b0;
    end
    coef_now  = (red_valid === 1'b1) && (phase == 2'(COEF_PHASE));
    const_now = 1'b0;
    if (const_due_edge.size() > 0 && const_due_edge[0] == edge_count) begin
      const_now   = 1'b1;
      const_index = const_due_index[0];
      void'(const_due_edge.pop_front());
      void'(const_due_index.pop_front());
    end
    if (coef_now) begin
      for (int m = 0; m < 4; m++) begin
        expect_enable[m]  = 1'b1;
        expect_address[m] = red_coef_index;
      end
      element_reads++;
    end
    if (const_now) begin
      expect_enable[4]  = 1'b1;
      expect_address[4] = const_index;
    end

    // port slots of the access in the core
    if (current.active && current.table_number >= 0) begin
      macro = macro_of(current.table_number);
      if (edge_count == current.read_edge && touches_macro(current)) begin
        if (expect_enable[macro]) begin
          fail($sformatf("macro %0d: element read and port slot at one edge", macro));
        end
        expect_enable[macro]  = 1'b1;
        expect_address[macro] = 8'(current.entry);
        case (current.kind)
          KIND_READ_TABLE: begin
            current.result = current.half ? shadow[current.table_number][current.entry][63:32]
                                          : shadow[current.table_number][current.entry][31:0];
          end
          KIND_WRITE_NARROW: begin
            expect_write[macro] = (scan_mode !== 1'b1) && !reset_now;
            expect_data[macro]  = {96'b0, current.wdata};
          end
          KIND_COMMIT: begin
            current.partner_word = shadow[partner_of(current.table_number)][current.entry];
          end
          default: begin
          end
        endcase
      end
      if (current.kind == KIND_COMMIT && edge_count == current.write_edge) begin
        if (expect_enable[macro]) begin
          fail($sformatf("macro %0d: element read and write slot at one edge", macro));
        end
        expect_enable[macro]  = 1'b1;
        expect_address[macro] = 8'(current.entry);
        expect_write[macro]   = (scan_mode !== 1'b1) && !reset_now;
        expect_data[macro]    = merged_row(current);
        write_either[macro]   = current.write_optional && expect_write[macro];
      end
    end

    // pins against the expected slots
    for (int m = 0; m < MACROS; m++) begin
      if (!checks_on) begin
        continue;
      end
      if (pin_enable[m] === 1'bx || pin_write[m] === 1'bx) begin
        fail($sformatf("macro %0d: enable or write unknown", m));
      end
      if (write_either[m]) begin
        if (pin_write[m] === 1'b1) begin
          written[m] = 1'b1;
          if (pin_enable[m] !== 1'b1 || pin_address[m] !== expect_address[m] || pin_data[m] !== expect_data[m]) begin
            fail($sformatf("macro %0d: write of a commit cut by a port reset wrong", m));
          end
        end
        continue;
      end
      if (pin_enable[m] !== expect_enable[m]) begin
        fail($sformatf("macro %0d: enable %b, expected %b in phase %0d", m, pin_enable[m], expect_enable[m], phase));
      end
      if (pin_write[m] !== expect_write[m]) begin
        fail($sformatf("macro %0d: write %b, expected %b in phase %0d", m, pin_write[m], expect_write[m], phase));
      end
      if (expect_enable[m] && pin_address[m] !== expect_address[m]) begin
        fail($sformatf("macro %0d: address %h, expected %h", m, pin_address[m], expect_address[m]));
      end
      if (expect_write[m] && pin_data[m] !== expect_data[m]) begin
        fail($sformatf("macro %0d: row written %h, expected %h", m, pin_data[m], expect_data[m]));
      end
      written[m] = expect_write[m];
    end

    // the row changes only at the write
    for (int m = 0; m < MACROS; m++) begin
      if (!written[m]) begin
        continue;
      end
      writes_seen++;
      if (m == 3) begin
        shadow[6][current.entry] = {32'b0, current.wdata};
      end else begin
        shadow[current.table_number][current.entry] = current.word;
      end
    end

    // captures due at the next edge
    coef_capture_due  = coef_now && !reset_now;
    const_capture_due = const_now && !reset_now;
    if (coef_capture_due) begin
      for (int n = 0; n < 7; n++) begin
        coef_expected[n] = shadow[n][red_coef_index];
      end
      const_due_edge.push_back(edge_count + CONST_DELAY);
      const_due_index.push_back(red_const_index);
      count_order(0, red_coef_index);
    end
    if (const_capture_due) begin
      const_expected[0] = shadow[7][const_index];
      const_expected[1] = shadow[8][const_index];
      count_order(1, const_index);
    end

    // completion
    if (checks_on && !reset_now) begin
      if (current.active && edge_count == current.done_edge) begin
        if (acc_valid === 1'b1 && acc_done === 1'b1) begin
          complete_access();
        end else if (current.port_cut || port_reset_now) begin
          current.active = 1'b0;
        end else begin
          fail($sformatf("access %h not completed at its edge", current.addr));
          current.active = 1'b0;
        end
      end else if (acc_done !== 1'b0 && !(current.active && current.port_cut)) begin
        fail("acc_done outside an access's completion edge");
      end
    end

    // resets
    if (reset_now) begin
      current.active    = 1'b0;
      model_staged      = 1'b0;
      model_stage_error = 1'b0;
      const_due_edge.delete();
      const_due_index.delete();
      if (case_reset_edge < 0) begin
        case_reset_edge = edge_count;
      end
    end
    if (port_reset_now) begin
      model_staged = 1'b0;
      if (current.active) begin
        current.port_cut = 1'b1;
        if (current.kind == KIND_COMMIT && edge_count < current.write_edge) begin
          current.write_optional = 1'b1;
        end
      end
      if (case_port_reset_edge < 0) begin
        case_port_reset_edge = edge_count;
        case_port_reset_time = $realtime;
      end
    end

    // issue
    if (!reset_now && !current.active && acc_valid === 1'b1 && phase == 2'(ISSUE_PHASE)) begin
      issue_access();
    end

    // captured words
    #20;
    if (checks_on) begin
      if (coef_check) begin
        if (tab_c0 !== coef_check_value[0] || tab_c1 !== coef_check_value[1][55:0]
            || tab_c2 !== coef_check_value[2] || tab_c3 !== coef_check_value[3][55:0]
            || tab_c4 !== coef_check_value[4] || tab_c5 !== coef_check_value[5][55:0]
            || tab_c6 !== coef_check_value[6][23:0]) begin
          fail("coefficients captured wrong");
        end
      end else if (tab_c0 !== coef_previous[0] || tab_c1 !== coef_previous[1][55:0]
                   || tab_c2 !== coef_previous[2] || tab_c3 !== coef_previous[3][55:0]
                   || tab_c4 !== coef_previous[4] || tab_c5 !== coef_previous[5][55:0]
                   || tab_c6 !== coef_previous[6][23:0]) begin
        fail("coefficient registers loaded without an element");
      end
      if (const_check) begin
        if (tab_const_hi !== const_check_value[0] || tab_const_lo !== const_check_value[1]) begin
          fail("constants captured wrong");
        end
      end else if (tab_const_hi !== const_previous[0] || tab_const_lo !== const_previous[1]) begin
        fail("constant registers loaded without an element");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port master
  // --------------------------------------------------------------------------

  // Four-phase handshake. Inputs change DRIVE_DELAY after a reg_clk edge and
  // reg_ack and reg_rdata are sampled at the edge. A port reset ends it at
  // once with reg_req low (master_abort).
  logic master_abort = 1'b0;
  int   accesses     = 0;
  int   ack_edges    = 0;

  task automatic handshake(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit acked);
    completion_t completion;
    acked = 1'b0;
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
    ack_edges = 0;
    do begin
      @(posedge reg_clk);
      if (master_abort) begin
        return;
      end
      ack_edges++;
      if (ack_edges > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h", addr));
        $fatal(1, "handshake stuck");
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    acked = 1'b1;

    // the acknowledge must follow exactly one completed access
    if (completions.size() == 0) begin
      fail($sformatf("acknowledge for %h without a completed access", addr));
    end else begin
      completion = completions.pop_front();
      if (completion.we !== we || completion.addr !== addr || (we && completion.wdata !== wdata)) begin
        fail($sformatf("acknowledge for %h follows the access %h", addr, completion.addr));
      end else if (!we && rdata !== completion.rdata) begin
        fail($sformatf("read %h returned %h, expected %h", addr, rdata, completion.rdata));
      end
    end

    #DRIVE_DELAY;
    if (master_abort) begin
      return;
    end
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 16'hxxxx;
    reg_wdata = 32'hxxxxxxxx;
    do begin
      @(posedge reg_clk);
      if (master_abort) begin
        return;
      end
    end while (reg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic port_write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    bit          acked;
    handshake(1'b1, addr, wdata, unused, acked);
  endtask

  task automatic port_read(logic [15:0] addr, output logic [31:0] rdata);
    bit acked;
    handshake(1'b0, addr, 32'b0, rdata, acked);
  endtask

  task automatic commit(int table_number, int entry, logic [63:0] word);
    port_write(table_addr(table_number, entry, 0), word[31:0]);
    port_write(table_addr(table_number, entry, 1), word[63:32]);
  endtask

  // Both halves read back against a value that the test states itself.
  task automatic expect_word(int table_number, int entry, logic [63:0] word, string what);
    logic [31:0] low;
    logic [31:0] high;
    port_read(table_addr(table_number, entry, 0), low);
    port_read(table_addr(table_number, entry, 1), high);
    if ({high, low} !== word) begin
      fail($sformatf("%s: table %0d entry %0d reads %h, expected %h", what, table_number, entry, {high, low}, word));
    end
    if (shadow[table_number][entry] !== word) begin
      fail($sformatf("%s: reference of table %0d entry %0d holds %h", what, table_number, entry,
                     shadow[table_number][entry]));
    end
  endtask

  task automatic expect_unknown(int table_number, int entry, string what);
    logic [31:0] low;
    logic [31:0] high;
    port_read(table_addr(table_number, entry, 0), low);
    port_read(table_addr(table_number, entry, 1), high);
    if ({high, low} !== 64'bx) begin
      fail($sformatf("%s: unwritten table %0d entry %0d reads %h", what, table_number, entry, {high, low}));
    end
  endtask

  task automatic expect_status(logic [2:0] expected, string what);
    logic [31:0] rdata;
    port_read(16'h0000, rdata);
    if (rdata !== {29'b0, expected}) begin
      fail($sformatf("%s: STATUS %h, expected %h", what, rdata, expected));
    end
  endtask

  task automatic clear_status();
    port_write(16'h0000, 32'h0000_0001);
  endtask

  // --------------------------------------------------------------------------
  // Port protocol monitor (reg_clk)
  // --------------------------------------------------------------------------

  logic        ack_seen         = 1'b0;
  logic        ack_previous     = 1'b0;
  logic [3:0]  core_low_history = 4'b0;
  logic [31:0] rdata_previous;
  realtime     reg_edge_time;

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
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(100, 1000));
    rst_n = 1'b1;
  endtask

  // Waits for the next access to reach the core and returns at the given
  // offset in edges from its issue edge, plus a fraction of a cycle. The
  // phase seen just after acc_valid rises is that of the cycle in progress,
  // so the issue edge is the (distance + 1)-th edge from then.
  task automatic wait_issue_offset(int offset, int fraction_ps);
    int distance;
    int edges;
    wait (acc_valid === 1'b1);
    #1;
    distance = (ISSUE_PHASE - int'(phase) + PERIOD) % PERIOD;
    edges    = distance + 1 + offset;
    if (edges > 0) begin
      repeat (edges) @(posedge clk);
    end
    #(fraction_ps);
  endtask

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------

  localparam int PAIR_TABLES [0:7] = '{0, 1, 2, 3, 4, 5, 7, 8};

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] tab_value(int table_number);
    case (table_number)
      0:       return tab_c0;
      1:       return 64'(tab_c1);
      2:       return tab_c2;
      3:       return 64'(tab_c3);
      4:       return tab_c4;
      5:       return 64'(tab_c5);
      6:       return 64'(tab_c6);
      7:       return tab_const_hi;
      default: return tab_const_lo;
    endcase
  endfunction

  // Waits until an element has read the focus entry and its constants have
  // been captured.
  task automatic settle_elements();
    repeat (CONST_DELAY + 4 * PERIOD) @(posedge clk);
  endtask

  // A commit to one table of a pair whose partner was never written writes
  // its own half, and the partner stays unknown until its own commit.
  task automatic test_boot_unknown();
    int          first;
    int          second;
    int          entry;
    int          element_checks = 0;
    logic [63:0] word_first;
    logic [63:0] word_second;
    logic [63:0] tab_first;
    logic [63:0] tab_second;
    logic [31:0] rdata;
    group_begin();
    elements_mode = ELEMENTS_FOCUS;
    for (int pair = 0; pair < 4; pair++) begin
      for (int order = 0; order < 2; order++) begin
        first       = PAIR_TABLES[2 * pair + order];
        second      = PAIR_TABLES[2 * pair + 1 - order];
        entry       = 200 + 2 * pair + order;
        word_first  = random_word();
        word_second = random_word();
        focus_entry = 8'(entry);

        commit(first, entry, word_first);
        expect_word(first, entry, word_first, "own half over an unknown partner");
        expect_unknown(second, entry, "partner never written");

        // a captured element sees the same, and no element follows it
        do begin
          @(posedge clk);
        end while (!(red_valid === 1'b1 && phase == 2'(COEF_PHASE) && red_coef_index == 8'(entry)
                     && red_const_index == 8'(entry)));
        elements_mode = ELEMENTS_OFF;
        settle_elements();
        elements_mode = ELEMENTS_FOCUS;
        tab_first  = tab_value(first);
        tab_second = tab_value(second);
        if (first <= 5 && tab_first !== ((first % 2) ? 64'(word_first[55:0]) : word_first)) begin
          fail($sformatf("table %0d captured %h over an unknown partner", first, tab_first));
        end
        if (first >= 7 && (tab_first !== word_first || tab_second !== 64'bx)) begin
          fail($sformatf("constants captured %h and %h over an unknown partner", tab_first, tab_second));
        end
        if (first <= 5 && ((second % 2) ? tab_second[55:0] !== 56'bx : tab_second !== 64'bx)) begin
          fail($sformatf("table %0d captured %h, never written", second, tab_second));
        end
        element_checks++;

        commit(second, entry, word_second);
        expect_word(second, entry, word_second, "partner committed second");
        expect_word(first, entry, word_first, "first half kept");
      end
    end

    // c6 keeps its own macro, and its high half reads 0
    port_write(table_addr(6, 210, 0), 32'h6C06_0001);
    port_read(table_addr(6, 210, 1), rdata);
    if (rdata !== 32'b0) begin
      fail($sformatf("c6 high half reads %h", rdata));
    end
    expect_word(6, 210, 64'h0000_0000_6C06_0001, "c6 over an unwritten entry");
    expect_status(3'b000, "boot commits");
    elements_mode = ELEMENTS_OFF;
    group_end("boot, partner half unknown", $sformatf("8 commits over unknown partners, %0d captures", element_checks));
  endtask

  // Boot load of every word with elements reading at random.
  task automatic test_load();
    int loaded = 0;
    logic [31:0] rdata;
    group_begin();
    elements_mode = ELEMENTS_RANDOM;
    for (int table_number = 0; table_number < 9; table_number++) begin
      for (int entry = 0; entry < 256; entry++) begin
        if (entry >= 200 && entry < 216) begin
          continue;
        end
        if (table_number == 6) begin
          port_write(table_addr(6, entry, 0), $urandom);
        end else begin
          commit(table_number, entry, random_word());
        end
        loaded++;
      end
    end
    for (int count = 0; count < 64; count++) begin
      int table_number = $urandom_range(0, 8);
      int entry        = $urandom_range(0, 255);
      port_read(table_addr(table_number, entry, $urandom_range(0, 1)), rdata);
    end
    expect_status(3'b000, "load");
    group_end("load of every table", $sformatf("%0d words, %0d element reads", loaded, element_reads));
  endtask

  // Both tables of every pair committed in both orders to one entry. The
  // partner half and every other table's entry must stay as they were.
  task automatic test_pairs();
    int          first;
    int          second;
    int          entry;
    int          count = 0;
    logic [63:0] word_first;
    logic [63:0] word_second;
    logic [63:0] others [0:8];
    group_begin();
    elements_mode = ELEMENTS_RANDOM;
    for (int pair = 0; pair < 4; pair++) begin
      for (int order = 0; order < 2; order++) begin
        first  = PAIR_TABLES[2 * pair + order];
        second = PAIR_TABLES[2 * pair + 1 - order];
        entry  = $urandom_range(0, 199);
        for (int n = 0; n < 9; n++) begin
          others[n] = shadow[n][entry];
        end

        word_first = random_word();
        commit(first, entry, word_first);
        expect_word(first, entry, word_first, "first commit");
        expect_word(second, entry, others[second], "partner after the first commit");

        word_second = random_word();
        commit(second, entry, word_second);
        expect_word(second, entry, word_second, "second commit");
        expect_word(first, entry, word_first, "first half after the second commit");

        // a second commit of the first table over a known partner
        word_first = random_word();
        commit(first, entry, word_first);
        expect_word(first, entry, word_first, "recommit");
        expect_word(second, entry, word_second, "partner after the recommit");

        for (int n = 0; n < 9; n++) begin
          if (n != first && n != second) begin
            expect_word(n, entry, others[n], "other tables");
          end
        end
        count += 3;
      end
    end

    // c6 alone, with its neighbours
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      logic [31:0] word6;
      logic [31:0] rdata;
      entry = $urandom_range(0, 199);
      for (int n = 0; n < 9; n++) begin
        others[n] = shadow[n][entry];
      end
      word6 = $urandom;
      port_write(table_addr(6, entry, 0), word6);
      port_write(table_addr(6, entry, 1), $urandom);
      port_read(table_addr(6, entry, 1), rdata);
      if (rdata !== 32'b0) begin
        fail($sformatf("c6 high half reads %h", rdata));
      end
      expect_word(6, entry, {32'b0, word6}, "c6 write");
      for (int n = 0; n < 9; n++) begin
        if (n != 6) begin
          expect_word(n, entry, others[n], "tables beside c6");
        end
      end
      count++;
    end
    expect_status(3'b000, "pair commits");
    group_end("pairs, both halves and orders", $sformatf("%0d commits", count));
  endtask

  // Elements read the committed row in every element cycle around the read
  // and write slots, and their captured words follow the write.
  task automatic test_elements();
    int          table_number;
    int          entry;
    int          count = 0;
    string       detail;
    group_begin();
    order_seen    = '{default: 0};
    elements_mode = ELEMENTS_FOCUS;
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 8; index++) begin
        table_number = PAIR_TABLES[(round % 2) ? 7 - index : index];
        entry        = $urandom_range(0, 199);
        focus_entry  = 8'(entry);
        repeat ($urandom_range(0, 3)) @(posedge clk);
        commit(table_number, entry, random_word());
        commit(partner_of(table_number), entry, random_word());
        count += 2;
      end
      port_write(table_addr(6, $urandom_range(0, 199), 0), $urandom);
    end
    settle_elements();
    elements_mode = ELEMENTS_OFF;
    for (int kind = 0; kind < 2; kind++) begin
      for (int position = 0; position < 3; position++) begin
        if (order_seen[kind][position] == 0) begin
          fail($sformatf("no %s read of a committed row %s", kind ? "constant" : "coefficient",
                         position == 0 ? "before the read slot" : position == 1 ? "between the slots" : "after the write"));
        end
      end
    end
    detail = $sformatf("%0d commits; same-row reads before, between, after: coefficients %0d %0d %0d, constants %0d %0d %0d",
                       count, order_seen[0][0], order_seen[0][1], order_seen[0][2],
                       order_seen[1][0], order_seen[1][1], order_seen[1][2]);
    expect_status(3'b000, "commits against elements");
    group_end("commits against element reads", detail);
  endtask

  // A staged low half followed by an access to the partner table: the
  // commit that follows is dropped and sets STAGE_ERROR.
  task automatic test_stage_partner();
    int          table_number;
    int          partner;
    int          entry;
    int          count = 0;
    logic [63:0] old_word;
    logic [63:0] old_partner;
    logic [31:0] rdata;
    group_begin();
    elements_mode = ELEMENTS_RANDOM;
    for (int index = 0; index < 8; index++) begin
      table_number = PAIR_TABLES[index];
      partner      = partner_of(table_number);
      entry        = $urandom_range(0, 199);
      old_word     = shadow[table_number][entry];
      old_partner  = shadow[partner][entry];

      // high half of the partner
      port_write(table_addr(table_number, entry, 0), $urandom);
      port_write(table_addr(partner, entry, 1), $urandom);
      expect_status(3'b001, "low half, then the partner's high half");
      clear_status();

      // read of the partner, then the high half
      port_write(table_addr(table_number, entry, 0), $urandom);
      port_read(table_addr(partner, entry, $urandom_range(0, 1)), rdata);
      port_write(table_addr(table_number, entry, 1), $urandom);
      expect_status(3'b001, "low half, partner read, high half");
      clear_status();

      // low half of the partner, then both high halves
      port_write(table_addr(table_number, entry, 0), $urandom);
      port_write(table_addr(partner, entry, 0), $urandom);
      port_write(table_addr(table_number, entry, 1), $urandom);
      port_write(table_addr(partner, entry, 1), $urandom);
      expect_status(3'b001, "both low halves, then both high halves");
      clear_status();

      // STAGED as it stood before the read
      port_write(table_addr(table_number, entry, 0), $urandom);
      expect_status(3'b100, "low half staged");
      port_write(table_addr(partner, entry, 1), $urandom);
      expect_status(3'b001, "after the dropped high half");
      clear_status();

      expect_word(table_number, entry, old_word, "row after dropped commits");
      expect_word(partner, entry, old_partner, "partner after dropped commits");
      count += 5;
    end
    expect_status(3'b000, "staging");
    group_end("staged half, then partner table", $sformatf("%0d dropped high halves", count));
  endtask

  // scan_mode blocks the write slot, and the row keeps both halves.
  task automatic test_scan_mode();
    int          table_number;
    int          entry;
    logic [63:0] old_word;
    logic [63:0] old_partner;
    logic [63:0] old_narrow;
    group_begin();
    elements_mode = ELEMENTS_RANDOM;
    for (int index = 0; index < 8; index++) begin
      table_number = PAIR_TABLES[index];
      entry        = $urandom_range(0, 199);
      old_word     = shadow[table_number][entry];
      old_partner  = shadow[partner_of(table_number)][entry];
      old_narrow   = shadow[6][entry];
      port_write(table_addr(table_number, entry, 0), $urandom);
      scan_mode = 1'b1;
      port_write(table_addr(table_number, entry, 1), $urandom);
      port_write(table_addr(6, entry, 0), $urandom);
      scan_mode = 1'b0;
      expect_word(table_number, entry, old_word, "commit in scan mode");
      expect_word(partner_of(table_number), entry, old_partner, "partner in scan mode");
      expect_word(6, entry, old_narrow, "c6 in scan mode");
    end
    expect_status(3'b000, "scan mode");
    group_end("scan_mode blocks the write", "8 commits and 8 c6 writes");
  endtask

  // A core reset asserted at every edge around a commit. The outcome
  // follows the edge at which the reset reaches the core registers against
  // the commit's read slot R and write slot W.
  localparam int OUTCOME_BEFORE_ISSUE = 0;
  localparam int OUTCOME_BEFORE_READ  = 1;
  localparam int OUTCOME_BETWEEN      = 2;
  localparam int OUTCOME_AFTER_WRITE  = 3;
  localparam int OUTCOME_COMPLETED    = 4;

  int core_outcomes [0:4];

  task automatic core_reset_case(int table_number, int entry, int offset, int fraction_ps);
    int          partner;
    int          outcome;
    longint      read_edge;
    longint      write_edge;
    logic [63:0] old_word;
    logic [63:0] old_partner;
    logic [63:0] new_word;
    logic [31:0] rdata;
    bit          acked;
    partner     = partner_of(table_number);
    old_word    = shadow[table_number][entry];
    old_partner = shadow[partner][entry];
    new_word    = random_word();

    port_write(table_addr(table_number, entry, 0), new_word[31:0]);
    case_commit_issue = -1;
    case_reset_edge   = -1;
    fork
      handshake(1'b1, table_addr(table_number, entry, 1), new_word[63:32], rdata, acked);
      begin
        if (offset < -PERIOD - 2) begin
          wait (reg_req === 1'b1);
          #(fraction_ps);
        end else begin
          wait_issue_offset(offset, fraction_ps);
        end
        core_reset_pulse($urandom_range(2, 8));
      end
    join
    if (!acked) begin
      fail("commit cut by a core reset never acknowledged");
    end

    if (case_commit_issue < 0 || case_commit_issue >= case_reset_edge) begin
      outcome = OUTCOME_BEFORE_ISSUE;
    end else begin
      read_edge  = case_commit_issue + 1;
      write_edge = read_edge + PERIOD;
      if (case_reset_edge <= read_edge) begin
        outcome = OUTCOME_BEFORE_READ;
      end else if (case_reset_edge <= write_edge) begin
        outcome = OUTCOME_BETWEEN;
      end else if (case_reset_edge == write_edge + 1) begin
        outcome = OUTCOME_AFTER_WRITE;
      end else begin
        outcome = OUTCOME_COMPLETED;
      end
    end
    core_outcomes[outcome]++;

    // cancelled before the write: old row, and the repeat is dropped
    expect_word(table_number, entry, (outcome >= OUTCOME_AFTER_WRITE) ? new_word : old_word,
                $sformatf("core reset, outcome %0d", outcome));
    expect_word(partner, entry, old_partner, $sformatf("partner, core reset, outcome %0d", outcome));
    expect_status((outcome == OUTCOME_COMPLETED) ? 3'b000 : 3'b001, $sformatf("core reset, outcome %0d", outcome));
    clear_status();
  endtask

  task automatic test_core_reset();
    int          cases = 0;
    int          fractions [0:2] = '{150, 600, 1000};
    logic [31:0] rdata;
    group_begin();
    core_outcomes = '{default: 0};
    elements_mode = ELEMENTS_RANDOM;
    for (int offset = -PERIOD - 3; offset <= PERIOD + 2; offset++) begin
      foreach (fractions[index]) begin
        core_reset_case(PAIR_TABLES[cases % 8], $urandom_range(0, 199), offset, fractions[index]);
        cases++;
      end
    end

    // an access in the first reg_clk cycle after the core leaves reset
    for (int count = 0; count < 8; count++) begin
      @(posedge reg_clk);
      core_reset_pulse($urandom_range(2, 6));
      port_read(table_addr(PAIR_TABLES[count], $urandom_range(0, 199), $urandom_range(0, 1)), rdata);
      cases++;
    end
    elements_mode = ELEMENTS_OFF;
    for (int outcome = 0; outcome < 5; outcome++) begin
      if (core_outcomes[outcome] == 0) begin
        fail($sformatf("core reset sweep reached no case of outcome %0d", outcome));
      end
    end
    group_end("core reset across a commit",
              $sformatf("%0d cases; before issue %0d, before read %0d, between slots %0d, after write %0d, completed %0d",
                        cases, core_outcomes[0], core_outcomes[1], core_outcomes[2], core_outcomes[3],
                        core_outcomes[4]));
  endtask

  // A port reset asserted at every point of a commit. An issued write slot
  // is carried out, one not yet issued may or may not be, and the
  // acknowledge is lost.
  localparam int PORT_NOT_ISSUED = 0;
  localparam int PORT_EITHER     = 1;
  localparam int PORT_WRITTEN    = 2;

  localparam int FROM_REQUEST     = -1000;
  localparam int PORT_RESET_REACH = 2 * REG_CLK_HALF + REG_JITTER + 3 * CLK_PERIOD;

  int port_outcomes [0:2];
  int port_between_slots;

  task automatic port_reset_case(int table_number, int entry, int offset, int delay_ps);
    int          partner;
    int          outcome;
    longint      write_edge;
    longint      fall_edge;
    realtime     fall_time;
    logic [63:0] old_word;
    logic [63:0] old_partner;
    logic [63:0] new_word;
    logic [63:0] now_word;
    logic [31:0] rdata;
    bit          acked;
    partner     = partner_of(table_number);
    old_word    = shadow[table_number][entry];
    old_partner = shadow[partner][entry];
    new_word    = random_word();

    // STAGE_ERROR set beforehand, since the port reset keeps STATUS
    port_write(table_addr(table_number, (entry + 1) % 200, 1), $urandom);
    port_write(table_addr(table_number, entry, 0), new_word[31:0]);
    case_commit_issue    = -1;
    case_port_reset_edge = -1;
    fork
      handshake(1'b1, table_addr(table_number, entry, 1), new_word[63:32], rdata, acked);
      begin
        if (offset == FROM_REQUEST) begin
          wait (reg_req === 1'b1);
          #(delay_ps);
        end else begin
          wait_issue_offset(offset, delay_ps);
        end
        master_abort = 1'b1;
        reg_req      = 1'b0;
        reg_we       = 1'bx;
        reg_addr     = 16'hxxxx;
        reg_wdata    = 32'hxxxxxxxx;
        reg_rst_n    = 1'b0;
        fall_time    = $realtime;
        fall_edge    = edge_count;
        repeat ($urandom_range(1, 4)) @(posedge reg_clk);
        #($urandom_range(100, 4900));
        reg_rst_n = 1'b1;
      end
    join
    master_abort = 1'b0;

    // First request in the first reg_clk cycle after release. The abandoned
    // access can still complete until the reset has reached the core, so
    // its completion is dropped only then.
    fork
      begin
        if (fall_time + PORT_RESET_REACH > $realtime) begin
          #(fall_time + PORT_RESET_REACH - $realtime);
        end
        completions.delete();
      end
      handshake(1'b0, table_addr(table_number, entry, 1), 32'b0, rdata, acked);
    join
    if (ack_edges + 1 < 8) begin
      fail($sformatf("first acknowledge after a port reset at reg_clk edge %0d", ack_edges + 1));
    end

    if (case_port_reset_edge < 0) begin
      fail("port reset never reached the core");
    end else if (case_port_reset_time - fall_time > PORT_RESET_REACH) begin
      fail($sformatf("staging register cleared %0t ps after reg_rst_n fell", case_port_reset_time - fall_time));
    end
    if (case_commit_issue < 0 || case_commit_issue >= case_port_reset_edge) begin
      outcome = PORT_NOT_ISSUED;
    end else begin
      write_edge = case_commit_issue + 1 + PERIOD;
      outcome    = (case_port_reset_edge < write_edge) ? PORT_EITHER : PORT_WRITTEN;
      if (fall_edge >= case_commit_issue + 1 && fall_edge < write_edge) begin
        port_between_slots++;
      end
    end
    port_outcomes[outcome]++;

    now_word = shadow[table_number][entry];
    case (outcome)
      PORT_NOT_ISSUED: expect_word(table_number, entry, old_word, "port reset before the issue");
      PORT_WRITTEN:    expect_word(table_number, entry, new_word, "port reset after the write slot issued");
      default: begin
        if (now_word !== old_word && now_word !== new_word) begin
          fail($sformatf("port reset between the slots left %h", now_word));
        end
        expect_word(table_number, entry, now_word, "port reset between the slots");
      end
    endcase
    expect_word(partner, entry, old_partner, $sformatf("partner, port reset, outcome %0d", outcome));
    expect_status(3'b001, "STATUS kept by the port reset");
    clear_status();
  endtask

  // The reset falls at every edge from before the issue to after the
  // completion, and at times from the request's rise, which reach the core
  // before the issue.
  task automatic test_port_reset();
    int cases       = 0;
    int fractions [0:2] = '{150, 600, 1000};
    group_begin();
    port_outcomes      = '{default: 0};
    port_between_slots = 0;
    elements_mode      = ELEMENTS_RANDOM;
    for (int offset = -PERIOD - 2; offset <= PERIOD + 2; offset++) begin
      for (int index = 0; index < 3; index++) begin
        port_reset_case(PAIR_TABLES[cases % 8], $urandom_range(0, 199), offset, fractions[index]);
        cases++;
      end
    end
    for (int step = 0; step < 100; step++) begin
      port_reset_case(PAIR_TABLES[cases % 8], $urandom_range(0, 199), FROM_REQUEST, step * 300 + $urandom_range(0, 299));
      cases++;
    end
    elements_mode = ELEMENTS_OFF;
    if (port_outcomes[PORT_NOT_ISSUED] == 0 || port_outcomes[PORT_WRITTEN] == 0 || port_between_slots == 0) begin
      fail("port reset sweep missed a case before the issue, between the slots or after the write issue");
    end
    group_end("port reset across a commit",
              $sformatf("%0d cases; not issued %0d, reaching the core before the write issue %0d, after it %0d; asserted between the read and the write %0d",
                        cases, port_outcomes[0], port_outcomes[1], port_outcomes[2], port_between_slots));
  endtask

  // Random reads, writes and STATUS accesses against random elements.
  task automatic test_random(int count);
    int          choice;
    int          table_number;
    int          entry;
    logic [31:0] rdata;
    group_begin();
    elements_mode = ELEMENTS_RANDOM;
    repeat (count) begin
      choice       = $urandom_range(0, 9);
      table_number = $urandom_range(0, 8);
      entry        = $urandom_range(0, 255);
      if (choice < 4) begin
        port_read(table_addr(table_number, entry, $urandom_range(0, 1)), rdata);
      end else if (choice < 8) begin
        port_write(table_addr(table_number, entry, $urandom_range(0, 1)), $urandom);
      end else if (choice < 9) begin
        port_read(16'h0000, rdata);
      end else begin
        port_write(16'h0000, $urandom);
      end
    end
    elements_mode = ELEMENTS_OFF;
    settle_elements();
    group_end("random traffic", $sformatf("%0d accesses, %0d writes seen at the macros", count, writes_seen));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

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
    current         = '0;

    repeat (4) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    checks_on = 1'b1;

    $display("period %0d, coefficient reads in phase %0d, constant reads %0d cycles later",
             PERIOD, COEF_PHASE, CONST_DELAY);
    test_boot_unknown();
    test_load();
    test_pairs();
    test_elements();
    test_stage_partner();
    test_scan_mode();
    test_core_reset();
    test_port_reset();
    test_random(300);

    if (completions.size() != 0) begin
      fail($sformatf("%0d completed accesses never acknowledged", completions.size()));
    end
    $display("%0d accesses, %0d commits, %0d element reads, %0d macro writes",
             accesses, commits_seen, element_reads, writes_seen);
    if (errors != 0 || groups_failed != 0 || commits_seen == 0 || element_reads == 0) begin
      $error("UNIT FAIL: %0d errors, %0d of %0d groups failed", errors, groups_failed, group_count);
    end else begin
      $display("UNIT PASS: %0d groups", group_count);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
