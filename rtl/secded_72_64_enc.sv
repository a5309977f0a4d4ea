module secded_72_64_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao code: the 56 weight-3 columns, then the eight rotations of 8'h1f,
  // so that every check bit covers 26 data bits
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

  always_comb begin
    check = '0;
    for (int i = 0; i < 64; i++)
      check = check ^ ({8{data[i]}} & COLUMNS[i]);
  end

endmodule
