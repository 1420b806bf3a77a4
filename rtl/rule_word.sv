// One 128-bit rule-vector word: its bank SRAMs, the bank OR and the vector register.
module rule_word #(
  parameter int BANKS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [BANKS-1:0] bank_enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [127:0]     wdata,
  input  logic             lookup,          // a lookup reads this word at this edge
  input  logic [1:0]       read_select,     // 32-bit part returned for a table read
  output logic [127:0]     vector_word,
  output logic [31:0]      read_word
);

  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;
  logic [127:0] word_rdata;
  logic [127:0] vector_data;
  logic         lookup_read;                // word_rdata belongs to a lookup
  logic         vector_loaded;              // vector_word may be non-zero
  logic         vector_load;

  // BANKS
  sram_256x128 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (bank_enable[0]),
    .write     (write),
    .address   (address),
    .wdata     (wdata),
    .rdata     (bank0_rdata)
  );

  if (BANKS > 1) begin : g_bank1
    sram_256x128 u_bank1 (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_enable[BANKS-1]),
      .write     (write),
      .address   (address),
      .wdata     (wdata),
      .rdata     (bank1_rdata)
    );
  end else begin : g_no_bank1
    assign bank1_rdata = '0;
  end

  // The wrappers return zero after an edge without a read, so the banks combine by OR.
  assign word_rdata = bank0_rdata | bank1_rdata;

  // TABLE READ
  assign read_word = word_rdata[32*read_select +: 32];

  // VECTOR REGISTER
  // A table read also drives word_rdata, so the data is masked to lookups, and the register
  // is loaded once more after each lookup to return it to zero. The reset sets the loaded
  // flag, so the register is also cleared during reset.
  always_ff @(posedge clk) begin
    lookup_read <= lookup & ~reset;
    vector_loaded <= lookup_read | reset;
  end

  assign vector_data = word_rdata & {128{lookup_read}};
  assign vector_load = lookup_read | vector_loaded;

  gated_register #(
    .WIDTH (128)
  ) u_vector (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (vector_load),
    .data        (vector_data),
    .value       (vector_word)
  );

endmodule
