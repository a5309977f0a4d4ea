module knickpoint_tl #(
  parameter int HEADER_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lrx_valid,
  output logic         lrx_ready,
  input  logic [511:0] lrx_flit,
  input  logic [7:0]   lrx_seq,
  input  logic         lrx_ack_valid,
  input  logic         lrx_ack_nak,
  input  logic [7:0]   lrx_ack_seq,

  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [511:0] ltx_flit,
  output logic [7:0]   ltx_seq,
  output logic         ltx_ack_valid,
  output logic         ltx_ack_nak,
  output logic [7:0]   ltx_ack_seq,

  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic [63:0]  mc_cmd_data,

  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [511:0] mc_wr_data,
  output logic [8:0]   mc_wr_tag,

  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [511:0] mc_rd_data,
  input  logic [8:0]   mc_rd_tag,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int L = HEADER_LANES;

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // configuration and events
  logic [15:0] cfg_rx_template_en;
  logic [15:0] cfg_tx_template_en;
  logic [5:0]  cfg_cmd_credits;
  logic [7:0]  cfg_wr_credits;
  logic [6:0]  cfg_replay_window;
  logic [3:0]  cfg_replay_limit;
  logic [15:0] cfg_replay_timeout;
  logic [5:0]  cfg_inject;
  logic [5:0]  inject_taken;

  logic [1:0] ev_table_corrected;
  logic [1:0] ev_table_uncorrected;
  logic ev_wdb_corrected;
  logic ev_wdb_uncorrected;
  logic ev_rdb_corrected;
  logic ev_rdb_uncorrected;
  logic ev_rx_nak;
  logic ev_rx_dropped_flit;
  logic [2:0] ev_rx_dropped_chunks;
  logic ev_tx_replay_nak;
  logic ev_tx_replay_timeout;
  logic ev_link_error_replay;

  // receive headers and chunks
  logic [L-1:0]        hdr_valid;
  logic [L-1:0][63:0]  hdr_cmd;
  logic [L-1:0][1:0]   hdr_bank;
  logic [3:0]          bank_free_ge1;
  logic [3:0]          bank_free_ge2;
  logic [6:0]          chunk_valid;
  logic [6:0][63:0]    chunk_data;

  // host credit returns and acknowledgements
  logic                host_credit_valid;
  logic [7:0]          host_rsp_credits;
  logic [7:0]          host_line_credits;
  logic                tx_ack_valid;
  logic                tx_ack_nak;
  logic [7:0]          tx_ack_seq;

  // write path
  logic [L-1:0]        wr_alloc_valid;
  logic [L-1:0][8:0]   wr_alloc_tag;
  logic [L-1:0][1:0]   wr_alloc_len;
  logic                wr_cmd_issued;
  logic                wr_done_valid;
  logic [8:0]          wr_done_tag;
  logic                wr_done_error;
  logic                wr_credit_return;

  // read path
  logic                rd_lookup_valid;
  logic [8:0]          rd_lookup_tag;
  logic                rd_info_valid;
  logic [8:0]          rd_info_host_tag;
  logic [1:0]          rd_info_line;
  logic                rd_info_last;
  logic                rd_info_error;
  logic                rdb_line_release;
  logic                line_issue;
  logic                line_valid;
  logic [511:0]        line_data;
  logic [8:0]          line_host_tag;
  logic [1:0]          line_index;
  logic                line_last;
  logic                line_error;
  logic                stream_room;

  // responses and command credits
  logic                wr_rsp_valid;
  logic [8:0]          wr_rsp_host_tag;
  logic                wr_rsp_error;
  logic                rsp_room;
  logic                cmd_credit_return;

  tl_unpack #(.LANES(L)) u_unpack (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lrx_valid           (lrx_valid),
    .lrx_ready           (lrx_ready),
    .lrx_flit            (lrx_flit),
    .lrx_seq             (lrx_seq),
    .lrx_ack_valid       (lrx_ack_valid),
    .lrx_ack_nak         (lrx_ack_nak),
    .lrx_ack_seq         (lrx_ack_seq),
    .ltx_ack_valid       (ltx_ack_valid),
    .ltx_ack_nak         (ltx_ack_nak),
    .ltx_ack_seq         (ltx_ack_seq),
    .cfg_rx_template_en  (cfg_rx_template_en),
    .bank_free_ge1       (bank_free_ge1),
    .bank_free_ge2       (bank_free_ge2),
    .hdr_valid           (hdr_valid),
    .hdr_cmd             (hdr_cmd),
    .hdr_bank            (hdr_bank),
    .chunk_valid         (chunk_valid),
    .chunk_data          (chunk_data),
    .host_credit_valid   (host_credit_valid),
    .host_rsp_credits    (host_rsp_credits),
    .host_line_credits   (host_line_credits),
    .tx_ack_valid        (tx_ack_valid),
    .tx_ack_nak          (tx_ack_nak),
    .tx_ack_seq          (tx_ack_seq),
    .ev_rx_nak           (ev_rx_nak),
    .ev_rx_dropped_flit  (ev_rx_dropped_flit)
  );

  tl_cmd_table #(.LANES(L)) u_cmd_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_cmd             (hdr_cmd),
    .hdr_bank            (hdr_bank),
    .bank_free_ge1       (bank_free_ge1),
    .bank_free_ge2       (bank_free_ge2),
    .mc_cmd_valid        (mc_cmd_valid),
    .mc_cmd_ready        (mc_cmd_ready),
    .mc_cmd_data         (mc_cmd_data),
    .wr_alloc_valid      (wr_alloc_valid),
    .wr_alloc_tag        (wr_alloc_tag),
    .wr_alloc_len        (wr_alloc_len),
    .wr_cmd_issued       (wr_cmd_issued),
    .wr_done_valid       (wr_done_valid),
    .wr_done_tag         (wr_done_tag),
    .wr_done_error       (wr_done_error),
    .rd_lookup_valid     (rd_lookup_valid),
    .rd_lookup_tag       (rd_lookup_tag),
    .rd_info_valid       (rd_info_valid),
    .rd_info_host_tag    (rd_info_host_tag),
    .rd_info_line        (rd_info_line),
    .rd_info_last        (rd_info_last),
    .rd_info_error       (rd_info_error),
    .rdb_line_release    (rdb_line_release),
    .wr_rsp_valid        (wr_rsp_valid),
    .wr_rsp_host_tag     (wr_rsp_host_tag),
    .wr_rsp_error        (wr_rsp_error),
    .rsp_room            (rsp_room),
    .cmd_credit_return   (cmd_credit_return),
    .cfg_cmd_credits     (cfg_cmd_credits),
    .cfg_inject          (cfg_inject[1:0]),
    .inject_taken        (inject_taken[1:0]),
    .ev_corrected        (ev_table_corrected),
    .ev_uncorrected      (ev_table_uncorrected)
  );

  tl_wdb #(.LANES(L)) u_wdb (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .chunk_valid         (chunk_valid),
    .chunk_data          (chunk_data),
    .wr_alloc_valid      (wr_alloc_valid),
    .wr_alloc_tag        (wr_alloc_tag),
    .wr_alloc_len        (wr_alloc_len),
    .wr_cmd_issued       (wr_cmd_issued),
    .mc_wr_valid         (mc_wr_valid),
    .mc_wr_ready         (mc_wr_ready),
    .mc_wr_data          (mc_wr_data),
    .mc_wr_tag           (mc_wr_tag),
    .wr_done_valid       (wr_done_valid),
    .wr_done_tag         (wr_done_tag),
    .wr_done_error       (wr_done_error),
    .wr_credit_return    (wr_credit_return),
    .cfg_wr_credits      (cfg_wr_credits),
    .cfg_inject          (cfg_inject[3:2]),
    .inject_taken        (inject_taken[3:2]),
    .ev_corrected        (ev_wdb_corrected),
    .ev_uncorrected      (ev_wdb_uncorrected),
    .ev_dropped_chunks   (ev_rx_dropped_chunks)
  );

  tl_rdb u_rdb (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mc_rd_valid         (mc_rd_valid),
    .mc_rd_ready         (mc_rd_ready),
    .mc_rd_data          (mc_rd_data),
    .mc_rd_tag           (mc_rd_tag),
    .rd_lookup_valid     (rd_lookup_valid),
    .rd_lookup_tag       (rd_lookup_tag),
    .rd_info_valid       (rd_info_valid),
    .rd_info_host_tag    (rd_info_host_tag),
    .rd_info_line        (rd_info_line),
    .rd_info_last        (rd_info_last),
    .rd_info_error       (rd_info_error),
    .rdb_line_release    (rdb_line_release),
    .line_issue          (line_issue),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .line_host_tag       (line_host_tag),
    .line_index          (line_index),
    .line_last           (line_last),
    .line_error          (line_error),
    .stream_room         (stream_room),
    .cfg_inject          (cfg_inject[5:4]),
    .inject_taken        (inject_taken[5:4]),
    .ev_corrected        (ev_rdb_corrected),
    .ev_uncorrected      (ev_rdb_uncorrected)
  );

  tl_pack u_pack (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .line_issue          (line_issue),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .line_host_tag       (line_host_tag),
    .line_index          (line_index),
    .line_last           (line_last),
    .line_error          (line_error),
    .stream_room         (stream_room),
    .wr_rsp_valid        (wr_rsp_valid),
    .wr_rsp_host_tag     (wr_rsp_host_tag),
    .wr_rsp_error        (wr_rsp_error),
    .rsp_room            (rsp_room),
    .cmd_credit_return   (cmd_credit_return),
    .wr_credit_return    (wr_credit_return),
    .host_credit_valid   (host_credit_valid),
    .host_rsp_credits    (host_rsp_credits),
    .host_line_credits   (host_line_credits),
    .tx_ack_valid        (tx_ack_valid),
    .tx_ack_nak          (tx_ack_nak),
    .tx_ack_seq          (tx_ack_seq),
    .ltx_valid           (ltx_valid),
    .ltx_ready           (ltx_ready),
    .ltx_flit            (ltx_flit),
    .ltx_seq             (ltx_seq),
    .cfg_tx_template_en  (cfg_tx_template_en),
    .cfg_replay_window   (cfg_replay_window),
    .cfg_replay_limit    (cfg_replay_limit),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .ev_replay_nak       (ev_tx_replay_nak),
    .ev_replay_timeout   (ev_tx_replay_timeout),
    .ev_link_error       (ev_link_error_replay)
  );

  tl_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .reg_req              (reg_req),
    .reg_ack              (reg_ack),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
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
    .ev_link_error        (ev_link_error_replay | (ev_table_uncorrected != 2'd0))
  );

  tl_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
