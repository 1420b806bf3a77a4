// Packet data bus passed through two register stages.
module through_bus #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_one;   // placed near the west side
  logic [WIDTH-1:0] stage_two;   // placed near the east side

  always_ff @(posedge clk) begin
    stage_one <= data_in;
    stage_two <= stage_one;
  end

  assign data_out = stage_two;

endmodule
