// Protocol label, label summary and protocol rule vector.
module protocol_path (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,

  // lookup
  input  logic [7:0]   header_protocol, // hdr_data port, taken at edge 0
  input  logic         slot,
  input  logic         valid6,
  input  logic         valid7,
  input  logic [3:0]   mask,            // mask register, edge 5
  output logic [3:0]   summary,         // edge 4
  output logic [511:0] vector,          // edge 8

  // table access
  input  logic         label_write,     // before edge 1
  input  logic         summary_write,   // before edge 4
  input  logic         vector_access,   // before edge 7
  input  logic         vector_result,   // before edge 8
  input  logic         cfg_write,
  input  logic [8:0]   cfg_row,
  input  logic [1:0]   cfg_word,
  input  logic [2:0]   cfg_sub,
  input  logic [255:0] staging,
  output logic [3:0]   label_read,      // label register, edge 1
  output logic [3:0]   summary_read,
  output logic [31:0]  vector_read      // vector register, edge 8
);

  // PROTOCOL REGISTER, EDGE 0
  // The protocol is held as two one-hot nibbles, which keeps the select of the label table shallow.
  // In the slot cycle it takes the entry row instead, so that a LABEL read uses the lookup path.
  logic [7:0]  protocol;
  logic [15:0] protocol_high;
  logic [15:0] protocol_low;

  assign protocol = slot ? cfg_row[7:0] : header_protocol;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      protocol_high[i] <= (protocol[7:4] == 4'(i));
      protocol_low[i] <= (protocol[3:0] == 4'(i));
    end
  end

  // LABEL TABLE
  // Each clock gate covers eight 4-bit entries, and the entry is picked by its own enable.
  logic [1023:0] label_table;

  for (genvar g = 0; g < 32; g++) begin : g_label
    logic       group_clock;
    logic [31:0] entries;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (label_write & (cfg_row[7:3] == 5'(g))),
      .test_enable(scan_en),
      .gclk       (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int e = 0; e < 8; e++) begin
        if (cfg_row[2:0] == 3'(e)) begin
          entries[4*e +: 4] <= staging[3:0];
        end
      end
    end

    assign label_table[32*g +: 32] = entries;
  end

  // LABEL SUMMARY TABLE
  logic [63:0] summary_table;

  for (genvar g = 0; g < 2; g++) begin : g_summary
    logic        group_clock;
    logic [31:0] entries;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (summary_write & (cfg_row[3] == 1'(g))),
      .test_enable(scan_en),
      .gclk       (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int e = 0; e < 8; e++) begin
        if (cfg_row[2:0] == 3'(e)) begin
          entries[4*e +: 4] <= staging[3:0];
        end
      end
    end

    assign summary_table[32*g +: 32] = entries;
  end

  assign summary_read = summary_table[4*cfg_row[3:0] +: 4];

  // LABEL LOOKUP
  logic [15:0][3:0] row_label;
  logic [3:0]       label_lookup;

  for (genvar i = 0; i < 16; i++) begin : g_label_row
    logic [3:0] value;

    always_comb begin
      value = 4'd0;
      for (int j = 0; j < 16; j++) begin
        value = value | (label_table[64*i + 4*j +: 4] & {4{protocol_low[j]}});
      end
    end

    assign row_label[i] = value;
  end

  always_comb begin
    label_lookup = 4'd0;
    for (int i = 0; i < 16; i++) begin
      label_lookup = label_lookup | (row_label[i] & {4{protocol_high[i]}});
    end
  end

  // LABEL PIPELINE
  logic [3:0] label1;
  logic [3:0] label2;
  logic [3:0] label3;
  logic [3:0] label4;
  logic [3:0] label5;
  logic [3:0] label6;
  logic [3:0] mask6;
  logic [3:0] mask7;

  always_ff @(posedge clk) begin
    label1 <= label_lookup;
    label2 <= label1;
    label3 <= label2;
    summary <= summary_table[4*label3 +: 4];
    label4 <= label3;
    label5 <= label4;
    label6 <= label5;
    mask6 <= mask;
    mask7 <= mask6;
  end

  assign label_read = label1;

  // PROTOCOL VECTOR SRAMS
  // Macro h holds rule words 2h (bits 127:0) and 2h+1 (bits 255:128) of each label.
  logic [1:0][255:0] bank_data;
  logic [5:0]        address;

  assign address = vector_access ? {2'b00, cfg_row[3:0]} : {2'b00, label6};

  for (genvar h = 0; h < 2; h++) begin : g_bank
    logic lookup;
    logic token;

    assign lookup = valid6 & (mask6[2*h] | mask6[2*h+1]);
    assign token = vector_access & (cfg_word[0] == 1'(h));

    sram_64x256 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (lookup | token),
      .write    (token & cfg_write),
      .address  (address),
      .wdata    (staging),
      .rdata    (bank_data[h])
    );
  end

  // PROTOCOL VECTOR REGISTER
  // Words outside the mask are forced to zero, because a read macro still returns both of its words.
  // A table read loads the register as well, and its word is taken from here one edge later.
  for (genvar w = 0; w < 4; w++) begin : g_word
    gated_register #(
      .WIDTH(128)
    ) u_word (
      .clk        (clk),
      .test_enable(scan_en),
      .load       (valid7 | vector_result),
      .data       ((mask7[w] | vector_result) ? bank_data[w/2][128*(w%2) +: 128] : 128'd0),
      .value      (vector[128*w +: 128])
    );
  end

  assign vector_read = vector[256*cfg_word[0] + 32*cfg_sub +: 32];

endmodule
