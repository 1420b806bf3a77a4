// Behavioural model of the kit's register with asynchronous set and reset, without timing checks.
module DFFASRHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;  // QN

  // Set wins over reset, as in the Liberty file. A set or reset pin that is unknown or open
  // makes the state unknown, where the model that Yosys makes from the Liberty file would
  // take the pin as inactive and load D.
  always @(posedge CLK) begin
    if (SETN === 1'b0) begin
      state <= 1'b0;
    end else if (SETN !== 1'b1) begin
      state <= 1'bx;
    end else if (RESETN === 1'b0) begin
      state <= 1'b1;
    end else if (RESETN !== 1'b1) begin
      state <= 1'bx;
    end else begin
      state <= ~D;
    end
  end

  always @(SETN or RESETN) begin
    if (SETN === 1'b0) begin
      state <= 1'b0;
    end else if (SETN !== 1'b1) begin
      state <= 1'bx;
    end else if (RESETN === 1'b0) begin
      state <= 1'b1;
    end else if (RESETN !== 1'b1) begin
      state <= 1'bx;
    end
  end

  assign QN = state;

endmodule
