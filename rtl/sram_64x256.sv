// Wrapper of the fakeram7_64x256 macro that forces read data to zero after any edge without a read.
module sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic         macro_enable;
  logic         macro_write;
  logic         read_done;
  logic         read_gate;

  // MACRO
  assign macro_enable = enable & ~test_mode;
  assign macro_write = write & ~test_mode;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA GATE
  always_ff @(posedge clk) begin
    read_done <= macro_enable & ~write;
  end

  // The read flag is a scan flop, so test_mode gates the data as well to keep macro X out of scan capture.
  assign read_gate = read_done & ~test_mode;
  assign rdata = macro_rdata & {256{read_gate}};

endmodule
