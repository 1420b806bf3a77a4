// Behavioural model of the kit's integrated clock gate, without timing checks.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low, so an enable that changes just after a rising edge
  // waits for the next edge.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
