module tl_tx_stream #(
  parameter int LINES = 8,
  parameter int LINE_BITS = $clog2(LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 line_issue,
  input  logic                 line_valid,
  input  logic [511:0]         line_data,
  input  logic [8:0]           line_host_tag,
  input  logic [1:0]           line_index,
  input  logic                 line_last,
  input  logic                 line_error,
  output logic                 stream_room,

  input  logic [LINE_BITS-1:0] choice_line,
  output logic                 choice_line_last,
  output logic                 choice_next_last,

  input  logic                 chosen_valid,
  input  logic [2:0]           chosen_rsp_slots,
  input  logic [2:0]           chosen_stream_slots,
  output logic [6:0][63:0]     slot_word,

  output logic                 read_rsp_valid,
  output logic [8:0]           read_rsp_tag,
  output logic                 read_rsp_error
);

  function automatic logic [LINE_BITS-1:0] next_line(input logic [LINE_BITS-1:0] line);
    if (32'(line) == LINES - 1)
      next_line = '0;
    else
      next_line = line + 1'b1;
  endfunction

  // line storage, padded to a power of two so that every pointer value reads a defined entry
  localparam int SLOTS = 2 ** LINE_BITS;

  logic [511:0] entry_data      [SLOTS];
  logic [8:0]   entry_tag       [SLOTS];
  logic [1:0]   entry_index     [SLOTS];
  logic         entry_error     [SLOTS];
  logic         entry_last      [SLOTS];
  logic         entry_rsp_error [SLOTS];
  logic [SLOTS-1:0] entry_filled;

  logic [LINE_BITS-1:0] issue_line;
  logic [LINE_BITS-1:0] fill_line;
  logic [LINE_BITS-1:0] head_line;
  logic [3:0]           head_pos;
  logic [LINE_BITS:0]   allocated;

  // read error, carried per host tag across the lines of a read
  wire  [511:0] tag_error;
  logic         tag_error_prior;
  logic         read_error_so_far;
  logic         update_valid;
  logic [8:0]   update_tag;
  logic         update_error;

  // the table is written a cycle late to keep the read and the write apart, so the pending write is forwarded
  assign tag_error_prior = (update_valid && update_tag == line_host_tag) ? update_error : tag_error[line_host_tag];
  assign read_error_so_far = (line_index == 2'd0) ? line_error : (tag_error_prior | line_error);

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= line_valid;
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      update_tag <= line_host_tag;
      update_error <= read_error_so_far;
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_error
    logic        error_clk;
    logic [31:0] flags;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update_valid && update_tag[8:5] == 4'(g)),
      .test_enable (scan_en),
      .gclk        (error_clk)
    );

    always_ff @(posedge error_clk) begin
      for (int tag = 0; tag < 32; tag++)
        if (update_valid && update_tag == 9'(32 * g + tag))
          flags[tag] <= update_error;
    end

    assign tag_error[32 * g +: 32] = flags;
  end

  for (genvar i = 0; i < LINES; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data;
    logic [8:0]   tag;
    logic [1:0]   index;
    logic         error;
    logic         last;
    logic         rsp_error;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_valid && fill_line == LINE_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= line_data;
      tag <= line_host_tag;
      index <= line_index;
      error <= line_error;
      last <= line_last;
      rsp_error <= read_error_so_far;
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
    assign entry_index[i] = index;
    assign entry_error[i] = error;
    assign entry_last[i] = last;
    assign entry_rsp_error[i] = rsp_error;
  end

  for (genvar i = LINES; i < SLOTS; i++) begin : g_unused
    assign entry_data[i] = '0;
    assign entry_tag[i] = '0;
    assign entry_index[i] = '0;
    assign entry_error[i] = 1'b0;
    assign entry_last[i] = 1'b0;
    assign entry_rsp_error[i] = 1'b0;
  end

  // a line not yet filled counts as last, so a read response is never chosen without room
  logic [LINE_BITS-1:0] choice_next;

  assign choice_next = next_line(choice_line);

  always_comb begin
    if (entry_filled[choice_line])
      choice_line_last = entry_last[choice_line];
    else if (line_valid && fill_line == choice_line)
      choice_line_last = line_last;
    else
      choice_line_last = 1'b1;
    if (entry_filled[choice_next])
      choice_next_last = entry_last[choice_next];
    else if (line_valid && fill_line == choice_next)
      choice_next_last = line_last;
    else
      choice_next_last = 1'b1;
  end

  // slot mux pointers, after the choice register
  logic [4:0] head_sum;
  logic       head_done;
  logic [LINE_BITS:0] allocated_d;

  assign head_sum = {1'b0, head_pos} + {2'b0, chosen_stream_slots};
  assign head_done = chosen_valid && head_sum >= 5'd9;
  assign allocated_d = allocated + (LINE_BITS+1)'(line_issue) - (LINE_BITS+1)'(head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_line <= '0;
      fill_line <= '0;
      head_line <= '0;
      head_pos <= '0;
      allocated <= '0;
      entry_filled <= '0;
      stream_room <= 1'b0;
    end else begin
      if (line_issue) begin
        issue_line <= next_line(issue_line);
        entry_filled[issue_line] <= 1'b0;
      end
      if (line_valid) begin
        fill_line <= next_line(fill_line);
        entry_filled[fill_line] <= 1'b1;
      end
      if (chosen_valid) begin
        if (head_done) begin
          head_line <= next_line(head_line);
          head_pos <= 4'(head_sum - 5'd9);
        end else begin
          head_pos <= head_sum[3:0];
        end
      end
      allocated <= allocated_d;
      // the flag is registered from allocated_d, so only the read buffer's issue in the next cycle is unseen
      stream_room <= 32'(allocated_d) + 1 <= LINES;
    end
  end

  // head and next line, taken from the input register in the cycle it is filled
  logic [LINE_BITS-1:0] second_line;
  logic [511:0] head_data;
  logic [511:0] second_data;
  logic [63:0]  head_header;
  logic [63:0]  second_header;

  assign second_line = next_line(head_line);

  always_comb begin
    if (line_valid && fill_line == head_line) begin
      head_data = line_data;
      head_header = {52'b0, line_error, line_index, line_host_tag};
    end else begin
      head_data = entry_data[head_line];
      head_header = {52'b0, entry_error[head_line], entry_index[head_line], entry_tag[head_line]};
    end
    if (line_valid && fill_line == second_line) begin
      second_data = line_data;
      second_header = {52'b0, line_error, line_index, line_host_tag};
    end else begin
      second_data = entry_data[second_line];
      second_header = {52'b0, entry_error[second_line], entry_index[second_line], entry_tag[second_line]};
    end
  end

  // stream words placed straight into flit slots 1 to 7, behind the responses
  logic [15:0][63:0] window;
  logic [6:0][3:0]   window_index;

  always_comb begin
    window[0] = head_header;
    for (int j = 1; j <= 8; j++)
      window[j] = head_data[64*(j-1) +: 64];
    window[9] = second_header;
    for (int j = 10; j <= 14; j++)
      window[j] = second_data[64*(j-10) +: 64];
    window[15] = '0;
    for (int i = 0; i < 7; i++) begin
      window_index[i] = head_pos + 4'(i) - {1'b0, chosen_rsp_slots};
      slot_word[i] = window[window_index[i]];
    end
  end

  // read response when the last chunk of a read's last line leaves
  assign read_rsp_valid = head_done && entry_last[head_line];
  assign read_rsp_tag = entry_tag[head_line];
  assign read_rsp_error = entry_rsp_error[head_line];

  // the choice only counts a line from its issue, so it is filled before its last chunk is sent
  always_ff @(posedge clk) begin
    if (rst_n && head_done)
      assert (entry_filled[head_line]);
    if (rst_n)
      assert (32'(allocated) <= LINES);
  end

endmodule
