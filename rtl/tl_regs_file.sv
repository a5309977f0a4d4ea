module tl_regs_file (
  input  logic        clk,
  input  logic        rst_n,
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

  input  logic        ev_table_corrected,
  input  logic        ev_table_uncorrected,
  input  logic        ev_wdb_corrected,
  input  logic        ev_wdb_uncorrected,
  input  logic        ev_rdb_corrected,
  input  logic        ev_rdb_uncorrected,
  input  logic        ev_rx_nak,
  input  logic        ev_rx_dropped_flit,
  input  logic        ev_rx_dropped_chunk,
  input  logic        ev_tx_replay_nak,
  input  logic        ev_tx_replay_timeout,
  input  logic        ev_link_error
);

  localparam logic [31:0] BLOCK_ID = 32'h4B50_0100;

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rx_template_en <= 16'hFFFF;
      cfg_tx_template_en <= 16'hFFFF;
    end else begin
      if (write_rx_template_en)
        cfg_rx_template_en <= access_wdata;
      if (write_tx_template_en)
        cfg_tx_template_en <= access_wdata;
    end
  end

  // credit grants and replay window
  // the written value is read back and the clamped copy drives the core, both loaded by
  // the same write
  logic [5:0] cmd_credits;
  logic [7:0] wr_credits;
  logic [6:0] replay_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credits <= 6'd32;
      cfg_cmd_credits <= 6'd32;
    end else if (write_cmd_credits) begin
      cmd_credits <= access_wdata[5:0];
      cfg_cmd_credits <= access_wdata[5:0] > 6'd32 ? 6'd32 : access_wdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credits <= 8'd128;
      cfg_wr_credits <= 8'd128;
    end else if (write_wr_credits) begin
      wr_credits <= access_wdata[7:0];
      cfg_wr_credits <= access_wdata[7:0] > 8'd128 ? 8'd128 : access_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_window <= 7'd64;
      cfg_replay_window <= 7'd64;
    end else if (write_replay_window) begin
      replay_window <= access_wdata[6:0];
      cfg_replay_window <= access_wdata[6:0] == 7'd0 || access_wdata[6:0] > 7'd64 ? 7'd64 : access_wdata[6:0];
    end
  end

  // replay limit and time-out
  // a time-out of 0 is passed on unchanged and stands for 65536 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_replay_limit <= 4'd4;
      cfg_replay_timeout <= 16'd512;
    end else begin
      if (write_replay_limit)
        cfg_replay_limit <= access_wdata[3:0];
      if (write_replay_timeout)
        cfg_replay_timeout <= access_wdata;
    end
  end

  // error injection
  // a write in the cycle of an inject_taken pulse wins, so a bit written as one stays set
  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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

  tl_regs_counter u_table_corrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_table_ecc),
    .event_a (ev_table_corrected),
    .event_b (1'b0),
    .count   (table_corrected)
  );

  tl_regs_counter u_table_uncorrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_table_ecc),
    .event_a (ev_table_uncorrected),
    .event_b (1'b0),
    .count   (table_uncorrected)
  );

  tl_regs_counter u_wdb_corrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_wdb_ecc),
    .event_a (ev_wdb_corrected),
    .event_b (1'b0),
    .count   (wdb_corrected)
  );

  tl_regs_counter u_wdb_uncorrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_wdb_ecc),
    .event_a (ev_wdb_uncorrected),
    .event_b (1'b0),
    .count   (wdb_uncorrected)
  );

  tl_regs_counter u_rdb_corrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_rdb_ecc),
    .event_a (ev_rdb_corrected),
    .event_b (1'b0),
    .count   (rdb_corrected)
  );

  tl_regs_counter u_rdb_uncorrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_rdb_ecc),
    .event_a (ev_rdb_uncorrected),
    .event_b (1'b0),
    .count   (rdb_uncorrected)
  );

  tl_regs_counter u_rx_naks (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_rx_errors),
    .event_a (ev_rx_nak),
    .event_b (1'b0),
    .count   (rx_naks)
  );

  tl_regs_counter u_rx_dropped (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_rx_errors),
    .event_a (ev_rx_dropped_flit),
    .event_b (ev_rx_dropped_chunk),
    .count   (rx_dropped)
  );

  tl_regs_counter u_tx_replays_nak (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_tx_replays),
    .event_a (ev_tx_replay_nak),
    .event_b (1'b0),
    .count   (tx_replays_nak)
  );

  tl_regs_counter u_tx_replays_timeout (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear_tx_replays),
    .event_a (ev_tx_replay_timeout),
    .event_b (1'b0),
    .count   (tx_replays_timeout)
  );

  // read mux
  always_comb begin
    case (access_addr)
      ADDR_ID:             read_value = BLOCK_ID;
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
