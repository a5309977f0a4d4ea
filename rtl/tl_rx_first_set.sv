module tl_rx_first_set #(
  parameter int WIDTH = 128,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // balanced tree, lowest index wins
  logic [INDEX_BITS:0][WIDTH-1:0]                  node_found;
  logic [INDEX_BITS:0][WIDTH-1:0][INDEX_BITS-1:0]  node_index;

  always_comb begin
    node_found = '0;
    node_index = '0;
    node_found[0] = bits;
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int i = 0; i < (WIDTH >> level); i++) begin
        node_found[level][i] = node_found[level-1][2*i] | node_found[level-1][2*i+1];
        if (node_found[level-1][2*i]) begin
          node_index[level][i] = node_index[level-1][2*i];
        end else begin
          node_index[level][i] = node_index[level-1][2*i+1];
          node_index[level][i][level-1] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[INDEX_BITS][0];
  assign index = node_index[INDEX_BITS][0];

endmodule
