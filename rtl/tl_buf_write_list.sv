module tl_buf_write_list #(
  parameter int LANES = 4,
  parameter int DEPTH = tl_pkg::BUFFER_LINES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     push_valid,
  input  logic [LANES-1:0][8:0] push_tag,
  input  logic [LANES-1:0][1:0] push_len,

  output logic                 head_valid,
  output logic [8:0]           head_tag,
  output logic [1:0]           head_len,
  input  logic                 pop
);

  // A write command takes the host's write-line credits for all its lines, so
  // at most one write per buffer line lacks data. Four interleaved banks take
  // up to four writes a cycle with one write port each.
  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POINTER_BITS = ROW_BITS + 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] fetch_pointer;

  // pack the valid lanes, registered ahead of the bank write to keep the
  // 128-row fanout in a stage of its own
  logic [LANES-1:0][2:0] position;
  logic [2:0]            lane_count;
  logic [3:0][10:0]      lane_entry;
  logic [2:0]            push_count;
  logic [3:0][10:0]      packed_entry;

  always_comb begin
    lane_count = '0;
    for (int i = 0; i < LANES; i++) begin
      position[i] = lane_count;
      lane_count = lane_count + 3'(push_valid[i]);
    end
  end

  always_comb begin
    lane_entry = '0;
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < LANES; i++)
        if (push_valid[i] && position[i] == 3'(j))
          lane_entry[j] = {push_len[i], push_tag[i]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_count <= '0;
    else
      push_count <= lane_count;
  end

  always_ff @(posedge clk)
    packed_entry <= lane_entry;

  // banks
  logic [3:0][ROWS-1:0][10:0] entry;
  logic [3:0][10:0]           bank_fetch;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [1:0]          offset;
    logic [ROW_BITS-1:0] row;
    logic                write;

    assign offset = 2'(k) - write_pointer[1:0];
    assign row = ROW_BITS'((write_pointer[ROW_BITS+1:0] + (ROW_BITS+2)'(offset)) >> 2);
    assign write = 3'(offset) < push_count;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic gclk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write && row == ROW_BITS'(r)),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      logic [10:0] value;

      always_ff @(posedge gclk)
        value <= packed_entry[offset];

      assign entry[k][r] = value;
    end

    assign bank_fetch[k] = entry[k][fetch_pointer[ROW_BITS+1:2]];
  end

  // two prefetched heads keep the bank read off the drain path
  logic        fetch_available;
  logic        fetch;
  logic [10:0] fetched;
  logic [1:0]  head_count;
  logic [1:0]  remaining;
  logic [1:0][10:0] head;

  assign fetched = bank_fetch[fetch_pointer[1:0]];
  assign fetch_available = write_pointer != fetch_pointer;
  assign remaining = head_count - 2'(pop);
  // head_count never exceeds two, so only a held pair of heads blocks a fetch
  assign fetch = fetch_available & (head_count != 2'd2 | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      head_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      if (fetch)
        fetch_pointer <= fetch_pointer + POINTER_BITS'(1);
      head_count <= remaining + 2'(fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (remaining == 2'd0)
      head[0] <= fetched;
    else if (pop)
      head[0] <= head[1];
    if (remaining == 2'd1)
      head[1] <= fetched;
  end

  assign head_valid = head_count != 2'd0;
  assign head_tag = head[0][8:0];
  assign head_len = head[0][10:9];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid));
      assert (POINTER_BITS'(write_pointer - fetch_pointer) + POINTER_BITS'(push_count)
              <= POINTER_BITS'(DEPTH));
    end
  end

endmodule
