// Data register on its own gated clock.
module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clock;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    value <= data;
  end

endmodule
