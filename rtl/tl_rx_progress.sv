module tl_rx_progress (
  input  logic            clk,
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
  logic [511:0][1:0] progress;

  assign line_count = progress[line_tag];
  assign query_error = progress[query_tag][0];

  // cleared when the entry is written, so no reset is needed
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 512; entry++) begin
      if (clear_valid[entry / 128] && clear_row[entry / 128] == 7'(entry % 128))
        progress[entry] <= 2'd0;
      else if (line_valid && line_tag == 9'(entry))
        progress[entry] <= progress[entry] + 2'd1;
      else if (done_valid && done_tag == 9'(entry))
        progress[entry] <= {1'b0, done_error};
    end
  end

endmodule
