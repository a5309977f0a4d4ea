module tl_tx_rsp #(
  parameter int DEPTH = 16,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [8:0]       write_tag,
  input  logic             write_error,
  input  logic             read_valid,
  input  logic [8:0]       read_tag,
  input  logic             read_error,

  input  logic             chosen_valid,
  input  logic [2:0]       chosen_rsp_slots,
  output logic [6:0][10:0] rsp_word,

  output logic             rsp_room,
  output logic             rsp_room_next
);

  wire  [10:0]           entry [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_d;
  logic [2:0]            popped;

  // the read response goes first when both arrive together
  logic [10:0] read_word;
  logic [10:0] write_word;

  assign read_word = {read_error, read_tag, 1'b0};
  assign write_word = {write_error, write_tag, 1'b1};

  // the write goes to the entry after the read's, and the enable decodes tail directly to
  // keep the adder out of it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        read_here;
    logic        write_here;
    logic [10:0] word;

    assign read_here = read_valid && tail == INDEX_BITS'(i);
    assign write_here = write_valid && (read_valid ? tail == INDEX_BITS'(i - 1) : tail == INDEX_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_here || write_here),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= read_here ? read_word : write_word;
    end

    assign entry[i] = word;
  end

  assign popped = chosen_valid ? chosen_rsp_slots : 3'd0;
  assign count_d = count + (INDEX_BITS+1)'(read_valid) + (INDEX_BITS+1)'(write_valid) - (INDEX_BITS+1)'(popped);

  // room for two write responses and for the read responses of two flits already chosen
  assign rsp_room_next = 32'(count_d) + 4 <= DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rsp_room <= 1'b0;
    end else begin
      head <= head + INDEX_BITS'(popped);
      tail <= tail + INDEX_BITS'(read_valid) + INDEX_BITS'(write_valid);
      count <= count_d;
      rsp_room <= rsp_room_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++)
      rsp_word[i] = entry[head + INDEX_BITS'(i)];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count) + 32'(read_valid) + 32'(write_valid) <= DEPTH);
      assert (32'(popped) <= 32'(count));
    end
  end

endmodule
