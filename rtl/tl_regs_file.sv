module tl_regs_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_strobe,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic [31:0] read_value,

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

  localparam logic [23:0] BLOCK_ID = 24'h4B50_01;
  localparam logic [7:0] STEPPING = 8'h10;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_RX_TEMPLATE_EN = 8'h01;
  localparam logic [7:0] ADDR_TX_TEMPLATE_EN = 8'h02;
  localparam logic [7:0] ADDR_CMD_CREDITS    = 8'h03;
  localparam logic [7:0] ADDR_WR_CREDITS     = 8'h04;
  localparam logic [7:0] ADDR_REPLAY_WINDOW  = 8'h05;
  localparam logic [7:0] ADDR_REPLAY_LIMIT   = 8'h06;
  localparam logic [7:0] ADDR_REPLAY_TIMEOUT = 8'h07;
  localparam logic [7:0] ADDR_ECC_INJECT     = 8'h08;
  localparam logic [7:0] ADDR_STATUS         = 8'h09;
  localparam logic [7:0] ADDR_TABLE_ECC      = 8'h0A;
  localparam logic [7:0] ADDR_WDB_ECC        = 8'h0B;
  localparam logic [7:0] ADDR_RDB_ECC        = 8'h0C;
  localparam logic [7:0] ADDR_RX_ERRORS      = 8'h0D;
  localparam logic [7:0] ADDR_TX_REPLAYS     = 8'h0E;

  // write decode
  logic write_rx_template_en;
  logic write_tx_template_en;
  logic write_cmd_credits;
  logic write_wr_credits;
  logic write_replay_window;
  logic write_replay_limit;
  logic write_replay_timeout;
  logic write_ecc_inject;
  logic write_status;
  logic clear_table_ecc;
  logic clear_wdb_ecc;
  logic clear_rdb_ecc;
  logic clear_rx_errors;
  logic clear_tx_replays;

  assign write_rx_template_en = write_strobe && access_addr == ADDR_RX_TEMPLATE_EN;
  assign write_tx_template_en = write_strobe && access_addr == ADDR_TX_TEMPLATE_EN;
  assign write_cmd_credits = write_strobe && access_addr == ADDR_CMD_CREDITS;
  assign write_wr_credits = write_strobe && access_addr == ADDR_WR_CREDITS;
  assign write_replay_window = write_strobe && access_addr == ADDR_REPLAY_WINDOW;
  assign write_replay_limit = write_strobe && access_addr == ADDR_REPLAY_LIMIT;
  assign write_replay_timeout = write_strobe && access_addr == ADDR_REPLAY_TIMEOUT;
  assign write_ecc_inject = write_strobe && access_addr == ADDR_ECC_INJECT;
  assign write_status = write_strobe && access_addr == ADDR_STATUS;
  assign clear_table_ecc = write_strobe && access_addr == ADDR_TABLE_ECC;
  assign clear_wdb_ecc = write_strobe && access_addr == ADDR_WDB_ECC;
  assign clear_rdb_ecc = write_strobe && access_addr == ADDR_RDB_ECC;
  assign clear_rx_errors = write_strobe && access_addr == ADDR_RX_ERRORS;
  assign clear_tx_replays = write_strobe && access_addr == ADDR_TX_REPLAYS;

  // template enables
  logic rx_template_en_clk;
  logic tx_template_en_clk;

  clock_gate u_rx_template_en_gate (
    .clk         (clk),
    .enable      (!rst_n || write_rx_template_en),
    .test_enable (scan_en),
    .gclk        (rx_template_en_clk)
  );

  always_ff @(posedge rx_template_en_clk) begin
    if (!rst_n)
      cfg_rx_template_en <= 16'hFFFF;
    else
      cfg_rx_template_en <= access_wdata;
  end

  clock_gate u_tx_template_en_gate (
    .clk         (clk),
    .enable      (!rst_n || write_tx_template_en),
    .test_enable (scan_en),
    .gclk        (tx_template_en_clk)
  );

  // Bits 0, 1 and 15 have no flops and read as one, because without templates 0, 1 and 15 due
  // credits, the last words of a line and a lone R could wait for ever.
  logic [14:2] tx_template_en;

  always_ff @(posedge tx_template_en_clk) begin
    if (!rst_n)
      tx_template_en <= '1;
    else
      tx_template_en <= access_wdata[14:2];
  end

  assign cfg_tx_template_en = {1'b1, tx_template_en, 2'b11};

  // credit grants and replay window
  // the written value is read back and the clamped copy drives the core, both loaded by
  // the same write
  logic [5:0] cmd_credits;
  logic [7:0] wr_credits;
  logic [6:0] replay_window;
  logic       cmd_credits_clk;
  logic       wr_credits_clk;
  logic       replay_window_clk;

  clock_gate u_cmd_credits_gate (
    .clk         (clk),
    .enable      (!rst_n || write_cmd_credits),
    .test_enable (scan_en),
    .gclk        (cmd_credits_clk)
  );

  always_ff @(posedge cmd_credits_clk) begin
    if (!rst_n) begin
      cmd_credits <= 6'd32;
      cfg_cmd_credits <= 6'd32;
    end else begin
      cmd_credits <= access_wdata[5:0];
      cfg_cmd_credits <= access_wdata[5:0] > 6'd32 ? 6'd32 : access_wdata[5:0];
    end
  end

  clock_gate u_wr_credits_gate (
    .clk         (clk),
    .enable      (!rst_n || write_wr_credits),
    .test_enable (scan_en),
    .gclk        (wr_credits_clk)
  );

  always_ff @(posedge wr_credits_clk) begin
    if (!rst_n) begin
      wr_credits <= 8'd128;
      cfg_wr_credits <= 8'd128;
    end else begin
      wr_credits <= access_wdata[7:0];
      cfg_wr_credits <= access_wdata[7:0] > 8'd128 ? 8'd128 : access_wdata[7:0];
    end
  end

  clock_gate u_replay_window_gate (
    .clk         (clk),
    .enable      (!rst_n || write_replay_window),
    .test_enable (scan_en),
    .gclk        (replay_window_clk)
  );

  always_ff @(posedge replay_window_clk) begin
    if (!rst_n) begin
      replay_window <= 7'd64;
      cfg_replay_window <= 7'd64;
    end else begin
      replay_window <= access_wdata[6:0];
      cfg_replay_window <= access_wdata[6:0] == 7'd0 || access_wdata[6:0] > 7'd64 ? 7'd64 : access_wdata[6:0];
    end
  end

  // replay limit and time-out
  // a time-out of 0 is passed on unchanged and stands for 65536 cycles
  logic replay_limit_clk;
  logic replay_timeout_clk;

  clock_gate u_replay_limit_gate (
    .clk         (clk),
    .enable      (!rst_n || write_replay_limit),
    .test_enable (scan_en),
    .gclk        (replay_limit_clk)
  );

  always_ff @(posedge replay_limit_clk) begin
    if (!rst_n)
      cfg_replay_limit <= 4'd4;
    else
      cfg_replay_limit <= access_wdata[3:0];
  end

  clock_gate u_replay_timeout_gate (
    .clk         (clk),
    .enable      (!rst_n || write_replay_timeout),
    .test_enable (scan_en),
    .gclk        (replay_timeout_clk)
  );

  always_ff @(posedge replay_timeout_clk) begin
    if (!rst_n)
      cfg_replay_timeout <= 16'd512;
    else
      cfg_replay_timeout <= access_wdata;
  end

  // error injection
  // a write in the cycle of an inject_taken pulse wins, so a bit written as one stays set
  // the gate opens while any bit is armed rather than on inject_taken, because a taken bit is
  // always an armed one and inject_taken comes from logic in three other units
  logic inject_clk;

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (!rst_n || write_ecc_inject || |cfg_inject),
    .test_enable (scan_en),
    .gclk        (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n)
      cfg_inject <= 6'd0;
    else if (write_ecc_inject)
      cfg_inject <= access_wdata[5:0];
    else
      cfg_inject <= cfg_inject & ~inject_taken;
  end

  // status
  // an error in the cycle of a clearing write leaves the bit set
  logic link_error;
  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (!rst_n || ev_link_error || write_status),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n)
      link_error <= 1'b0;
    else
      link_error <= ev_link_error | link_error & !(write_status & access_wdata[0]);
  end

  // counters
  logic [15:0] table_corrected;
  logic [15:0] table_uncorrected;
  logic [15:0] wdb_corrected;
  logic [15:0] wdb_uncorrected;
  logic [15:0] rdb_corrected;
  logic [15:0] rdb_uncorrected;
  logic [15:0] rx_naks;
  logic [15:0] rx_dropped;
  logic [15:0] tx_replays_nak;
  logic [15:0] tx_replays_timeout;
  logic        table_corrected_clk;
  logic        table_uncorrected_clk;
  logic        wdb_corrected_clk;
  logic        wdb_uncorrected_clk;
  logic        rdb_corrected_clk;
  logic        rdb_uncorrected_clk;
  logic        rx_naks_clk;
  logic        rx_dropped_clk;
  logic        tx_replays_nak_clk;
  logic        tx_replays_timeout_clk;

  clock_gate u_table_corrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_table_ecc || ev_table_corrected != 2'd0),
    .test_enable (scan_en),
    .gclk        (table_corrected_clk)
  );

  tl_regs_counter #(
    .EVENT_BITS(2)
  ) u_table_corrected (
    .clk    (table_corrected_clk),
    .rst_n  (rst_n),
    .clear  (clear_table_ecc),
    .events (ev_table_corrected),
    .count  (table_corrected)
  );

  clock_gate u_table_uncorrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_table_ecc || ev_table_uncorrected != 2'd0),
    .test_enable (scan_en),
    .gclk        (table_uncorrected_clk)
  );

  tl_regs_counter #(
    .EVENT_BITS(2)
  ) u_table_uncorrected (
    .clk    (table_uncorrected_clk),
    .rst_n  (rst_n),
    .clear  (clear_table_ecc),
    .events (ev_table_uncorrected),
    .count  (table_uncorrected)
  );

  clock_gate u_wdb_corrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_wdb_ecc || ev_wdb_corrected),
    .test_enable (scan_en),
    .gclk        (wdb_corrected_clk)
  );

  tl_regs_counter u_wdb_corrected (
    .clk    (wdb_corrected_clk),
    .rst_n  (rst_n),
    .clear  (clear_wdb_ecc),
    .events (ev_wdb_corrected),
    .count  (wdb_corrected)
  );

  clock_gate u_wdb_uncorrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_wdb_ecc || ev_wdb_uncorrected),
    .test_enable (scan_en),
    .gclk        (wdb_uncorrected_clk)
  );

  tl_regs_counter u_wdb_uncorrected (
    .clk    (wdb_uncorrected_clk),
    .rst_n  (rst_n),
    .clear  (clear_wdb_ecc),
    .events (ev_wdb_uncorrected),
    .count  (wdb_uncorrected)
  );

  clock_gate u_rdb_corrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_rdb_ecc || ev_rdb_corrected),
    .test_enable (scan_en),
    .gclk        (rdb_corrected_clk)
  );

  tl_regs_counter u_rdb_corrected (
    .clk    (rdb_corrected_clk),
    .rst_n  (rst_n),
    .clear  (clear_rdb_ecc),
    .events (ev_rdb_corrected),
    .count  (rdb_corrected)
  );

  clock_gate u_rdb_uncorrected_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_rdb_ecc || ev_rdb_uncorrected),
    .test_enable (scan_en),
    .gclk        (rdb_uncorrected_clk)
  );

  tl_regs_counter u_rdb_uncorrected (
    .clk    (rdb_uncorrected_clk),
    .rst_n  (rst_n),
    .clear  (clear_rdb_ecc),
    .events (ev_rdb_uncorrected),
    .count  (rdb_uncorrected)
  );

  clock_gate u_rx_naks_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_rx_errors || ev_rx_nak),
    .test_enable (scan_en),
    .gclk        (rx_naks_clk)
  );

  tl_regs_counter u_rx_naks (
    .clk    (rx_naks_clk),
    .rst_n  (rst_n),
    .clear  (clear_rx_errors),
    .events (ev_rx_nak),
    .count  (rx_naks)
  );

  // a dropped flit and a cycle's dropped chunks are added together
  logic [3:0] rx_dropped_events;

  assign rx_dropped_events = 4'(ev_rx_dropped_flit) + 4'(ev_rx_dropped_chunks);

  clock_gate u_rx_dropped_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_rx_errors || ev_rx_dropped_flit || ev_rx_dropped_chunks != 3'd0),
    .test_enable (scan_en),
    .gclk        (rx_dropped_clk)
  );

  tl_regs_counter #(
    .EVENT_BITS(4)
  ) u_rx_dropped (
    .clk    (rx_dropped_clk),
    .rst_n  (rst_n),
    .clear  (clear_rx_errors),
    .events (rx_dropped_events),
    .count  (rx_dropped)
  );

  clock_gate u_tx_replays_nak_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_tx_replays || ev_tx_replay_nak),
    .test_enable (scan_en),
    .gclk        (tx_replays_nak_clk)
  );

  tl_regs_counter u_tx_replays_nak (
    .clk    (tx_replays_nak_clk),
    .rst_n  (rst_n),
    .clear  (clear_tx_replays),
    .events (ev_tx_replay_nak),
    .count  (tx_replays_nak)
  );

  clock_gate u_tx_replays_timeout_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_tx_replays || ev_tx_replay_timeout),
    .test_enable (scan_en),
    .gclk        (tx_replays_timeout_clk)
  );

  tl_regs_counter u_tx_replays_timeout (
    .clk    (tx_replays_timeout_clk),
    .rst_n  (rst_n),
    .clear  (clear_tx_replays),
    .events (ev_tx_replay_timeout),
    .count  (tx_replays_timeout)
  );

  // stepping byte of the ID register
  logic [7:0] stepping;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_stepping
    stepping_tie #(
      .VALUE(STEPPING[bit_index])
    ) u_tie (
      .value(stepping[bit_index])
    );
  end

  // read mux
  always_comb begin
    case (access_addr)
      ADDR_ID:             read_value = {BLOCK_ID, stepping};
      ADDR_RX_TEMPLATE_EN: read_value = {16'd0, cfg_rx_template_en};
      ADDR_TX_TEMPLATE_EN: read_value = {16'd0, cfg_tx_template_en};
      ADDR_CMD_CREDITS:    read_value = {26'd0, cmd_credits};
      ADDR_WR_CREDITS:     read_value = {24'd0, wr_credits};
      ADDR_REPLAY_WINDOW:  read_value = {25'd0, replay_window};
      ADDR_REPLAY_LIMIT:   read_value = {28'd0, cfg_replay_limit};
      ADDR_REPLAY_TIMEOUT: read_value = {16'd0, cfg_replay_timeout};
      ADDR_ECC_INJECT:     read_value = {26'd0, cfg_inject};
      ADDR_STATUS:         read_value = {31'd0, link_error};
      ADDR_TABLE_ECC:      read_value = {table_uncorrected, table_corrected};
      ADDR_WDB_ECC:        read_value = {wdb_uncorrected, wdb_corrected};
      ADDR_RDB_ECC:        read_value = {rdb_uncorrected, rdb_corrected};
      ADDR_RX_ERRORS:      read_value = {rx_dropped, rx_naks};
      ADDR_TX_REPLAYS:     read_value = {tx_replays_timeout, tx_replays_nak};
      default:             read_value = 32'd0;
    endcase
  end

endmodule
