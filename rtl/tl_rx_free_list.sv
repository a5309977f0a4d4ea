module tl_rx_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       take,
  input  logic       release_valid,
  input  logic [6:0] release_row,
  output logic       row_valid,
  output logic [6:0] row,
  output logic       free_ge1,
  output logic       free_ge2
);

  // The count takes each allocation and release one edge late, off the path of the
  // late take, and the exact count is rebuilt from held state.
  logic [7:0] count_held;
  logic       take_held;
  logic       release_held;
  logic [7:0] free_count;
  logic       count_zero;
  logic       count_one;
  logic       count_two;

  tl_rx_row_set #(.RESET_FULL(1'b1)) u_rows (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (release_valid),
    .insert_row   (release_row),
    .take         (take),
    .first_valid  (row_valid),
    .first_row    (row)
  );

  // the flags count this edge's allocation and release, which pass two gates only
  assign free_count = count_held - 8'(take_held) + 8'(release_held);
  assign count_zero = free_count == 8'd0;
  assign count_one = free_count == 8'd1;
  assign count_two = free_count == 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_held <= 8'd128;
      take_held <= 1'b0;
      release_held <= 1'b0;
      free_ge1 <= 1'b1;
      free_ge2 <= 1'b1;
    end else begin
      count_held <= free_count;
      take_held <= take;
      release_held <= release_valid;
      free_ge1 <= ~((count_zero & ~release_valid) | (count_one & take & ~release_valid));
      free_ge2 <= ~(count_zero | (count_one & ~(release_valid & ~take)) | (count_two & take & ~release_valid));
    end
  end

endmodule
