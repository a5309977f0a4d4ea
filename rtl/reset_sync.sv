module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // asynchronous assertion, synchronous release; bypassed for scan
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The bypass is a kit AND-OR cell, so that it stays one gate whose select case analysis can
  // hold. A synthesized mux took the glitch-free form with a consensus term, through which a
  // gate-by-gate search finds the raw reset even with test_mode held low.
  logic test_mode_n;

  assign test_mode_n = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
