// ----------------------------------------------------------------------------
// efu_tables.v : paired tables in 256x128 macros, merged writes
// ----------------------------------------------------------------------------

module efu_tables #(
  parameter NUM_MULTIPLIERS = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [1:0]  phase,

  // element reads
  input  wire        red_valid,
  input  wire [7:0]  red_coef_index,
  input  wire [7:0]  red_const_index,
  output reg  [63:0] tab_c0,
  output reg  [55:0] tab_c1,
  output reg  [63:0] tab_c2,
  output reg  [55:0] tab_c3,
  output reg  [63:0] tab_c4,
  output reg  [55:0] tab_c5,
  output reg  [23:0] tab_c6,
  output reg  [63:0] tab_const_hi,
  output reg  [63:0] tab_const_lo,

  // register-port accesses
  input  wire        acc_rst_n,
  input  wire        acc_valid,
  input  wire        acc_we,
  input  wire [15:0] acc_addr,
  input  wire [31:0] acc_wdata,
  output wire        acc_done,
  output wire [31:0] acc_rdata,
  output wire        acc_staged,
  output wire        stage_error
);

  // --------------------------------------------------------------------------
  // Element read slots
  // --------------------------------------------------------------------------

  // The coefficient macros are read in the cycle that ends at edge 6 and the
  // constant macros in the one that ends at edge 17 (20 with period 4).
  localparam       PERIOD      = (NUM_MULTIPLIERS == 3) ? 3 : 4;
  localparam       COEF        = 6 % PERIOD;
  localparam [1:0] COEF_PHASE  = COEF[1:0];
  localparam [1:0] CONST_PHASE = (NUM_MULTIPLIERS == 3) ? 2'd2 : 2'd0;
  localparam [1:0] ISSUE_PHASE = 2'd0;

  generate
    if (NUM_MULTIPLIERS != 2 && NUM_MULTIPLIERS != 3) begin : g_unsupported
      efu_tables_needs_two_or_three_multipliers u_unsupported ();
    end
  endgenerate

  wire coef_read;
  wire const_read;
  reg  coef_fetch;
  reg  const_fetch;

  assign coef_read = red_valid & (phase == COEF_PHASE);

  // constant index delay, one stage per element in flight
  reg [2:0] const_valid;
  reg [7:0] const_index_0;
  reg [7:0] const_index_1;
  reg [7:0] const_index_2;

  // red_valid is high only in the element's first cycle, so it is held here
  // until the first constant-phase shift. The stages shift at edges 8, 11
  // and 14 (8, 12 and 16 with period 4), while the reduction still holds
  // the index.
  reg const_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      const_start <= 1'b0;
    end else if (phase == COEF_PHASE) begin
      const_start <= red_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      const_valid <= 3'b000;
    end else if (phase == CONST_PHASE) begin
      const_valid <= {const_valid[1:0], const_start};
    end
  end

  always @(posedge clk) begin
    if (phase == CONST_PHASE) begin
      const_index_0 <= red_const_index;
      const_index_1 <= const_index_0;
      const_index_2 <= const_index_1;
    end
  end

  assign const_read = const_valid[2] & (phase == CONST_PHASE);

  // capture only after an enabled read
  always @(posedge clk) begin
    if (!rst_n) begin
      coef_fetch  <= 1'b0;
      const_fetch <= 1'b0;
    end else begin
      coef_fetch  <= coef_read;
      const_fetch <= const_read;
    end
  end

  // --------------------------------------------------------------------------
  // Register-port address decode
  // --------------------------------------------------------------------------

  wire       table_hit;
  wire [3:0] table_number;
  wire [8:0] table_select;
  wire [7:0] entry;
  wire       high_half;
  wire       narrow;
  wire       stage_match;
  wire       stage_load;
  wire       commit;
  wire       drop;
  wire       macro_access;
  wire       port_issue;
  reg        merge_wait;

  reg        stage_valid;
  reg  [3:0] stage_table;
  reg  [7:0] stage_entry;
  reg [31:0] stage_data;

  assign table_hit    = (acc_addr[15:13] == 3'b001) & (acc_addr[12:9] <= 4'd8);
  assign table_number = acc_addr[12:9];
  assign table_select = 9'd1 << table_number;
  assign entry        = acc_addr[8:1];
  assign high_half    = acc_addr[0];
  assign narrow       = (table_number == 4'd6);

  assign stage_match  = stage_valid & (stage_table == table_number) & (stage_entry == entry);
  assign stage_load   = acc_we & table_hit & ~narrow & ~high_half;
  assign commit       = acc_we & table_hit & ~narrow & high_half & stage_match;
  assign drop         = acc_we & table_hit & ~narrow & high_half & ~stage_match;

  // The high half of c6 has no storage, so neither a read nor a write of it
  // touches the macro.
  assign macro_access = table_hit & (acc_we ? (commit | (narrow & ~high_half)) : ~(narrow & high_half));

  // Accesses are issued at the end of a phase-0 cycle so that the macros see
  // them in the phase-1 cycle, which no element uses. The access waits while
  // a commit's row is on its way back.
  assign port_issue = acc_valid & rst_n & (phase == ISSUE_PHASE) & ~merge_wait;

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  wire stage_clk;

  always @(posedge clk) begin
    if (!rst_n || !acc_rst_n) begin
      stage_valid <= 1'b0;
    end else if (port_issue) begin
      stage_valid <= stage_load;
    end
  end

  efu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (port_issue & stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_table <= table_number;
    stage_entry <= entry;
    stage_data  <= acc_wdata;
  end

  // --------------------------------------------------------------------------
  // Port slot registers
  // --------------------------------------------------------------------------

  wire        port_clk;
  wire        write_allowed;
  wire        merge_issue;
  reg         port_slot;
  reg         port_done;
  reg   [8:0] port_table;
  reg         port_write;
  reg         port_high;
  reg         port_merge;
  reg   [7:0] port_entry;
  reg  [31:0] port_data;
  reg         port_drop;
  reg         port_staged;
  reg         merge_slot;
  reg         merge_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_slot <= 1'b0;
      port_done <= 1'b0;
    end else begin
      port_slot <= port_issue;
      port_done <= port_slot;
    end
  end

  efu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_issue),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_table  <= table_select & {9{macro_access}};
    port_write  <= acc_we;
    port_high   <= high_half;
    port_merge  <= commit;
    port_entry  <= entry;
    port_data   <= acc_wdata;
    port_drop   <= drop;
    port_staged <= stage_valid;
  end

  // A commit writes one half of a 128-bit row, and the macro has no write
  // mask. Its first slot reads the row, the partner half is kept, and the
  // row goes back in the next free slot. A core reset in between cancels
  // the write.
  assign merge_issue = merge_wait & (phase == ISSUE_PHASE);

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_wait <= 1'b0;
      merge_slot <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      merge_wait <= (merge_wait & ~merge_issue) | (port_done & port_merge);
      merge_slot <= merge_issue;
      merge_done <= merge_slot;
    end
  end

  // Writes need the core reset released as well, so that leaving scan or
  // reset never writes a word loaded by the scan chains. The reset here has
  // no scan bypass, so an asynchronous reset edge reaches the macro only
  // through a register.
  assign write_allowed = port_write & write_rst_n & ~scan_mode;

  // --------------------------------------------------------------------------
  // Table macros
  // --------------------------------------------------------------------------

  // Tables 0 and 1, 2 and 3, 4 and 5, and 7 and 8 share a macro, the first
  // of each pair in bits 63:0. Table 6 keeps its own 256x32 macro.
  localparam [8:0] FIRST_OF_PAIR = 9'b010010101;

  wire  [63:0] table_read [0:8];
  wire  [63:0] partner_word;
  wire  [63:0] merge_word;
  wire [127:0] merge_row;
  wire         merge_clk;
  reg   [63:0] merge_keep;

  assign merge_word = {port_data, stage_data};
  assign merge_row  = (|(port_table & FIRST_OF_PAIR)) ? {merge_keep, merge_word} : {merge_word, merge_keep};

  genvar table_index;

  generate
    for (table_index = 0; table_index < 9; table_index = table_index + 1) begin : g_table
      if (table_index == 6) begin : g_narrow
        wire        enable;
        wire        write;
        wire  [7:0] address;
        wire [31:0] read_data;

        assign enable  = coef_read | (port_slot & port_table[6]);
        assign write   = port_slot & port_table[6] & write_allowed;
        assign address = port_slot ? port_entry : red_coef_index;

        efu_sram_256x32 u_sram (
          .clk        (clk),
          .enable     (enable),
          .write      (write),
          .address    (address),
          .write_data (port_data),
          .read_data  (read_data)
        );

        assign table_read[6] = {32'b0, read_data};
      end else if (FIRST_OF_PAIR[table_index]) begin : g_pair
        wire         element_read;
        wire   [7:0] element_index;
        wire         selected;
        wire         enable;
        wire         write;
        wire   [7:0] address;
        wire [127:0] read_data;

        if (table_index == 7) begin : g_const
          assign element_read  = const_read;
          assign element_index = const_index_2;
        end else begin : g_coef
          assign element_read  = coef_read;
          assign element_index = red_coef_index;
        end

        assign selected = port_table[table_index] | port_table[table_index + 1];
        assign enable   = element_read | ((port_slot | merge_slot) & selected);
        assign write    = merge_slot & selected & write_allowed;
        assign address  = (port_slot | merge_slot) ? port_entry : element_index;

        efu_sram_256x128 u_sram (
          .clk        (clk),
          .enable     (enable),
          .write      (write),
          .address    (address),
          .write_data (merge_row),
          .read_data  (read_data)
        );

        assign table_read[table_index]     = read_data[63:0];
        assign table_read[table_index + 1] = read_data[127:64];
      end
    end
  endgenerate

  // partner half of the row that a commit reads
  assign partner_word = ({64{port_table[0]}} & table_read[1])
                      | ({64{port_table[1]}} & table_read[0])
                      | ({64{port_table[2]}} & table_read[3])
                      | ({64{port_table[3]}} & table_read[2])
                      | ({64{port_table[4]}} & table_read[5])
                      | ({64{port_table[5]}} & table_read[4])
                      | ({64{port_table[7]}} & table_read[8])
                      | ({64{port_table[8]}} & table_read[7]);

  efu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (port_done & port_merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always @(posedge merge_clk) begin
    merge_keep <= partner_word;
  end

  // --------------------------------------------------------------------------
  // Element capture
  // --------------------------------------------------------------------------

  wire coef_clk;
  wire const_clk;

  efu_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_fetch),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always @(posedge coef_clk) begin
    tab_c0 <= table_read[0];
    tab_c1 <= table_read[1][55:0];
    tab_c2 <= table_read[2];
    tab_c3 <= table_read[3][55:0];
    tab_c4 <= table_read[4];
    tab_c5 <= table_read[5][55:0];
    tab_c6 <= table_read[6][23:0];
  end

  efu_clock_gate u_const_gate (
    .clk         (clk),
    .enable      (const_fetch),
    .test_enable (scan_en),
    .gated_clk   (const_clk)
  );

  always @(posedge const_clk) begin
    tab_const_hi <= table_read[7];
    tab_const_lo <= table_read[8];
  end

  // --------------------------------------------------------------------------
  // Port read data
  // --------------------------------------------------------------------------

  reg [63:0] port_word;
  integer    read_index;

  always @(*) begin
    port_word = 64'b0;
    for (read_index = 0; read_index < 9; read_index = read_index + 1) begin
      port_word = port_word | ({64{port_table[read_index]}} & table_read[read_index]);
    end
  end

  assign acc_rdata   = port_high ? port_word[63:32] : port_word[31:0];
  assign acc_done    = (port_done & ~port_merge) | merge_done;
  assign acc_staged  = port_staged;
  assign stage_error = port_drop;

endmodule
