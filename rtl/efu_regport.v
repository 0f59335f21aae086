// ----------------------------------------------------------------------------
// efu_regport.v : register port, handshake crossing and status
// ----------------------------------------------------------------------------

module efu_regport (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_clk,
  input  wire        reg_rst_async_n,
  input  wire        reg_rst_n,
  input  wire        scan_en,

  // register port
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  // table accesses
  output wire        acc_rst_n,
  output wire        acc_valid,
  output wire        acc_we,
  output wire [15:0] acc_addr,
  output wire [31:0] acc_wdata,
  input  wire        acc_done,
  input  wire [31:0] acc_rdata,
  input  wire        acc_staged,
  input  wire        stage_error
);

  // --------------------------------------------------------------------------
  // Request capture (reg_clk)
  // --------------------------------------------------------------------------

  wire        ack_port;
  wire        port_idle;
  wire        request_take;
  wire        request_clk;
  reg         ack_armed;
  reg         request;
  reg         request_we;
  reg  [15:0] request_addr;
  reg  [31:0] request_wdata;

  // reg_ack falls with reg_req, before the core has seen the request drop,
  // so a new request is held here until the crossed acknowledge is low.
  assign port_idle    = ack_armed & ~ack_port;
  assign request_take = reg_req & ~request & port_idle & reg_rst_n;

  // After a port reset the crossed acknowledge can still show the abandoned
  // access for a cycle, so it must be seen low once before a request is
  // taken.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_armed <= 1'b0;
      request   <= 1'b0;
    end else begin
      ack_armed <= ack_armed | ~ack_port;
      request   <= reg_req & (request | port_idle);
    end
  end

  efu_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // held by the handshake until the acknowledge has returned
  always @(posedge request_clk) begin
    request_we    <= reg_we;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  assign acc_we    = request_we;
  assign acc_addr  = request_addr;
  assign acc_wdata = request_wdata;

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  wire request_core;
  wire core_running;
  reg  core_ack;

  efu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  // The synchronous copy of the port reset is crossed, not the asynchronous
  // one, so that the core leaves it while the dropped request is still seen
  // low and never restarts an abandoned access.
  efu_sync u_port_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (acc_rst_n)
  );

  efu_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (core_ack),
    .data_out (ack_port)
  );

  efu_sync u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  // --------------------------------------------------------------------------
  // Core-side handshake
  // --------------------------------------------------------------------------

  wire complete;

  assign acc_valid = request_core & ~core_ack & rst_n & acc_rst_n;
  assign complete  = acc_valid & acc_done;

  // The core reset leaves the acknowledge alone. An access that had completed
  // is then still acknowledged, and one that had not is carried out again.
  always @(posedge clk) begin
    if (!acc_rst_n) begin
      core_ack <= 1'b0;
    end else if (complete) begin
      core_ack <= 1'b1;
    end else if (!request_core) begin
      core_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status register
  // --------------------------------------------------------------------------

  wire        status_select;
  wire        status_clear;
  wire        oor_sticky;
  wire [31:0] status_word;
  reg         stage_error_flag;

  assign status_select = (acc_addr == 16'h0000);
  assign status_clear  = complete & acc_we & status_select & acc_wdata[0];

  // set wins over a clear in the same cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_error_flag <= 1'b0;
    end else if (complete & stage_error) begin
      stage_error_flag <= 1'b1;
    end else if (status_clear) begin
      stage_error_flag <= 1'b0;
    end
  end

  // Bit 1 is reserved for the out-of-range sticky bit of stepping B, which
  // connects a spare flop here. The holding and read data flops of the bit
  // already exist because table reads use them.
  assign oor_sticky  = 1'b0;
  assign status_word = {29'b0, acc_staged, oor_sticky, stage_error_flag};

  // --------------------------------------------------------------------------
  // Read holding register (clk)
  // --------------------------------------------------------------------------

  wire        hold_clk;
  reg  [31:0] hold_data;

  efu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (complete & ~acc_we),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // no reset, so a read acknowledged before a core reset keeps its word
  always @(posedge hold_clk) begin
    hold_data <= status_select ? status_word : acc_rdata;
  end

  // --------------------------------------------------------------------------
  // Acknowledge and read data (reg_clk)
  // --------------------------------------------------------------------------

  wire        ack_take;
  wire        read_clk;
  reg         acknowledge;
  reg  [31:0] read_data;

  // lowered with the request
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= reg_req & request & ack_port;
    end
  end

  assign ack_take = reg_req & request & ack_port & ~acknowledge;

  efu_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (ack_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= hold_data;
  end

  assign reg_ack   = acknowledge & reg_rst_async_n & core_running;
  assign reg_rdata = read_data & {32{reg_ack}};

endmodule
