module tl_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_issue,
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [8:0]   line_host_tag,
  input  logic [1:0]   line_index,
  input  logic         line_last,
  input  logic         line_error,
  output logic         stream_room,

  input  logic         wr_rsp_valid,
  input  logic [8:0]   wr_rsp_host_tag,
  input  logic         wr_rsp_error,
  output logic         rsp_room,

  input  logic         cmd_credit_return,
  input  logic         wr_credit_return,

  input  logic         host_credit_valid,
  input  logic [7:0]   host_rsp_credits,
  input  logic [7:0]   host_line_credits,

  input  logic         tx_ack_valid,
  input  logic         tx_ack_nak,
  input  logic [7:0]   tx_ack_seq,

  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [511:0] ltx_flit,
  output logic [7:0]   ltx_seq,

  input  logic [15:0]  cfg_tx_template_en,
  input  logic [6:0]   cfg_replay_window,
  input  logic [3:0]   cfg_replay_limit,
  input  logic [15:0]  cfg_replay_timeout,

  output logic         ev_replay_nak,
  output logic         ev_replay_timeout,
  output logic         ev_link_error
);

  localparam int STREAM_LINES = 6;
  localparam int LINE_BITS = $clog2(STREAM_LINES);

  logic [LINE_BITS-1:0] choice_line;
  logic                 choice_line_last;
  logic                 choice_next_last;
  logic                 chosen_valid;
  logic [3:0]           chosen_template;
  logic [2:0]           chosen_rsp_slots;
  logic [2:0]           chosen_stream_slots;
  logic [6:0][63:0]     slot_word;
  logic [6:0][10:0]     rsp_word;
  logic                 read_rsp_valid;
  logic [8:0]           read_rsp_tag;
  logic                 read_rsp_error;
  logic                 rsp_room_next;
  logic                 skid_room;
  logic                 skid_room_next;
  logic                 skid_room_one_next;
  logic                 credits_due_next;
  logic                 replay_busy_next;
  logic                 replay_read;
  logic                 window_room_idle;
  logic                 window_room_pick;
  logic [7:0]           flit_seq;
  logic [511:0]         last_flit;
  logic                 replay_valid;
  logic [511:0]         replay_flit;
  logic [7:0]           replay_seq;

  tl_tx_choice #(.LINES(STREAM_LINES)) u_choice (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_tx_template_en  (cfg_tx_template_en),
    .line_issue          (line_issue),
    .choice_line         (choice_line),
    .choice_line_last    (choice_line_last),
    .choice_next_last    (choice_next_last),
    .rsp_push_count      (2'(wr_rsp_valid) + 2'(read_rsp_valid)),
    .rsp_room_next       (rsp_room_next),
    .host_credit_valid   (host_credit_valid),
    .host_rsp_credits    (host_rsp_credits),
    .host_line_credits   (host_line_credits),
    .credits_due_next    (credits_due_next),
    .skid_room_next      (skid_room_next),
    .skid_room_one_next  (skid_room_one_next),
    .replay_busy_next    (replay_busy_next),
    .replay_read         (replay_read),
    .window_room_idle    (window_room_idle),
    .window_room_pick    (window_room_pick),
    .chosen_valid        (chosen_valid),
    .chosen_template     (chosen_template),
    .chosen_rsp_slots    (chosen_rsp_slots),
    .chosen_stream_slots (chosen_stream_slots)
  );

  tl_tx_stream #(.LINES(STREAM_LINES)) u_stream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .line_issue          (line_issue),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .line_host_tag       (line_host_tag),
    .line_index          (line_index),
    .line_last           (line_last),
    .line_error          (line_error),
    .stream_room         (stream_room),
    .choice_line         (choice_line),
    .choice_line_last    (choice_line_last),
    .choice_next_last    (choice_next_last),
    .chosen_valid        (chosen_valid),
    .chosen_rsp_slots    (chosen_rsp_slots),
    .chosen_stream_slots (chosen_stream_slots),
    .slot_word           (slot_word),
    .read_rsp_valid      (read_rsp_valid),
    .read_rsp_tag        (read_rsp_tag),
    .read_rsp_error      (read_rsp_error)
  );

  tl_tx_rsp u_rsp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (wr_rsp_valid),
    .write_tag        (wr_rsp_host_tag),
    .write_error      (wr_rsp_error),
    .read_valid       (read_rsp_valid),
    .read_tag         (read_rsp_tag),
    .read_error       (read_rsp_error),
    .chosen_valid     (chosen_valid),
    .chosen_rsp_slots (chosen_rsp_slots),
    .rsp_word         (rsp_word),
    .rsp_room         (rsp_room),
    .rsp_room_next    (rsp_room_next)
  );

  // credit returns for the next flit
  logic [7:0] cmd_due;
  logic [7:0] wr_due;
  logic [7:0] cmd_due_d;
  logic [7:0] wr_due_d;

  always_comb begin
    if (chosen_valid) begin
      cmd_due_d = 8'(cmd_credit_return);
      wr_due_d = 8'(wr_credit_return);
    end else begin
      cmd_due_d = (cmd_due == 8'hFF) ? cmd_due : cmd_due + 8'(cmd_credit_return);
      wr_due_d = (wr_due == 8'hFF) ? wr_due : wr_due + 8'(wr_credit_return);
    end
  end

  assign credits_due_next = (cmd_due_d != 8'd0) || (wr_due_d != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_due <= '0;
      wr_due <= '0;
    end else begin
      cmd_due <= cmd_due_d;
      wr_due <= wr_due_d;
    end
  end

  // slot mux
  logic [7:0][63:0] new_flit;

  always_comb begin
    new_flit[0] = {44'b0, wr_due, cmd_due, chosen_template};
    for (int k = 1; k < 8; k++) begin
      if (k <= 32'(chosen_rsp_slots))
        new_flit[k] = {53'b0, rsp_word[k - 1]};
      else if (k <= 32'(chosen_rsp_slots) + 32'(chosen_stream_slots))
        new_flit[k] = slot_word[k - 1];
      else
        new_flit[k] = '0;
    end
  end

  // new or replayed flit into the port register
  logic         in_valid;
  logic [511:0] in_flit;
  logic [7:0]   in_seq;

  assign in_valid = chosen_valid || replay_valid;
  assign in_flit = replay_valid ? replay_flit : new_flit;
  assign in_seq = replay_valid ? replay_seq : flit_seq;

  tl_tx_port u_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_flit            (in_flit),
    .in_seq             (in_seq),
    .ltx_valid          (ltx_valid),
    .ltx_ready          (ltx_ready),
    .ltx_flit           (ltx_flit),
    .ltx_seq            (ltx_seq),
    .skid_room          (skid_room),
    .skid_room_next     (skid_room_next),
    .skid_room_one_next (skid_room_one_next),
    .last_flit          (last_flit)
  );

  tl_replay u_replay (
    .clk                (clk),
    .rst_n              (rst_n),
    .flit_valid         (chosen_valid),
    .flit_seq           (flit_seq),
    .write_flit         (last_flit),
    .tx_ack_valid       (tx_ack_valid),
    .tx_ack_nak         (tx_ack_nak),
    .tx_ack_seq         (tx_ack_seq),
    .cfg_replay_window  (cfg_replay_window),
    .cfg_replay_limit   (cfg_replay_limit),
    .cfg_replay_timeout (cfg_replay_timeout),
    .skid_room          (skid_room),
    .window_room_idle   (window_room_idle),
    .window_room_pick   (window_room_pick),
    .replay_busy_next   (replay_busy_next),
    .replay_read        (replay_read),
    .replay_valid       (replay_valid),
    .replay_flit        (replay_flit),
    .replay_seq         (replay_seq),
    .ev_replay_nak      (ev_replay_nak),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_link_error      (ev_link_error)
  );

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(chosen_valid && replay_valid));
  end

endmodule
