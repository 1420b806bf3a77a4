// Seven strict compares of a key against one sorted tree node, and the child they select.
module node_search (
  input  logic [31:0]  key,
  input  logic [223:0] boundaries,
  output logic [6:0]   above,             // bit j set when key > boundary j
  output logic [2:0]   child
);

  // COMPARES
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      above[j] = key > boundaries[32*j +: 32];
    end
  end

  // THERMOMETER ENCODE
  // The boundaries are sorted, so above is a thermometer code and a mux tree on the middle
  // compare encodes it in two levels.
  assign child[2] = above[3];
  assign child[1] = above[3] ? above[5] : above[1];
  assign child[0] = above[3] ? (above[5] ? above[6] : above[4]) : (above[1] ? above[2] : above[0]);

endmodule
