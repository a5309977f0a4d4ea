module tl_tx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_flit,
  input  logic [7:0]   in_seq,

  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [511:0] ltx_flit,
  output logic [7:0]   ltx_seq,

  output logic         skid_room,
  output logic         skid_room_next,
  output logic         skid_room_one_next,
  output logic [511:0] last_flit
);

  logic [511:0] skid_flit [2];
  logic [7:0]   skid_seq  [2];
  logic [1:0]   skid_count;
  logic         read_index;
  logic         write_index;
  logic         last_index;

  // ltx_ready is used unregistered here and only here, because the port register must hold or advance
  // at the edge that samples it; it reaches the output clock gate and the valid and count flops
  logic out_free;
  logic from_skid;
  logic out_load;
  logic bypass;
  logic push;
  logic pop;
  logic valid_d;
  logic [1:0] count_d;

  assign out_free = !ltx_valid || ltx_ready;
  assign from_skid = skid_count != 2'd0;
  assign out_load = out_free && (from_skid || in_valid);
  assign bypass = in_valid && out_free && !from_skid;
  assign push = in_valid && !bypass;
  assign pop = out_free && from_skid;
  assign valid_d = out_free ? (from_skid || in_valid) : 1'b1;
  assign count_d = skid_count + 2'(push) - 2'(pop);

  // two more flits can arrive before a stop reaches the choice, or one when no flit is on its way
  assign skid_room_next = 2'(valid_d) + count_d <= 2'd1;
  assign skid_room_one_next = 2'(valid_d) + count_d <= 2'd2;

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (from_skid) begin
      ltx_flit <= skid_flit[read_index];
      ltx_seq <= skid_seq[read_index];
    end else begin
      ltx_flit <= in_flit;
      ltx_seq <= in_seq;
    end
  end

  // every incoming flit is written to the skid, which also holds it for the replay buffer write
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic         skid_clk;
    logic [511:0] flit;
    logic [7:0]   seq;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_index == 1'(i)),
      .test_enable (scan_en),
      .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      flit <= in_flit;
      seq <= in_seq;
    end

    assign skid_flit[i] = flit;
    assign skid_seq[i] = seq;
  end

  assign last_flit = skid_flit[last_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltx_valid <= 1'b0;
      skid_count <= '0;
      read_index <= 1'b0;
      write_index <= 1'b0;
      last_index <= 1'b0;
      skid_room <= 1'b0;
    end else begin
      ltx_valid <= valid_d;
      skid_count <= count_d;
      if (push)
        write_index <= !write_index;
      if (pop)
        read_index <= !read_index;
      if (in_valid)
        last_index <= write_index;
      skid_room <= skid_room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(in_valid && !out_free && skid_count == 2'd2));
  end

endmodule
