module secded_64_57_dec (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrected
);

  // same columns as the encoder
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

  function automatic logic [56:0][6:0] columns();
    for (int i = 0; i < 57; i++)
      columns[i] = column(i);
  endfunction

  localparam logic [6:0][56:0] ROW_MASK = row_masks();
  localparam logic [56:0][6:0] COLUMN = columns();

  logic [6:0] syndrome;

  always_comb begin
    for (int r = 0; r < 7; r++)
      syndrome[r] = code[57 + r] ^ (^(code[56:0] & ROW_MASK[r]));
  end

  // every odd syndrome names one bit, so odd weight is a single error
  assign corrected = ^syndrome;
  assign uncorrected = (|syndrome) & ~(^syndrome);

  always_comb begin
    for (int i = 0; i < 57; i++)
      data[i] = code[i] ^ (syndrome == COLUMN[i]);
  end

endmodule
