module tl_rx_progress (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [3:0]      clear_valid,
  input  logic [3:0][6:0] clear_row,
  input  logic            line_valid,
  input  logic [8:0]      line_tag,
  output logic [1:0]      line_count,
  input  logic            done_valid,
  input  logic [8:0]      done_tag,
  input  logic            done_error,
  input  logic [8:0]      query_tag,
  output logic            query_error
);

  // lines returned for a read; bit 0 holds the drain error of a write
  wire [511:0][1:0] progress;

  assign line_count = progress[line_tag];
  assign query_error = progress[query_tag][0];

  // groups of 32 entries on their own gated clocks; cleared when the entry is written, so
  // no reset is needed
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic             group_clk;
    logic             group_enable;
    logic [31:0][1:0] counts;

    assign group_enable = (clear_valid[group / 4] && clear_row[group / 4][6:5] == 2'(group % 4))
                        | (line_valid && line_tag[8:5] == 4'(group))
                        | (done_valid && done_tag[8:5] == 4'(group));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int row = 0; row < 32; row++) begin
        if (clear_valid[group / 4] && clear_row[group / 4] == 7'((group % 4) * 32 + row))
          counts[row] <= 2'd0;
        else if (line_valid && line_tag == 9'(group * 32 + row))
          counts[row] <= counts[row] + 2'd1;
        else if (done_valid && done_tag == 9'(group * 32 + row))
          counts[row] <= {1'b0, done_error};
      end
    end

    assign progress[group * 32 +: 32] = counts;
  end

endmodule
