// One 128-bit rule-vector word: its bank SRAMs, staging copy, bank OR and vector register.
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
  input  logic [3:0]       stage_load,      // staging word write, words 0 to 3
  input  logic [31:0]      stage_data,
  input  logic             read,            // a lookup or a table read of this word at this edge
  output logic [127:0]     vector_word
);

  logic [127:0] staging;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;
  logic [127:0] word_rdata;
  logic         word_read;                  // word_rdata holds a row
  logic         vector_loaded;              // vector_word may be non-zero
  logic         vector_load;

  // STAGING COPY
  // Each word keeps its own copy of staging words 0 to 3 beside its banks, so that only the
  // 32-bit write data crosses the logic strip instead of 128 write-data nets to every pair.
  for (genvar k = 0; k < 4; k++) begin : g_staging
    gated_register u_word (
      .clk         (clk),
      .test_enable (scan_en),
      .load        (stage_load[k]),
      .data        (stage_data),
      .value       (staging[32*k +: 32])
    );
  end

  // BANKS
  sram_256x128 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (bank_enable[0]),
    .write     (write),
    .address   (address),
    .wdata     (staging),
    .rdata     (bank0_rdata)
  );

  if (BANKS > 1) begin : g_bank1
    sram_256x128 u_bank1 (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_enable[BANKS-1]),
      .write     (write),
      .address   (address),
      .wdata     (staging),
      .rdata     (bank1_rdata)
    );
  end else begin : g_no_bank1
    assign bank1_rdata = '0;
  end

  // The wrappers return zero after an edge without a read, so the banks combine by OR.
  assign word_rdata = bank0_rdata | bank1_rdata;

  // VECTOR REGISTER
  // A table read of this word is returned through the vector register too. The register is
  // loaded once more after each read to return it to zero, and the reset sets the loaded
  // flag, so the register is also cleared during reset.
  always_ff @(posedge clk) begin
    word_read <= read & ~reset;
    vector_loaded <= word_read | reset;
  end

  assign vector_load = word_read | vector_loaded;

  gated_register #(
    .WIDTH (128)
  ) u_vector (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (vector_load),
    .data        (word_rdata),
    .value       (vector_word)
  );

endmodule
