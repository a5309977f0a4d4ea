module tl_regs_counter #(
  parameter int EVENT_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [EVENT_BITS-1:0] events,
  output logic [15:0]           count
);

  logic [15:0] base;
  logic [16:0] sum;

  // events of the clearing cycle are kept
  assign base = clear ? 16'd0 : count;
  assign sum = {1'b0, base} + 17'(events);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 16'd0;
    else if (sum[16])
      count <= 16'hFFFF;
    else
      count <= sum[15:0];
  end

endmodule
