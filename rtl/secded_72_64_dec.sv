module secded_72_64_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [63:0][7:0] hsiao_columns();
    int index;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        hsiao_columns[index] = value[7:0];
        index++;
      end
    end
    for (int turn = 0; turn < 8; turn++)
      hsiao_columns[56 + turn] = 8'((16'h1f1f << turn) >> 8);
  endfunction

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        odd;

  secded_72_64_enc u_enc (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // one-hot correction, one syndrome compare per data bit
  always_comb begin
    for (int i = 0; i < 64; i++)
      flip[i] = syndrome == COLUMNS[i];
  end

  // Every column has odd weight, so the parity of the whole word is the
  // parity of the syndrome. It runs beside the syndrome trees instead of after
  // them.
  assign odd = ^{data, check};
  assign data_out = data ^ flip;
  assign corrected = odd;
  assign uncorrectable = ~odd & |syndrome;

endmodule
