module tl_cmd_table #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       hdr_valid,
  input  logic [LANES-1:0][63:0] hdr_cmd,
  input  logic [LANES-1:0][1:0]  hdr_bank,
  output logic [3:0]             bank_free_ge1,
  output logic [3:0]             bank_free_ge2,

  output logic                   mc_cmd_valid,
  input  logic                   mc_cmd_ready,
  output logic [63:0]            mc_cmd_data,

  output logic [LANES-1:0]       wr_alloc_valid,
  output logic [LANES-1:0][8:0]  wr_alloc_tag,
  output logic [LANES-1:0][1:0]  wr_alloc_len,
  output logic                   wr_cmd_issued,
  input  logic                   wr_done_valid,
  input  logic [8:0]             wr_done_tag,
  input  logic                   wr_done_error,

  input  logic                   rd_lookup_valid,
  input  logic [8:0]             rd_lookup_tag,
  output logic                   rd_info_valid,
  output logic [8:0]             rd_info_host_tag,
  output logic [1:0]             rd_info_line,
  output logic                   rd_info_last,
  output logic                   rd_info_error,
  input  logic                   rdb_line_release,

  output logic                   wr_rsp_valid,
  output logic [8:0]             wr_rsp_host_tag,
  output logic                   wr_rsp_error,
  input  logic                   rsp_room,
  output logic                   cmd_credit_return,

  input  logic [5:0]             cfg_cmd_credits,
  input  logic [1:0]             cfg_inject,
  output logic [1:0]             inject_taken,
  output logic [1:0]             ev_corrected,
  output logic [1:0]             ev_uncorrected
);

  // command word: write, len, mem_tag, addr as in mc_cmd_data[51:0]
  localparam int CMD_BITS = 52;

  // lanes to banks
  logic [3:0]                    free_valid;
  logic [3:0][6:0]               free_row;
  logic [3:0]                    bank_alloc;
  logic [3:0][51:0]              bank_command;
  logic [LANES-1:0][8:0]         lane_tag;
  logic [LANES-1:0][CMD_BITS-1:0] lane_cmd;
  logic [2:0]                    alloc_count;

  always_comb begin
    bank_alloc = '0;
    bank_command = '0;
    alloc_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tag[lane] = {hdr_bank[lane], free_row[hdr_bank[lane]]};
      lane_cmd[lane] = {hdr_cmd[lane][51:12], lane_tag[lane], hdr_cmd[lane][2:0]};
      alloc_count = alloc_count + 3'(hdr_valid[lane]);
      if (hdr_valid[lane]) begin
        bank_alloc[hdr_bank[lane]] = 1'b1;
        bank_command[hdr_bank[lane]] = hdr_cmd[lane][51:0];
      end
    end
  end

  // free lists
  logic [3:0]      release_valid;
  logic [3:0][6:0] release_row;

  for (genvar bank = 0; bank < 4; bank++) begin : g_free
    tl_rx_free_list u_free (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .take          (bank_alloc[bank]),
      .release_valid (release_valid[bank]),
      .release_row   (release_row[bank]),
      .row_valid     (free_valid[bank]),
      .row           (free_row[bank]),
      .free_ge1      (bank_free_ge1[bank]),
      .free_ge2      (bank_free_ge2[bank])
    );
  end

  // table write stage
  logic [3:0]       table_write;
  logic [3:0][6:0]  table_row;
  logic [3:0][56:0] table_entry;
  logic [3:0][63:0] table_code;
  logic [3:0][1:0]  table_flip;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    logic        entry_clk;
    logic [6:0]  row_held;
    logic [56:0] entry_held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_alloc[bank]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_held <= free_row[bank];
      entry_held <= {5'd0, bank_command[bank]};
    end

    assign table_row[bank] = row_held;
    assign table_entry[bank] = entry_held;

    secded_64_57_enc u_enc (
      .data (table_entry[bank]),
      .code (table_code[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_write <= '0;
    else
      table_write <= bank_alloc;
  end

  // error injection into the lowest bank written
  always_comb begin
    logic claimed;
    claimed = 1'b0;
    table_flip = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (table_write[bank] && !claimed) begin
        table_flip[bank][0] = cfg_inject[0] | cfg_inject[1];
        table_flip[bank][1] = cfg_inject[1];
        claimed = 1'b1;
      end
    end
    inject_taken[1] = cfg_inject[1] & (|table_write);
    inject_taken[0] = cfg_inject[0] & ~cfg_inject[1] & (|table_write);
  end

  // read port select: read lookups first, write completions second
  logic [1:0]       lookup_bank;
  logic [3:0]       pending_valid;
  logic [3:0][6:0]  pending_row;
  logic [3:0]       pending_take;
  logic [1:0]       pending_pointer;
  logic [1:0]       pending_bank;
  logic             complete_issue;
  logic [8:0]       complete_tag;
  logic             complete_room;
  logic [3:0]       bank_read;
  logic [3:0][6:0]  bank_read_row;
  logic [3:0][63:0] bank_data;

  assign lookup_bank = rd_lookup_tag[8:7];

  // Completed writes are taken from the pending sets into a two-entry queue on held
  // state alone, so that the read lookup, which arrives late, only gates the issue.
  logic [1:0]      ready_count;
  logic            ready_write;
  logic            ready_read;
  logic [1:0][8:0] ready_tag;
  logic            ready_take;

  always_comb begin
    logic [1:0] candidate;
    pending_bank = pending_pointer;
    for (int step = 3; step >= 0; step--) begin
      candidate = pending_pointer + 2'(step);
      if (pending_valid[candidate])
        pending_bank = candidate;
    end
    ready_take = (ready_count != 2'd2) & (|pending_valid);
    pending_take = '0;
    pending_take[pending_bank] = ready_take;
  end

  assign complete_tag = ready_tag[ready_read];
  assign complete_issue = (ready_count != 2'd0) & complete_room
                        & ~(rd_lookup_valid && lookup_bank == complete_tag[8:7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      ready_write <= 1'b0;
      ready_read <= 1'b0;
      pending_pointer <= '0;
    end else begin
      ready_count <= ready_count + 2'(ready_take) - 2'(complete_issue);
      if (ready_take) begin
        ready_write <= ~ready_write;
        pending_pointer <= pending_bank + 2'd1;
      end
      if (complete_issue)
        ready_read <= ~ready_read;
    end
  end

  logic ready_clk;

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (ready_take),
    .test_enable (scan_en),
    .gclk        (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_tag[ready_write] <= {pending_bank, pending_row[pending_bank]};
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = (complete_issue && complete_tag[8:7] == 2'(bank))
                      | (rd_lookup_valid && lookup_bank == 2'(bank));
      bank_read_row[bank] = (rd_lookup_valid && lookup_bank == 2'(bank)) ? rd_lookup_tag[6:0] : complete_tag[6:0];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    regfile_128x64 u_bank (
      .clk   (clk),
      .wen   (table_write[bank]),
      .waddr (table_row[bank]),
      .wdata (table_code[bank] ^ {62'd0, table_flip[bank]}),
      .ren   (bank_read[bank]),
      .raddr (bank_read_row[bank]),
      .rdata (bank_data[bank])
    );

    tl_rx_row_set #(.RESET_FULL(1'b0)) u_pending (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .insert_valid (wr_done_valid && wr_done_tag[8:7] == 2'(bank)),
      .insert_row   (wr_done_tag[6:0]),
      .take         (pending_take[bank]),
      .first_valid  (pending_valid[bank]),
      .first_row    (pending_row[bank])
    );
  end

  // per-entry progress beside the table, read and counted during the table read
  logic       read_stage;
  logic [8:0] read_stage_tag;
  logic       complete_stage;
  logic [8:0] complete_stage_tag;
  logic [1:0] line_count;
  logic       complete_drain_error;

  tl_rx_progress u_progress (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear_valid (table_write),
    .clear_row   (table_row),
    .line_valid  (read_stage),
    .line_tag    (read_stage_tag),
    .line_count  (line_count),
    .done_valid  (wr_done_valid),
    .done_tag    (wr_done_tag),
    .done_error  (wr_done_error),
    .query_tag   (complete_stage_tag),
    .query_error (complete_drain_error)
  );

  // lookups in flight during the table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      complete_stage <= 1'b0;
    end else begin
      read_stage <= rd_lookup_valid;
      complete_stage <= complete_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_tag <= rd_lookup_tag;
    complete_stage_tag <= complete_tag;
  end

  // Every bank's word is checked as it leaves the macro and the lookups pick the
  // checked result, to keep the bank select off the syndrome path.
  logic [3:0][56:0] bank_entry;
  logic [3:0]       bank_corrected;
  logic [3:0]       bank_uncorrected;

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    secded_64_57_dec u_check (
      .code        (bank_data[bank]),
      .data        (bank_entry[bank]),
      .corrected   (bank_corrected[bank]),
      .uncorrected (bank_uncorrected[bank])
    );
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] read_entry;
  logic [56:0] complete_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_corrected;
  logic        read_uncorrected;
  logic        complete_corrected;
  logic        complete_uncorrected;
  logic        read_last;

  assign read_entry = bank_entry[read_stage_tag[8:7]];
  assign read_corrected = bank_corrected[read_stage_tag[8:7]];
  assign read_uncorrected = bank_uncorrected[read_stage_tag[8:7]];
  assign complete_entry = bank_entry[complete_stage_tag[8:7]];
  assign complete_corrected = bank_corrected[complete_stage_tag[8:7]];
  assign complete_uncorrected = bank_uncorrected[complete_stage_tag[8:7]];

  // The length compare is made for each correction the check can apply, and the
  // correction picks one, because this path ends the table read.
  logic [1:0] raw_length;
  logic [1:0] length_flip;
  logic       last_as_read;
  logic       last_low_flipped;
  logic       last_high_flipped;

  assign raw_length = bank_data[read_stage_tag[8:7]][2:1];
  assign length_flip = read_entry[2:1] ^ raw_length;
  assign last_as_read = line_count == raw_length;
  assign last_low_flipped = line_count == (raw_length ^ 2'b01);
  assign last_high_flipped = line_count == (raw_length ^ 2'b10);
  assign read_last = length_flip[0] ? last_low_flipped
                   : length_flip[1] ? last_high_flipped
                   : last_as_read;

  logic info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gclk        (info_clk)
  );

  always_ff @(posedge info_clk) begin
    rd_info_host_tag <= read_entry[11:3];
    rd_info_line <= line_count;
    rd_info_last <= read_last;
    rd_info_error <= read_uncorrected;
  end

  // write responses wait here for room in the response queue
  logic [1:0]      response_count;
  logic            response_write;
  logic            response_read;
  logic [1:0][9:0] response_buffer;
  logic            response_pop;

  assign response_pop = (response_count != 2'd0) & rsp_room;
  assign complete_room = 3'(response_count) + 3'(complete_stage) - 3'(response_pop) <= 3'd1;

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (complete_stage),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    response_buffer[response_write] <= {complete_entry[11:3], complete_drain_error | complete_uncorrected};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
      response_write <= 1'b0;
      response_read <= 1'b0;
      wr_rsp_valid <= 1'b0;
    end else begin
      response_count <= response_count + 2'(complete_stage) - 2'(response_pop);
      if (complete_stage)
        response_write <= ~response_write;
      if (response_pop)
        response_read <= ~response_read;
      wr_rsp_valid <= response_pop;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_pop),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    {wr_rsp_host_tag, wr_rsp_error} <= response_buffer[response_read];
  end

  // releases and error events, one edge after the check
  logic       read_release;
  logic [8:0] read_release_tag;
  logic       complete_release;
  logic [8:0] complete_release_tag;
  logic       read_event_corrected;
  logic       read_event_uncorrected;
  logic       complete_event_corrected;
  logic       complete_event_uncorrected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_info_valid <= 1'b0;
      read_release <= 1'b0;
      complete_release <= 1'b0;
      read_event_corrected <= 1'b0;
      read_event_uncorrected <= 1'b0;
      complete_event_corrected <= 1'b0;
      complete_event_uncorrected <= 1'b0;
    end else begin
      rd_info_valid <= read_stage;
      read_release <= read_stage & read_last;
      complete_release <= complete_stage;
      read_event_corrected <= read_stage & read_corrected;
      read_event_uncorrected <= read_stage & read_uncorrected;
      complete_event_corrected <= complete_stage & complete_corrected;
      complete_event_uncorrected <= complete_stage & complete_uncorrected;
    end
  end

  always_ff @(posedge clk) begin
    read_release_tag <= read_stage_tag;
    complete_release_tag <= complete_stage_tag;
  end

  always_comb begin
    release_valid = '0;
    release_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (read_release && read_release_tag[8:7] == 2'(bank)) begin
        release_valid[bank] = 1'b1;
        release_row[bank] = read_release_tag[6:0];
      end
      if (complete_release && complete_release_tag[8:7] == 2'(bank)) begin
        release_valid[bank] = 1'b1;
        release_row[bank] = complete_release_tag[6:0];
      end
    end
  end

  // both checks can report in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_corrected <= '0;
      ev_uncorrected <= '0;
    end else begin
      ev_corrected <= 2'(read_event_corrected) + 2'(complete_event_corrected);
      ev_uncorrected <= 2'(read_event_uncorrected) + 2'(complete_event_uncorrected);
    end
  end

  // command queue and bypass into the port
  logic                queue_head_valid;
  logic [CMD_BITS-1:0] queue_head;
  logic [CMD_BITS-1:0] next_cmd;
  logic                next_valid;
  logic                next_allowed;
  logic                port_room;
  logic                port_push;
  logic                queue_pop;
  logic [3:0]          lines_ge;

  assign next_cmd = queue_head_valid ? queue_head : lane_cmd[0];
  assign next_valid = queue_head_valid | hdr_valid[0];
  assign next_allowed = next_cmd[0] | lines_ge[next_cmd[2:1]];
  assign port_push = next_valid & next_allowed & port_room;
  assign queue_pop = port_push;

  tl_rx_cmd_queue #(.LANES(LANES), .WIDTH(CMD_BITS)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_data  (lane_cmd),
    .push_count (alloc_count),
    .pop        (queue_pop),
    .head_valid (queue_head_valid),
    .head_data  (queue_head)
  );

  logic issued;
  logic issued_write;

  tl_rx_cmd_port u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (port_push),
    .push_data    (next_cmd),
    .room         (port_room),
    .mc_cmd_ready (mc_cmd_ready),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .issued       (issued),
    .issued_write (issued_write)
  );

  assign wr_cmd_issued = issued_write;

  // read-buffer lines reserved before a read leaves; every outcome of the late
  // issue decision is computed from held state first
  logic [7:0]      lines_free;
  logic [7:0]      lines_next;
  logic [4:0][7:0] lines_option;
  logic [4:0][3:0] lines_option_ge;
  logic [2:0]      lines_taken;

  always_comb begin
    for (int taken = 0; taken < 5; taken++) begin
      lines_option[taken] = lines_free + 8'(rdb_line_release) - 8'(taken);
      for (int lines = 0; lines < 4; lines++)
        lines_option_ge[taken][lines] = lines_option[taken] > 8'(lines);
    end
    lines_taken = (port_push && !next_cmd[0]) ? 3'(next_cmd[2:1]) + 3'd1 : 3'd0;
    lines_next = lines_option[lines_taken];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_free <= 8'(tl_pkg::BUFFER_LINES);
      lines_ge <= '1;
    end else begin
      lines_free <= lines_next;
      lines_ge <= lines_option_ge[lines_taken];
    end
  end

  // write allocations in flit order
  logic [LANES-1:0]      alloc_write;
  logic [LANES-1:0][8:0] alloc_write_tag;
  logic [LANES-1:0][1:0] alloc_write_len;

  always_comb begin
    int slot;
    slot = 0;
    alloc_write = '0;
    alloc_write_tag = '0;
    alloc_write_len = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (hdr_valid[lane] && hdr_cmd[lane][0]) begin
        alloc_write[slot] = 1'b1;
        alloc_write_tag[slot] = lane_tag[lane];
        alloc_write_len[slot] = hdr_cmd[lane][2:1];
        slot++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_alloc_valid <= '0;
    else
      wr_alloc_valid <= alloc_write;
  end

  logic alloc_clk;

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (|alloc_write),
    .test_enable (scan_en),
    .gclk        (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    wr_alloc_tag <= alloc_write_tag;
    wr_alloc_len <= alloc_write_len;
  end

  // command credits; allocations reach the counters one edge late, the same edge
  // for all three, so the comparisons are unchanged
  logic [5:0] credits_out;
  logic [5:0] commands_held;
  logic [9:0] free_total;
  logic [2:0] allocated;
  logic [2:0] release_count;
  logic       credit_due;
  logic [6:0] credits_sum;

  assign release_count = 3'(read_release) + 3'(complete_release);
  assign credits_sum = 7'(credits_out) + 7'(commands_held);
  assign credit_due = (credits_sum < 7'(cfg_cmd_credits)) & (10'(credits_out) < free_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit_return <= 1'b0;
      credits_out <= '0;
      commands_held <= '0;
      free_total <= 10'd512;
      allocated <= '0;
    end else begin
      allocated <= alloc_count;
      cmd_credit_return <= credit_due;
      if (7'(credits_out) + 7'(credit_due) < 7'(allocated))
        credits_out <= '0;
      else
        credits_out <= credits_out + 6'(credit_due) - 6'(allocated);
      commands_held <= commands_held + 6'(allocated) - 6'(issued);
      free_total <= free_total - 10'(allocated) + 10'(release_count);
    end
  end

  // the table is never read at the row written at the same edge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(table_write[bank] && bank_read[bank] && table_row[bank] == bank_read_row[bank]))
          else $error("command table: bank %0d read and written at row %0d", bank, table_row[bank]);
        assert (!(bank_alloc[bank] && !free_valid[bank]))
          else $error("command table: header steered to bank %0d with no free row", bank);
        assert (!(read_release && complete_release && read_release_tag[8:7] == complete_release_tag[8:7]))
          else $error("command table: two releases in bank %0d", bank);
      end
    end
  end

endmodule
