module tl_passthru (
  input  logic         clk,
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out
);

  logic [575:0] stage1;

  // no reset, so the neighbour's bus keeps its two cycles through a core reset
  always_ff @(posedge clk) begin
    stage1 <= pt_in;
    pt_out <= stage1;
  end

endmodule
