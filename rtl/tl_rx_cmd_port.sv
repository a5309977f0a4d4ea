module tl_rx_cmd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [51:0] push_data,
  output logic        room,
  input  logic        mc_cmd_ready,
  output logic        mc_cmd_valid,
  output logic [63:0] mc_cmd_data,
  output logic        issued,
  output logic        issued_write
);

  // mc_cmd_ready steers only this skid, everything upstream sees registered state
  logic        skid_valid;
  logic [51:0] skid_data;
  logic        advance;
  logic        next_present;
  logic [51:0] next_data;

  assign room = ~(mc_cmd_valid & skid_valid);
  assign advance = ~mc_cmd_valid | mc_cmd_ready;
  assign next_present = skid_valid | push;
  assign next_data = skid_valid ? skid_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
      skid_valid <= 1'b0;
      issued <= 1'b0;
      issued_write <= 1'b0;
    end else begin
      issued <= mc_cmd_valid & mc_cmd_ready;
      issued_write <= mc_cmd_valid & mc_cmd_ready & mc_cmd_data[0];
      if (advance) begin
        mc_cmd_valid <= skid_valid | push;
        skid_valid <= skid_valid & push;
      end else begin
        skid_valid <= skid_valid | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && next_present)
      mc_cmd_data <= {12'd0, next_data};
  end

  // a push finds the skid empty or leaving, so it may always load
  always_ff @(posedge clk) begin
    if (push)
      skid_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && !room)) else $error("command port: push without room");
  end

endmodule
