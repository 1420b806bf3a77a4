// Reset input delayed by a chain of registers in one clock domain.
module reset_delay #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [STAGES-1:0] stage_n       // stage_n[i] is reset_in_n after i+1 edges
);

  always_ff @(posedge clk) begin
    stage_n[0] <= reset_in_n;
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

endmodule
