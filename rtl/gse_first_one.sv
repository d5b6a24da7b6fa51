module gse_first_one #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SPAN = 1 << INDEX_BITS;

  logic [SPAN-1:0] padded;

  assign padded = SPAN'(bits);

  // pairwise tree, the lower half wins
  for (genvar l = 0; l <= INDEX_BITS; l++) begin : g_level
    logic [(SPAN >> l)-1:0] node_found;
    logic [INDEX_BITS-1:0]  node_index [SPAN >> l];

    for (genvar i = 0; i < (SPAN >> l); i++) begin : g_node
      if (l == 0) begin : g_leaf
        assign node_found[i] = padded[i];
        assign node_index[i] = INDEX_BITS'(i);
      end else begin : g_pair
        assign node_found[i] = g_level[l-1].node_found[2*i] || g_level[l-1].node_found[2*i+1];
        assign node_index[i] = g_level[l-1].node_found[2*i] ? g_level[l-1].node_index[2*i] : g_level[l-1].node_index[2*i+1];
      end
    end
  end

  assign found = g_level[INDEX_BITS].node_found[0];
  assign index = g_level[INDEX_BITS].node_index[0];

endmodule
