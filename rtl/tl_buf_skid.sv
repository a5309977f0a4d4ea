module tl_buf_skid #(
  parameter int WIDTH = 523
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0]       occupancy,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_taken
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            skid_count;
  logic                  skid_read;
  logic                  skid_write;
  logic                  pop;
  logic                  load;
  logic                  in_to_output;
  logic                  in_to_skid;

  // The ready input reaches only the output register's clock gate and the
  // count flops, because it arrives late in the cycle.
  assign pop = out_valid & out_ready;
  assign load = (~out_valid | pop) & (skid_count != 2'd0 | in_valid);
  assign in_to_output = load & skid_count == 2'd0;
  assign in_to_skid = in_valid & ~in_to_output;
  assign occupancy = 2'(out_valid) + skid_count;

  // skid entries, written whenever the output might be full
  logic skid_gclk_0;
  logic skid_gclk_1;
  logic skid_capture;

  assign skid_capture = in_valid & (out_valid | skid_count != 2'd0);

  clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_capture && !skid_write),
    .test_enable (scan_en),
    .gclk        (skid_gclk_0)
  );

  clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_capture && skid_write),
    .test_enable (scan_en),
    .gclk        (skid_gclk_1)
  );

  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;

  always_ff @(posedge skid_gclk_0)
    entry_0 <= in_data;

  always_ff @(posedge skid_gclk_1)
    entry_1 <= in_data;

  assign entry = {entry_1, entry_0};

  // output register, held through a reset so that the port keeps its last
  // word while valid is low
  logic out_gclk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load & rst_n),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk)
    out_data <= skid_count != 2'd0 ? entry[skid_read] : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_taken <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~pop);
      out_taken <= pop;
      skid_count <= skid_count + 2'(in_to_skid) - 2'(load && skid_count != 2'd0);
      if (in_to_skid)
        skid_write <= ~skid_write;
      if (load && skid_count != 2'd0)
        skid_read <= ~skid_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(in_to_skid && skid_count == 2'd2 && !(load && skid_count != 2'd0)));
  end

endmodule
