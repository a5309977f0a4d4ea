module secded_64_57_enc (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // hsiao columns: every weight-3 column, then weight 5, then weight 7
  function automatic logic [6:0] column(input int index);
    int found;
    int weight;
    logic [6:0] value;
    found = 0;
    column = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int candidate = 1; candidate < 128; candidate++) begin
        value = 7'(candidate);
        weight = 0;
        for (int b = 0; b < 7; b++)
          weight += int'(value[b]);
        if (weight == target) begin
          if (found == index)
            column = value;
          found++;
        end
      end
    end
  endfunction

  function automatic logic [6:0][56:0] row_masks();
    logic [6:0] bits;
    row_masks = '0;
    for (int i = 0; i < 57; i++) begin
      bits = column(i);
      for (int r = 0; r < 7; r++)
        row_masks[r][i] = bits[r];
    end
  endfunction

  localparam logic [6:0][56:0] ROW_MASK = row_masks();

  logic [6:0] check;

  always_comb begin
    for (int r = 0; r < 7; r++)
      check[r] = ^(data & ROW_MASK[r]);
  end

  assign code = {check, data};

endmodule
