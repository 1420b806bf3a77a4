// Field engine: interval search of one header field and the read of its rule vector.
module field_engine #(
  parameter int INTERVALS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         key_valid,
  input  logic [31:0]  key_value,
  output logic         summary_valid,
  output logic [3:0]   summary,
  input  logic [3:0]   mask,
  output logic [511:0] vector,
  input  logic         cfg_token,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_table,
  input  logic [8:0]   cfg_row,
  input  logic [1:0]   cfg_word,
  input  logic [2:0]   cfg_sub,
  input  logic         cfg_stage,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  localparam int NODES = INTERVALS / 64;
  localparam int ROOT_SLOTS = NODES - 1;
  localparam int CHILD1_BITS = (NODES > 4) ? 3 : 2;
  localparam int INTERVAL_BITS = CHILD1_BITS + 6;
  localparam int BANKS = (INTERVALS > 256) ? 2 : 1;

  localparam logic [1:0] TABLE_ROOT = 2'd0;
  localparam logic [1:0] TABLE_NODE = 2'd1;
  localparam logic [1:0] TABLE_LEAF = 2'd2;
  localparam logic [1:0] TABLE_VECTOR = 2'd3;

  // PORT REGISTERS
  logic        engine_rst_n;
  logic        reset;
  logic [31:0] stage1_key;
  logic        cfg_write_q;
  logic [1:0]  cfg_table_q;
  logic [8:0]  cfg_row_q;
  logic [1:0]  cfg_word_q;
  logic [2:0]  cfg_sub_q;
  logic [31:0] cfg_wdata_q;
  logic [3:0]  stage6_mask;

  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
    stage1_key <= key_value;
    cfg_write_q <= cfg_write;
    cfg_table_q <= cfg_table;
    cfg_row_q <= cfg_row;
    cfg_word_q <= cfg_word;
    cfg_sub_q <= cfg_sub;
    cfg_wdata_q <= cfg_wdata;
    stage6_mask <= mask;
  end

  assign reset = ~engine_rst_n;

  // VALID AND TOKEN PIPELINE
  logic [6:1] stage_valid;                 // bit e: lookup registered at edge e
  logic [8:1] stage_token;                 // bit e: token registered at edge e
  logic       cfg_stage_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_token <= '0;
      cfg_stage_q <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], key_valid};
      stage_token <= {stage_token[7:1], cfg_token};
      cfg_stage_q <= cfg_stage;
    end
  end

  assign summary_valid = stage_valid[4];

  // TABLE ACCESS BY STAGE
  logic root_access;
  logic node_access;
  logic leaf_access;
  logic leaf_result;
  logic vector_access;
  logic vector_result;
  logic root_commit;
  logic node_commit;

  // Accesses are gated by the reset as well, so a token caught by the reset edge writes nothing.
  assign root_access = stage_token[1] & engine_rst_n & (cfg_table_q == TABLE_ROOT);
  assign node_access = stage_token[2] & engine_rst_n & (cfg_table_q == TABLE_NODE);
  assign leaf_access = stage_token[2] & engine_rst_n & (cfg_table_q == TABLE_LEAF);
  assign leaf_result = stage_token[3] & engine_rst_n & (cfg_table_q == TABLE_LEAF);
  assign vector_access = stage_token[6] & engine_rst_n & (cfg_table_q == TABLE_VECTOR);
  assign vector_result = stage_token[8] & engine_rst_n & (cfg_table_q == TABLE_VECTOR);

  assign root_commit = root_access & cfg_write_q;
  assign node_commit = node_access & cfg_write_q;

  // STAGING
  logic [7:0]   staging_load;
  logic [255:0] staging;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      staging_load[k] = cfg_stage_q & (cfg_sub_q == 3'(k));
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_staging
    gated_register u_word (
      .clk         (clk),
      .test_enable (scan_en),
      .load        (staging_load[k]),
      .data        (cfg_wdata_q),
      .value       (staging[32*k +: 32])
    );
  end

  // ROOT TABLE
  logic [223:0] root_bits;

  // Unused root slots read as 0xFFFFFFFF, the value that no key passes.
  for (genvar j = 0; j < 7; j++) begin : g_root
    if (j < ROOT_SLOTS) begin : g_stored
      gated_register u_word (
        .clk         (clk),
        .test_enable (scan_en),
        .load        (root_commit),
        .data        (staging[32*j +: 32]),
        .value       (root_bits[32*j +: 32])
      );
    end else begin : g_unused
      assign root_bits[32*j +: 32] = '1;
    end
  end

  // NODE TABLE
  logic [NODES*224-1:0] node_bits;
  logic [NODES-1:0]     row_node_select;
  logic [NODES-1:0]     node_load;

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      row_node_select[n] = cfg_row_q[CHILD1_BITS-1:0] == CHILD1_BITS'(n);
    end
  end

  assign node_load = row_node_select & {NODES{node_commit}};

  for (genvar n = 0; n < NODES; n++) begin : g_node
    for (genvar j = 0; j < 7; j++) begin : g_word
      gated_register u_word (
        .clk         (clk),
        .test_enable (scan_en),
        .load        (node_load[n]),
        .data        (staging[32*j +: 32]),
        .value       (node_bits[224*n + 32*j +: 32])
      );
    end
  end

  // LEVEL 1
  logic [6:0]             root_above;
  logic [2:0]             root_child;
  logic [8:0]             root_thermometer;
  logic [NODES-1:0]       root_select;
  logic [CHILD1_BITS-1:0] stage2_child1;
  logic [NODES-1:0]       stage2_node_select;  // one-hot
  logic [31:0]            stage2_key;

  node_search u_root_search (
    .key        (stage1_key),
    .boundaries (root_bits),
    .above      (root_above),
    .child      (root_child)
  );

  assign root_thermometer = {1'b0, root_above, 1'b1};

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      root_select[n] = root_thermometer[n] & ~root_thermometer[n+1];
    end
  end

  // A token selects the node of its row, so that a node read can use the level-2 mux.
  always_ff @(posedge clk) begin
    stage2_child1 <= root_child[CHILD1_BITS-1:0];
    if (stage_token[1]) begin
      stage2_node_select <= row_node_select;
    end else begin
      stage2_node_select <= root_select;
    end
  end

  gated_register u_stage2_key (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (stage_valid[1]),
    .data        (stage1_key),
    .value       (stage2_key)
  );

  // LEVEL 2
  logic [223:0] selected_node;
  logic [2:0]   node_child;
  logic [5:0]   tree_address;
  logic [5:0]   row_address;
  logic [5:0]   leaf_address;
  logic         leaf_enable;
  logic         leaf_write;
  logic [255:0] leaf_row;

  // Critical path: node select, compare and encode must reach the leaf SRAM address in one cycle.
  always_comb begin
    selected_node = '0;
    for (int n = 0; n < NODES; n++) begin
      selected_node = selected_node | (node_bits[224*n +: 224] & {224{stage2_node_select[n]}});
    end
  end

  node_search u_node_search (
    .key        (stage2_key),
    .boundaries (selected_node),
    .above      (),
    .child      (node_child)
  );

  assign tree_address = 6'({stage2_child1, node_child});
  assign row_address = 6'(cfg_row_q[CHILD1_BITS+2:0]);
  assign leaf_address = leaf_access ? row_address : tree_address;
  assign leaf_enable = stage_valid[2] | leaf_access;
  assign leaf_write = leaf_access & cfg_write_q;

  sram_64x256 u_leaf_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (leaf_enable),
    .write     (leaf_write),
    .address   (leaf_address),
    .wdata     (staging),
    .rdata     (leaf_row)
  );

  // LEVEL 3
  logic [CHILD1_BITS-1:0]   stage3_child1;
  logic [2:0]               stage3_child2;
  logic [31:0]              stage3_key;
  logic [6:0]               leaf_above;
  logic [2:0]               leaf_child;
  logic [3:0]               summary_low;
  logic [3:0]               summary_high;
  logic [3:0]               child_summary;
  logic [INTERVAL_BITS-1:0] stage4_interval;

  always_ff @(posedge clk) begin
    stage3_child1 <= stage2_child1;
    stage3_child2 <= node_child;
  end

  gated_register u_stage3_key (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (stage_valid[2]),
    .data        (stage2_key),
    .value       (stage3_key)
  );

  node_search u_leaf_search (
    .key        (stage3_key),
    .boundaries (leaf_row[223:0]),
    .above      (leaf_above),
    .child      (leaf_child)
  );

  // Summary select as a mux tree on the thermometer code, like the child encode.
  assign summary_low = leaf_above[1] ? (leaf_above[2] ? leaf_row[239:236] : leaf_row[235:232])
                                     : (leaf_above[0] ? leaf_row[231:228] : leaf_row[227:224]);
  assign summary_high = leaf_above[5] ? (leaf_above[6] ? leaf_row[255:252] : leaf_row[251:248])
                                      : (leaf_above[4] ? leaf_row[247:244] : leaf_row[243:240]);
  assign child_summary = leaf_above[3] ? summary_high : summary_low;

  always_ff @(posedge clk) begin
    stage4_interval <= {stage3_child1, stage3_child2, leaf_child};
    summary <= child_summary;
  end

  // INTERVAL TO THE RULE SRAMS
  logic [INTERVAL_BITS-1:0] stage5_interval;
  logic [INTERVAL_BITS-1:0] stage6_interval;

  // A token puts its row in the interval's place, so the rule SRAM address needs no mux.
  always_ff @(posedge clk) begin
    if (stage_token[4]) begin
      stage5_interval <= cfg_row_q[INTERVAL_BITS-1:0];
    end else begin
      stage5_interval <= stage4_interval;
    end
    stage6_interval <= stage5_interval;
  end

  // RULE WORDS
  logic [BANKS-1:0]      bank_match;
  logic [3:0]            word_lookup;
  logic [3:0]            word_target;
  logic [3:0][BANKS-1:0] bank_enable;
  logic                  vector_write;

  if (BANKS > 1) begin : g_two_banks
    assign bank_match[0] = ~stage6_interval[INTERVAL_BITS-1];
    assign bank_match[1] = stage6_interval[INTERVAL_BITS-1];
  end else begin : g_one_bank
    assign bank_match = 1'b1;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word_lookup[w] = stage_valid[6] & stage6_mask[w] & engine_rst_n;
      word_target[w] = vector_access & (cfg_word_q == 2'(w));
      bank_enable[w] = {BANKS{word_lookup[w] | word_target[w]}} & bank_match;
    end
  end

  assign vector_write = vector_access & cfg_write_q;

  for (genvar w = 0; w < 4; w++) begin : g_word
    rule_word #(
      .BANKS (BANKS)
    ) u_rule_word (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .bank_enable (bank_enable[w]),
      .write       (vector_write),
      .address     (stage6_interval[7:0]),
      .stage_load  (staging_load[3:0]),
      .stage_data  (cfg_wdata_q),
      .read        (word_lookup[w] | (word_target[w] & ~cfg_write_q)),
      .vector_word (vector[128*w +: 128])
    );
  end

  // TABLE READS
  logic         root_read;
  logic         node_read;
  logic         leaf_read;
  logic         vector_read;
  logic         table_read;
  logic [255:0] root_entry;
  logic [255:0] node_entry;
  logic [31:0]  vector_read_word;
  logic [31:0]  read_data;

  assign root_read = root_access & ~cfg_write_q;
  assign node_read = node_access & ~cfg_write_q;
  assign leaf_read = leaf_result & ~cfg_write_q;
  assign vector_read = vector_result & ~cfg_write_q;
  assign table_read = root_read | node_read | leaf_read | vector_read;

  // Word 7 of a root or node entry and words 4 to 7 of a vector entry read as zero.
  assign root_entry = {32'h0, root_bits};
  assign node_entry = {32'h0, selected_node};

  // A vector read is taken from the vector outputs, one edge after the word's register.
  assign vector_read_word = vector[128*cfg_word_q + 32*cfg_sub_q[1:0] +: 32] & {32{~cfg_sub_q[2]}};

  assign read_data = ({32{root_read}} & root_entry[32*cfg_sub_q +: 32])
                   | ({32{node_read}} & node_entry[32*cfg_sub_q +: 32])
                   | ({32{leaf_read}} & leaf_row[32*cfg_sub_q +: 32])
                   | ({32{vector_read}} & vector_read_word);

  gated_register u_read_data (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (table_read),
    .data        (read_data),
    .value       (cfg_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= table_read;
    end
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
