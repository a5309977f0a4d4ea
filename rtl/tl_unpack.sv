module tl_unpack #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   lrx_valid,
  output logic                   lrx_ready,
  input  logic [511:0]           lrx_flit,
  input  logic [7:0]             lrx_seq,
  input  logic                   lrx_ack_valid,
  input  logic                   lrx_ack_nak,
  input  logic [7:0]             lrx_ack_seq,

  output logic                   ltx_ack_valid,
  output logic                   ltx_ack_nak,
  output logic [7:0]             ltx_ack_seq,

  input  logic [15:0]            cfg_rx_template_en,
  input  logic [3:0]             bank_free_ge1,
  input  logic [3:0]             bank_free_ge2,

  output logic [LANES-1:0]       hdr_valid,
  output logic [LANES-1:0][63:0] hdr_cmd,
  output logic [LANES-1:0][1:0]  hdr_bank,
  output logic [6:0]             chunk_valid,
  output logic [6:0][63:0]       chunk_data,

  output logic                   host_credit_valid,
  output logic [7:0]             host_rsp_credits,
  output logic [7:0]             host_line_credits,
  output logic                   tx_ack_valid,
  output logic                   tx_ack_nak,
  output logic [7:0]             tx_ack_seq,

  output logic                   ev_rx_nak,
  output logic                   ev_rx_dropped_flit
);

  // port register and skid, two entries in a ring
  logic [1:0]            entry_valid;
  wire  [1:0][511:0]     entry_flit;
  logic [1:0]            entry_take;
  logic [1:0][2:0]       entry_headers;
  logic                  write_entry;
  logic                  read_entry;
  logic                  arrived;
  logic                  arrived_entry;
  logic                  transfer;

  assign transfer = lrx_valid & lrx_ready;

  // a free entry captures every cycle, so lrx_valid reaches only two flops and no gate enable
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] flit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry == 1'(i) && !entry_valid[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= lrx_flit;
    end

    assign entry_flit[i] = flit;
  end

  // sequence check in arrival order
  logic [7:0]  expected_seq;
  logic        nak_pending;
  logic [19:0] arrival_header;
  logic [7:0]  arrival_seq;
  logic [7:0]  seq_distance;
  logic        in_sequence;
  logic        gap;
  logic        template_enabled;
  logic        take_now;
  logic [2:0]  arrival_headers;

  // a copy of the header fields skips the entry mux on the way to the decode
  always_ff @(posedge clk) begin
    arrival_header <= lrx_flit[19:0];
    arrival_seq <= lrx_seq;
  end

  assign seq_distance = arrival_seq - expected_seq;
  assign in_sequence = seq_distance == 8'd0;
  assign gap = ~in_sequence & ~seq_distance[7];
  assign template_enabled = cfg_rx_template_en[arrival_header[3:0]];
  assign take_now = arrived & in_sequence & template_enabled;
  assign arrival_headers = tl_pkg::rx_c_slots(arrival_header[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
      nak_pending <= 1'b0;
      ltx_ack_valid <= 1'b0;
      ltx_ack_nak <= 1'b0;
      ltx_ack_seq <= '0;
      host_credit_valid <= 1'b0;
      ev_rx_nak <= 1'b0;
      ev_rx_dropped_flit <= 1'b0;
    end else begin
      ltx_ack_valid <= arrived;
      host_credit_valid <= take_now;
      ev_rx_nak <= arrived & gap & ~nak_pending;
      ev_rx_dropped_flit <= arrived & in_sequence & ~template_enabled;
      if (arrived) begin
        if (in_sequence) begin
          ltx_ack_nak <= 1'b0;
          ltx_ack_seq <= arrival_seq;
          expected_seq <= expected_seq + 8'd1;
          nak_pending <= 1'b0;
        end else if (gap && !nak_pending) begin
          ltx_ack_nak <= 1'b1;
          ltx_ack_seq <= expected_seq;
          nak_pending <= 1'b1;
        end else begin
          // later flits of a gap and duplicates repeat the last good number
          ltx_ack_nak <= 1'b0;
          ltx_ack_seq <= expected_seq - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      host_rsp_credits <= arrival_header[11:4];
      host_line_credits <= arrival_header[19:12];
    end
    if (arrived) begin
      entry_take[arrived_entry] <= take_now;
      entry_headers[arrived_entry] <= arrival_headers;
    end
  end

  // head of the skid
  logic [511:0] head_flit;
  logic         head_valid;
  logic         head_take;
  logic         head_new;
  logic [2:0]   head_headers;
  logic [1:0]   sent;

  assign head_flit = entry_flit[read_entry];
  assign head_valid = entry_valid[read_entry];
  // the flit that arrived at the last edge is decoded from the arrival copy
  assign head_new = arrived && arrived_entry == read_entry;
  assign head_take = head_new ? take_now : entry_take[read_entry];
  assign head_headers = head_new ? arrival_headers : entry_headers[read_entry];

  // bank choice: round robin over banks that can take one more entry
  logic [3:0]             bank_used;
  logic [1:0]             bank_pointer;
  logic [3:0]             available;
  logic [LANES-1:0][1:0]  lane_bank;
  logic [LANES-1:0]       lane_offered;
  logic [4:0]             reach;
  logic [4:0]             needed;
  logic                   head_done;

  assign available = bank_free_ge2 | (bank_free_ge1 & ~bank_used);

  always_comb begin
    logic [1:0] bank;
    int offered;
    offered = 0;
    lane_bank = '0;
    lane_offered = '0;
    for (int step = 0; step < 4; step++) begin
      bank = bank_pointer + 2'(step);
      if (available[bank] && offered < LANES) begin
        lane_bank[offered] = bank;
        lane_offered[offered] = 1'b1;
        offered++;
      end
    end
    // reach[k]: header k of the flit can go in this cycle; needed[k]: the flit has it
    reach = '0;
    needed = '0;
    for (int header = 0; header < 5; header++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (int'(sent) + lane == header && lane_offered[lane])
          reach[header] = 1'b1;
      if (header < int'(sent))
        reach[header] = 1'b1;
    end
    for (int header = 0; header < 5; header++)
      needed[header] = int'(head_headers) > header;
  end

  // a dropped flit leaves in one cycle, and take is the latest input here
  assign head_done = head_valid & (~head_take | ~|(needed & ~reach));

  // header lanes
  logic [3:0][63:0]       command_slot;
  logic [LANES-1:0]       lane_send;
  logic [3:0]             lane_bank_mask;
  logic [1:0]             next_pointer;
  logic [1:0]             sent_next;
  logic [LANES-1:0][63:0] lane_command;

  // lanes as if the flit is taken, so take_now selects the results at the end
  logic [LANES-1:0] lane_open;
  logic [3:0]       open_bank_mask;
  logic [1:0]       open_pointer;
  logic [1:0]       open_sent;

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      command_slot[slot] = head_flit[64*(slot+1) +: 64];
    open_bank_mask = '0;
    open_pointer = bank_pointer;
    open_sent = sent;
    lane_command = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_open[lane] = 1'b0;
      for (int header = lane; header < 4; header++)
        if (int'(sent) + lane == header)
          lane_open[lane] = head_valid & lane_offered[lane] & needed[header];
      if (lane_open[lane]) begin
        open_bank_mask[lane_bank[lane]] = 1'b1;
        open_pointer = lane_bank[lane] + 2'd1;
        open_sent = sent + 2'(lane) + 2'd1;
      end
      for (int slot = lane; slot < 4; slot++)
        if (int'(sent) + lane == slot)
          lane_command[lane] = command_slot[slot];
    end
    lane_send = head_take ? lane_open : '0;
    lane_bank_mask = head_take ? open_bank_mask : '0;
    next_pointer = head_take ? open_pointer : bank_pointer;
    sent_next = head_take ? open_sent : sent;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= '0;
      bank_used <= '0;
      bank_pointer <= '0;
      sent <= '0;
    end else begin
      hdr_valid <= lane_send;
      bank_used <= lane_bank_mask;
      bank_pointer <= next_pointer;
      sent <= head_done ? 2'd0 : sent_next;
    end
  end

  always_ff @(posedge clk) begin
    hdr_cmd <= lane_command;
    hdr_bank <= lane_bank;
  end

  // skid pointers and ready
  logic [1:0] held;

  assign held = 2'(entry_valid[0]) + 2'(entry_valid[1]);

  // Ready stays high while the skid can take a flit at the next edge, counting one
  // that may arrive now, so it falls only while a split flit holds the head.
  logic ready_always;
  logic ready_if_done;

  assign ready_always = (held == 2'd0) | (held == 2'd1 & ~lrx_ready);
  assign ready_if_done = (held == 2'd1) | (held == 2'd2 & ~lrx_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      arrived <= 1'b0;
      arrived_entry <= 1'b0;
      lrx_ready <= 1'b0;
    end else begin
      if (head_done)
        entry_valid[read_entry] <= 1'b0;
      if (transfer)
        entry_valid[write_entry] <= 1'b1;
      write_entry <= write_entry ^ transfer;
      read_entry <= read_entry ^ head_done;
      arrived <= transfer;
      arrived_entry <= write_entry;
      lrx_ready <= ready_always | (head_done & ready_if_done);
    end
  end

  // chunk steering, one edge after the last header part
  logic       chunk_pending;
  logic       chunk_entry;
  logic [2:0] chunk_shift;
  logic [2:0] chunk_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_pending <= 1'b0;
      chunk_valid <= '0;
    end else begin
      chunk_pending <= head_done & head_take & (tl_pkg::rx_d_slots(head_flit[3:0]) != 3'd0);
      for (int chunk = 0; chunk < 7; chunk++)
        chunk_valid[chunk] <= chunk_pending && chunk < int'(chunk_count);
    end
  end

  // loaded every cycle, since chunk_pending alone says which cycle counts
  always_ff @(posedge clk) begin
    chunk_entry <= read_entry;
    chunk_shift <= head_headers;
    chunk_count <= tl_pkg::rx_d_slots(head_flit[3:0]);
  end

  // the popped entry is not rewritten before this edge
  logic [511:0]     chunk_flit;
  logic [6:0][63:0] chunk_packed;

  assign chunk_flit = entry_flit[chunk_entry];

  always_comb begin
    chunk_packed = '0;
    for (int chunk = 0; chunk < 7; chunk++)
      for (int slot = chunk + 1; slot < 8 && slot <= chunk + 5; slot++)
        if (int'(chunk_shift) + chunk + 1 == slot)
          chunk_packed[chunk] = chunk_flit[64*slot +: 64];
  end

  always_ff @(posedge clk) begin
    chunk_data <= chunk_packed;
  end

  // host acknowledgements pass straight to the packer
  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_ack_valid <= 1'b0;
    else
      tx_ack_valid <= lrx_ack_valid;
  end

  always_ff @(posedge clk) begin
    tx_ack_nak <= lrx_ack_nak;
    tx_ack_seq <= lrx_ack_seq;
  end

endmodule
