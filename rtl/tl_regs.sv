module tl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // no register field reaches above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic [15:0] cfg_rx_template_en,
  output logic [15:0] cfg_tx_template_en,
  output logic [5:0]  cfg_cmd_credits,
  output logic [7:0]  cfg_wr_credits,
  output logic [6:0]  cfg_replay_window,
  output logic [3:0]  cfg_replay_limit,
  output logic [15:0] cfg_replay_timeout,
  output logic [5:0]  cfg_inject,
  input  logic [5:0]  inject_taken,

  input  logic [1:0]  ev_table_corrected,
  input  logic [1:0]  ev_table_uncorrected,
  input  logic        ev_wdb_corrected,
  input  logic        ev_wdb_uncorrected,
  input  logic        ev_rdb_corrected,
  input  logic        ev_rdb_uncorrected,
  input  logic        ev_rx_nak,
  input  logic        ev_rx_dropped_flit,
  input  logic [2:0]  ev_rx_dropped_chunks,
  input  logic        ev_tx_replay_nak,
  input  logic        ev_tx_replay_timeout,
  input  logic        ev_link_error
);

  // register port resets
  logic port_rst_n;
  logic port_core_rst_n;
  logic handshake_rst_n;

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  reset_sync u_port_core_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_core_rst_n)
  );

  assign handshake_rst_n = port_rst_n & port_core_rst_n;

  // port registers
  logic        port_req;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      port_req <= 1'b0;
    else
      port_req <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata[15:0];
  end

  // handshake, reg_clk side
  logic port_ready;
  logic request;
  logic done_seen;
  logic ack_set;
  logic acknowledged;
  logic [31:0] read_data;

  assign ack_set = handshake_rst_n & request & done_seen;

  // the request waits one cycle after the handshake reset is released, so that no access
  // starts before rst_n has been high for three reg_clk cycles
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      port_ready <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      request <= port_req & !done_seen & (request | port_ready & !acknowledged & !reg_ack);
      reg_ack <= ack_set | reg_ack & (port_req | done_seen);
    end
  end

  // a core reset leaves this flag set, so an acknowledged access is not sent to the core
  // again while reg_req stays high
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n)
      acknowledged <= 1'b0;
    else
      acknowledged <= port_req & (acknowledged | ack_set);
  end

  always_ff @(posedge reg_clk) begin
    if (ack_set)
      reg_rdata <= read_data;
  end

  // request and done synchronizers
  logic request_seen;
  logic done;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (handshake_rst_n),
    .d     (done),
    .q     (done_seen)
  );

  // handshake, clk side
  logic        busy;
  logic        access;
  logic        capture;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [31:0] read_value;

  assign capture = request_seen & !busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      access <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= capture | busy & !(done & !request_seen);
      access <= capture;
      done <= access | done & request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= port_write;
      access_addr <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      read_data <= access_write ? 32'd0 : read_value;
  end

  // registers
  tl_regs_file u_file (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .write_strobe         (access & access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .read_value           (read_value),
    .cfg_rx_template_en   (cfg_rx_template_en),
    .cfg_tx_template_en   (cfg_tx_template_en),
    .cfg_cmd_credits      (cfg_cmd_credits),
    .cfg_wr_credits       (cfg_wr_credits),
    .cfg_replay_window    (cfg_replay_window),
    .cfg_replay_limit     (cfg_replay_limit),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .cfg_inject           (cfg_inject),
    .inject_taken         (inject_taken),
    .ev_table_corrected   (ev_table_corrected),
    .ev_table_uncorrected (ev_table_uncorrected),
    .ev_wdb_corrected     (ev_wdb_corrected),
    .ev_wdb_uncorrected   (ev_wdb_uncorrected),
    .ev_rdb_corrected     (ev_rdb_corrected),
    .ev_rdb_uncorrected   (ev_rdb_uncorrected),
    .ev_rx_nak            (ev_rx_nak),
    .ev_rx_dropped_flit   (ev_rx_dropped_flit),
    .ev_rx_dropped_chunks (ev_rx_dropped_chunks),
    .ev_tx_replay_nak     (ev_tx_replay_nak),
    .ev_tx_replay_timeout (ev_tx_replay_timeout),
    .ev_link_error        (ev_link_error)
  );

endmodule
