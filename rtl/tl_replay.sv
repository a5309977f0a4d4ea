module tl_replay (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flit_valid,
  output logic [7:0]   flit_seq,
  input  logic [511:0] write_flit,

  input  logic         tx_ack_valid,
  input  logic         tx_ack_nak,
  input  logic [7:0]   tx_ack_seq,

  input  logic [6:0]   cfg_replay_window,
  input  logic [3:0]   cfg_replay_limit,
  input  logic [15:0]  cfg_replay_timeout,

  input  logic         skid_room,
  output logic         window_room_idle,
  output logic         window_room_pick,
  output logic         replay_busy_next,
  output logic         replay_read,

  output logic         replay_valid,
  output logic [511:0] replay_flit,
  output logic [7:0]   replay_seq,

  output logic         ev_replay_nak,
  output logic         ev_replay_timeout,
  output logic         ev_link_error
);

  // sequence state
  logic [7:0] next_seq;
  logic [7:0] oldest;
  logic [7:0] unacked;

  assign flit_seq = next_seq;
  assign unacked = next_seq - oldest;

  // window, counting the flit in the slot mux and the one being chosen
  logic [8:0] in_use;

  assign in_use = {1'b0, unacked} + {8'b0, flit_valid};
  assign window_room_idle = in_use < {2'b0, cfg_replay_window};
  assign window_room_pick = in_use + 9'd1 < {2'b0, cfg_replay_window};

  // acknowledgements inside the window
  logic [7:0] ack_offset;
  logic       ack_in_window;
  logic       ack_accept;
  logic       nak_accept;

  assign ack_offset = tx_ack_seq - oldest;
  assign ack_in_window = ack_offset < unacked;
  assign ack_accept = tx_ack_valid && !tx_ack_nak && ack_in_window;
  assign nak_accept = tx_ack_valid && tx_ack_nak && ack_in_window;

  // time-out, off while REPLAY_TIMEOUT is 0
  logic [15:0] timer;
  logic [15:0] timer_limit;
  logic        timeout_enable;
  logic        timeout;

  // The count runs on while the time-out is off, so the first time-out after a nonzero value is
  // written can come up to 65,536 cycles later than that value.
  assign timeout_enable = cfg_replay_timeout != 16'd0;
  assign timeout = timeout_enable && (unacked != 8'd0) && !(tx_ack_valid && ack_in_window) && timer == timer_limit;

  // replay start and repeat count
  logic       start;
  logic [7:0] start_seq;
  logic       repeat_same;
  logic [7:0] repeat_seq;
  logic       repeat_valid;
  logic [4:0] repeat_count;
  logic [4:0] repeat_count_d;

  assign start = nak_accept || timeout;
  assign start_seq = nak_accept ? tx_ack_seq : oldest;
  assign repeat_same = repeat_valid && repeat_seq == start_seq;
  assign repeat_count_d = repeat_same ? ((repeat_count == 5'd31) ? 5'd31 : repeat_count + 5'd1) : 5'd0;

  // replay sequencer
  logic       replaying;
  logic [7:0] replay_next;
  logic       write_pending;
  logic [5:0] write_index;
  logic       read_enable;
  logic       replay_done;

  assign read_enable = replaying && skid_room && !write_pending && replay_next != next_seq;
  assign replay_read = read_enable;

  // the replay ends with its last read, so that a new flit can follow the last replayed one without a gap
  assign replay_done = replaying && !flit_valid
                       && (read_enable ? replay_next + 8'd1 == next_seq : replay_next == next_seq);
  assign replay_busy_next = start || (replaying && !replay_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      oldest <= '0;
      timer <= '0;
      timer_limit <= 16'hFFFF;
      repeat_valid <= 1'b0;
      repeat_seq <= '0;
      repeat_count <= '0;
      replaying <= 1'b0;
      replay_next <= '0;
      write_pending <= 1'b0;
      write_index <= '0;
      replay_valid <= 1'b0;
      replay_seq <= '0;
      ev_replay_nak <= 1'b0;
      ev_replay_timeout <= 1'b0;
      ev_link_error <= 1'b0;
    end else begin
      if (flit_valid)
        next_seq <= next_seq + 8'd1;
      write_pending <= flit_valid;
      if (flit_valid)
        write_index <= next_seq[5:0];

      if (ack_accept)
        oldest <= tx_ack_seq + 8'd1;
      else if (nak_accept)
        oldest <= tx_ack_seq;

      timer_limit <= cfg_replay_timeout - 16'd1;
      if (unacked == 8'd0 || (tx_ack_valid && ack_in_window) || start)
        timer <= '0;
      else
        timer <= timer + 16'd1;

      if (ack_accept) begin
        repeat_valid <= 1'b0;
        repeat_count <= '0;
      end else if (start) begin
        repeat_valid <= 1'b1;
        repeat_seq <= start_seq;
        repeat_count <= repeat_count_d;
      end

      if (start) begin
        replaying <= 1'b1;
        replay_next <= start_seq;
      end else begin
        if (read_enable)
          replay_next <= replay_next + 8'd1;
        if (replay_done)
          replaying <= 1'b0;
      end
      replay_valid <= read_enable;
      if (read_enable)
        replay_seq <= replay_next;

      ev_replay_nak <= nak_accept;
      ev_replay_timeout <= timeout;
      ev_link_error <= start && repeat_same && {1'b0, repeat_count_d} > {2'b0, cfg_replay_limit};
    end
  end

  // replay buffer: lower and upper halves at seq[5:0]
  logic       ram_enable;
  logic [5:0] ram_addr;

  assign ram_enable = write_pending || read_enable;
  assign ram_addr = write_pending ? write_index : replay_next[5:0];

  sram_64x256 u_lower (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write_pending),
    .addr  (ram_addr),
    .wdata (write_flit[255:0]),
    .rdata (replay_flit[255:0])
  );

  sram_64x256 u_upper (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write_pending),
    .addr  (ram_addr),
    .wdata (write_flit[511:256]),
    .rdata (replay_flit[511:256])
  );

endmodule
