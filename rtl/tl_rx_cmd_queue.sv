module tl_rx_cmd_queue #(
  parameter int LANES = 4,
  parameter int WIDTH = 52
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0][WIDTH-1:0] push_data,
  input  logic [2:0]                  push_count,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data
);

  // One column per lane, filled in turn, so each column takes at most one command a
  // cycle and only a rotation sits in front of the rows. A pop from an empty queue
  // takes the first command pushed at the same edge, which the port then holds, so
  // the late bypass decision moves pointers only.
  localparam int DEPTH = 32;
  localparam int ROWS = (DEPTH + LANES - 1) / LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int SEL_BITS = $clog2(LANES);

  logic [SEL_BITS-1:0]                write_column;
  logic [SEL_BITS-1:0]                read_column;
  logic [LANES-1:0][ROW_BITS-1:0]     write_row;
  logic [LANES-1:0][ROW_BITS-1:0]     read_row;
  logic [LANES-1:0]                   column_push;
  logic [LANES-1:0][WIDTH-1:0]        column_data;
  logic [LANES-1:0][ROWS-1:0][WIDTH-1:0] rows;
  logic [5:0]                         count;

  function automatic logic [SEL_BITS-1:0] wrap(input int value);
    wrap = SEL_BITS'(value % LANES);
  endfunction

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    if (int'(row) == ROWS - 1)
      next_row = '0;
    else
      next_row = row + 1'b1;
  endfunction

  // rotation into the columns
  always_comb begin
    int offset;
    for (int column = 0; column < LANES; column++) begin
      offset = (column - int'(write_column) + LANES) % LANES;
      column_push[column] = offset < int'(push_count);
      column_data[column] = '0;
      for (int source = 0; source < LANES; source++)
        if (offset == source)
          column_data[column] = push_data[source];
    end
  end

  for (genvar column = 0; column < LANES; column++) begin : g_column
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic row_clk;
      logic row_write;

      assign row_write = column_push[column] && write_row[column] == ROW_BITS'(row);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      logic [WIDTH-1:0] row_held;

      always_ff @(posedge row_clk) begin
        row_held <= column_data[column];
      end

      assign rows[column][row] = row_held;
    end
  end

  assign head_valid = count != 6'd0;
  always_comb begin
    head_data = '0;
    for (int column = 0; column < LANES; column++)
      if (read_column == SEL_BITS'(column))
        for (int row = 0; row < ROWS; row++)
          if (read_row[column] == ROW_BITS'(row))
            head_data = rows[column][row];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= '0;
      read_column <= '0;
      write_row <= '0;
      read_row <= '0;
      count <= '0;
    end else begin
      for (int column = 0; column < LANES; column++)
        if (column_push[column])
          write_row[column] <= next_row(write_row[column]);
      write_column <= wrap(int'(write_column) + int'(push_count));
      for (int column = 0; column < LANES; column++)
        if (pop && read_column == SEL_BITS'(column))
          read_row[column] <= next_row(read_row[column]);
      if (pop)
        read_column <= wrap(int'(read_column) + 1);
      count <= count + 6'(push_count) - 6'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid && push_count == 3'd0)) else $error("command queue: pop when empty");
      assert (int'(count) + int'(push_count) - int'(pop) <= DEPTH) else $error("command queue: overflow");
    end
  end

endmodule
