// Two-stage search for the lowest set bit of the 512-bit rule vector.
module priority_encoder (
  input  logic         clk,
  input  logic [511:0] vector,      // AND register, edge 9
  output logic         hit_next,    // stage 2 result before edge 11
  output logic [8:0]   rule_next,
  output logic         hit,         // registered at edge 11
  output logic [8:0]   rule
);

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

  function automatic logic [2:0] encode_one_hot(input logic [7:0] bits);
    encode_one_hot = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        encode_one_hot = encode_one_hot | 3'(i);
      end
    end
  endfunction

  // STAGE 1, EIGHT GROUPS OF 64
  // The lowest group with a hit is also picked here, as a one-hot, because stage 2 feeds the action SRAM address.
  logic [7:0]      group_hit;
  logic [7:0]      first_group;
  logic [7:0][5:0] group_index;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [63:0]     bits;
    logic [7:0]      part_hit;
    logic [7:0][2:0] part_index;
    logic [2:0]      part;

    assign bits = vector[64*g +: 64];

    for (genvar p = 0; p < 8; p++) begin : g_part
      assign part_hit[p] = |bits[8*p +: 8];
      assign part_index[p] = lowest_of_eight(bits[8*p +: 8]);
    end

    assign part = lowest_of_eight(part_hit);
    assign group_hit[g] = |part_hit;

    always_ff @(posedge clk) begin
      group_index[g] <= {part, part_index[part]};
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      first_group[g] = group_hit[g] & ((group_hit & ((8'd1 << g) - 8'd1)) == 8'd0);
    end
  end

  // STAGE 2, LOWEST GROUP
  logic [7:0] group_first;
  logic [5:0] index;

  always_ff @(posedge clk) begin
    group_first <= first_group;
  end

  always_comb begin
    index = 6'd0;
    for (int g = 0; g < 8; g++) begin
      index = index | (group_index[g] & {6{group_first[g]}});
    end
  end

  assign hit_next = |group_first;
  assign rule_next = {encode_one_hot(group_first), index};

  always_ff @(posedge clk) begin
    hit <= hit_next;
    rule <= rule_next;
  end

endmodule
