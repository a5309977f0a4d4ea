module tl_rx_row_set #(
  parameter bit RESET_FULL = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       insert_valid,
  input  logic [6:0] insert_row,
  input  logic       take,
  output logic       first_valid,
  output logic [6:0] first_row
);

  // Two rows are prefetched ahead of the takes. The search refills whenever at most
  // one is held, which needs held state only, so a late take never reaches the
  // members and a row is still ready for a take in every cycle.
  logic [127:0]    members;
  logic [1:0]      held;
  logic [1:0][6:0] held_row;
  logic            search_found;
  logic [6:0]      search_row;
  logic            refill;
  logic [127:0]    searched;
  logic [127:0]    inserted;

  tl_rx_first_set #(.WIDTH(128)) u_search (
    .bits  (members),
    .found (search_found),
    .index (search_row)
  );

  assign refill = (held != 2'd2) & search_found;
  assign first_valid = held != 2'd0;
  assign first_row = held_row[0];

  always_comb begin
    searched = '0;
    inserted = '0;
    searched[search_row] = refill;
    if (insert_valid)
      inserted[insert_row] = 1'b1;
  end

  // members change only on reset, an insert or a refill
  logic members_clk;

  clock_gate u_members_gate (
    .clk         (clk),
    .enable      (!rst_n || insert_valid || refill),
    .test_enable (scan_en),
    .gclk        (members_clk)
  );

  always_ff @(posedge members_clk) begin
    if (!rst_n)
      members <= {128{RESET_FULL}};
    else
      members <= (members & ~searched) | inserted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= '0;
    else
      held <= held - 2'(take) + 2'(refill);
  end

  always_ff @(posedge clk) begin
    case (held)
      2'd0: held_row[0] <= search_row;
      2'd1: begin
        if (take)
          held_row[0] <= search_row;
        else
          held_row[1] <= search_row;
      end
      default: begin
        if (take)
          held_row[0] <= held_row[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !first_valid)) else $error("row set: take with no row");
      assert (!(insert_valid && members[insert_row])) else $error("row set: row inserted twice");
      assert (!(insert_valid && held != 2'd0 && insert_row == held_row[0])) else $error("row set: held row inserted");
      assert (!(insert_valid && held == 2'd2 && insert_row == held_row[1])) else $error("row set: held row inserted");
    end
  end

endmodule
