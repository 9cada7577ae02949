module tc_first_set #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0]      vector,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // binary tree in heap order, leaves at WIDTH to 2*WIDTH-1; the lower half wins at every node
  logic [2*WIDTH-1:1] node_found;
  logic [INDEX_BITS-1:0] node_index [2*WIDTH-1:1];

  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_found[WIDTH + leaf] = vector[leaf];
    assign node_index[WIDTH + leaf] = INDEX_BITS'(leaf);
  end

  for (genvar node = 1; node < WIDTH; node++) begin : g_node
    assign node_found[node] = node_found[2*node] | node_found[2*node+1];
    assign node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node+1];
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
