// Action SRAMs, default action and result registers.
module action_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,

  // lookup
  input  logic         valid10,
  input  logic         hit_next,         // priority encoder stage 2, before edge 11
  input  logic [8:0]   rule_next,
  input  logic         valid11,
  input  logic         hit11,
  input  logic [8:0]   rule11,
  input  logic [7:0]   tag11,
  output logic         res_valid,
  output logic         res_hit,
  output logic [8:0]   res_rule,
  output logic [63:0]  res_action,
  output logic [7:0]   res_tag,

  // table access
  input  logic         action_access,    // before edge 11
  input  logic         default_write,    // before edge 12
  input  logic         cfg_write,
  input  logic [8:0]   cfg_row,
  input  logic [63:0]  staging,
  output logic [63:0]  action_read,      // SRAM output after edge 11
  output logic [63:0]  default_action
);

  // ACTION SRAMS
  // Bank b holds the rules whose index bit 8 is b.
  logic [1:0][63:0] bank_data;
  logic [7:0]       address;

  assign address = action_access ? cfg_row[7:0] : rule_next[7:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic lookup;
    logic token;

    assign lookup = valid10 & hit_next & (rule_next[8] == 1'(b));
    assign token = action_access & (cfg_row[8] == 1'(b));

    sram_256x64 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (lookup | token),
      .write    (token & cfg_write),
      .address  (address),
      .wdata    (staging),
      .rdata    (bank_data[b])
    );
  end

  assign action_read = bank_data[0] | bank_data[1];

  // DEFAULT ACTION
  for (genvar w = 0; w < 2; w++) begin : g_default
    gated_register #(
      .WIDTH(32)
    ) u_word (
      .clk        (clk),
      .test_enable(scan_en),
      .load       (default_write),
      .data       (staging[32*w +: 32]),
      .value      (default_action[32*w +: 32])
    );
  end

  // RESULT REGISTERS
  gated_register #(
    .WIDTH(82)
  ) u_result (
    .clk        (clk),
    .test_enable(scan_en),
    .load       (valid11 & ~reset),
    .data       ({hit11, rule11, hit11 ? action_read : default_action, tag11}),
    .value      ({res_hit, res_rule, res_action, res_tag})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid11;
    end
  end

endmodule
