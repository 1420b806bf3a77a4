`timescale 1ns/1ps

module acl_top_tb;

  // REGISTER MAP AND CODES
  localparam int RULES = 512;
  localparam logic [15:0] INFO_ADDR = 16'h0000;
  localparam logic [15:0] ENTRY_ADDR = 16'h0010;
  localparam logic [15:0] COMMIT_ADDR = 16'h0014;
  localparam logic [15:0] STAGE_ADDR = 16'h0020;
  localparam logic [15:0] DATA_ADDR = 16'h0040;
  localparam logic [31:0] ENTRY_FIELDS = 32'h0077_31ff;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int TOP = 4;
  localparam int ROOT = 0;
  localparam int NODE = 1;
  localparam int LEAF = 2;
  localparam int VECTOR = 3;
  localparam int LABEL = 0;
  localparam int PSUMMARY = 1;
  localparam int PVECTOR = 2;
  localparam int ACTION = 3;
  localparam int DEFAULT = 4;

  localparam int OTHER = 0;
  localparam int COMMIT = 1;
  localparam int DATA = 2;

  localparam int NEVER = -1000000;
  localparam int MAX_ERRORS = 10;
  localparam int PROGRAM_LINES = 1 << 17;
  localparam int LATENCY = 12;
  localparam int WINDOW = 64;

  // SETTINGS
  real period_ns = 1.0;
  real drive_delay = 0.2;
  real sample_delay = 0.5;
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  int errors = 0;
  bit trace = 0;
  int watchdog_cycles = 1000000;

  // CLOCKS AND DUT
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int cycle = 0;
  event sampled;

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [111:0] hdr_data = '0;
  logic hdr_ready;
  logic res_valid;
  logic res_hit;
  logic [8:0] res_rule;
  logic [63:0] res_action;
  logic [7:0] res_tag;
  logic [575:0] pkt_in = '0;
  logic [575:0] pkt_out;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [41:0] scan_in = '0;
  logic [41:0] scan_out;

  acl_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_rule(res_rule),
    .res_action(res_action),
    .res_tag(res_tag),
    .pkt_in(pkt_in),
    .pkt_out(pkt_out),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit axi_edge(int n);
    return n % 2 == 1;
  endfunction

  // CASE FILES
  logic [511:0] rule_file [RULES];
  logic [63:0] default_file [1];
  logic [47:0] program_file [PROGRAM_LINES];
  logic [31:0] boundary_file [4*511];

  logic [31:0] rule_low [4][RULES];
  logic [31:0] rule_high [4][RULES];
  logic [255:0] rule_protocols [RULES];
  logic [63:0] rule_action [RULES];
  logic [63:0] default_action;
  logic [255:0] used_protocols;
  int live_rule [$];
  int boundary_count [4];

  function automatic void rebuild_rules();
    used_protocols = '0;
    live_rule.delete();
    for (int r = 0; r < RULES; r++) begin
      bit live = rule_protocols[r] != '0;
      for (int f = 0; f < 4; f++) live &= rule_low[f][r] <= rule_high[f][r];
      if (live) begin
        live_rule.push_back(r);
        used_protocols |= rule_protocols[r];
      end
    end
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name};
    for (int r = 0; r < RULES; r++) rule_file[r] = {16{32'hdead_beef}};
    for (int i = 0; i < 4*511; i++) boundary_file[i] = 32'hdead_beef;
    for (int i = 0; i < PROGRAM_LINES; i++) program_file[i] = 48'hdead_beef_0000;
    default_file[0] = 64'hdead_beef_dead_beef;
    $readmemh({folder, "/rules.hex"}, rule_file);
    $readmemh({folder, "/default.hex"}, default_file);
    $readmemh({folder, "/program.hex"}, program_file);
    $readmemh({folder, "/boundaries.hex"}, boundary_file);

    if (default_file[0] == 64'hdead_beef_dead_beef) fail({folder, "/default.hex holds no action"});
    default_action = default_file[0];
    for (int r = 0; r < RULES; r++) begin
      if (rule_file[r] == {16{32'hdead_beef}}) fail($sformatf("%s/rules.hex has no rule %0d", folder, r));
      rule_low[0][r] = rule_file[r][31:0];
      rule_high[0][r] = rule_file[r][63:32];
      rule_low[1][r] = rule_file[r][95:64];
      rule_high[1][r] = rule_file[r][127:96];
      rule_low[2][r] = {16'd0, rule_file[r][143:128]};
      rule_high[2][r] = {16'd0, rule_file[r][159:144]};
      rule_low[3][r] = {16'd0, rule_file[r][175:160]};
      rule_high[3][r] = {16'd0, rule_file[r][191:176]};
      rule_protocols[r] = rule_file[r][447:192];
      rule_action[r] = rule_file[r][511:448];
    end
    rebuild_rules();

    // boundaries are strictly rising, then padded with all ones
    for (int f = 0; f < 4; f++) begin
      bit padding = 0;
      boundary_count[f] = 0;
      for (int i = 0; i < 511; i++) begin
        logic [31:0] value = boundary_file[511*f + i];
        if (value == 32'hffff_ffff) padding = 1;
        else if (padding || (i > 0 && value <= boundary_file[511*f + i - 1]) || (f >= 2 && value > 32'hffff))
          fail($sformatf("%s/boundaries.hex field %0d line %0d is out of order", folder, f, i));
        else boundary_count[f]++;
      end
    end
  endtask

  // TABLE IMAGE
  // One 256-bit row per table entry, in the DATA word layout, keyed by target, table, word and row.
  int intervals = 0;
  logic [255:0] table_now [int];
  logic [255:0] table_programmed [int];
  bit dirty [int];
  bit tables_ready = 0;

  function automatic int row_key(int target, int table_id, int word, int row);
    int index = 0;
    int half = 0;
    if (target < TOP) begin
      case (table_id)
        NODE: index = row & 7;
        LEAF: index = row & (intervals == 256 ? 31 : 63);
        VECTOR: begin
          index = row & (intervals == 256 ? 255 : 511);
          half = word & 3;
        end
        default: index = 0;
      endcase
    end else begin
      case (table_id)
        LABEL: index = row & 255;
        PSUMMARY: index = row & 15;
        PVECTOR: begin
          index = row & 15;
          half = word & 1;
        end
        ACTION: index = row & 511;
        default: index = 0;
      endcase
    end
    return (target << 14) | (table_id << 11) | (half << 9) | index;
  endfunction

  function automatic int entry_key(logic [31:0] entry);
    return row_key(int'(entry[22:20]), int'(entry[18:16]), int'(entry[13:12]), int'(entry[8:0]));
  endfunction

  function automatic logic [31:0] key_entry(int key);
    return {9'd0, 3'(key >> 14), 1'b0, 3'(key >> 11), 2'b0, 2'(key >> 9), 3'b0, 9'(key)};
  endfunction

  function automatic int words_used(int target, int table_id);
    if (target < TOP) return table_id == LEAF ? 8 : table_id == VECTOR ? 4 : 7;
    return table_id == PVECTOR ? 8 : table_id == ACTION || table_id == DEFAULT ? 2 : 1;
  endfunction

  function automatic logic [7:0] words_mask(int target, int table_id);
    return 8'((1 << words_used(target, table_id)) - 1);
  endfunction

  function automatic logic [255:0] row_mask(int target, int table_id);
    if (target == TOP && (table_id == LABEL || table_id == PSUMMARY)) return 256'hf;
    return {256{1'b1}} >> (32 * (8 - words_used(target, table_id)));
  endfunction

  function automatic int stage_edge(int target, int table_id);
    if (target < TOP) return table_id == ROOT ? 2 : table_id == VECTOR ? 7 : 3;
    case (table_id)
      LABEL: return 1;
      PSUMMARY: return 4;
      PVECTOR: return 7;
      ACTION: return 11;
      default: return 12;
    endcase
  endfunction

  function automatic bit entry_valid(logic [31:0] entry);
    if (entry[22:20] < 3'd4) return entry[18:16] < 3'd4;
    return entry[22:20] == 3'd4 && entry[18:16] < 3'd5;
  endfunction

  function automatic void update_dirty(int key);
    if (!tables_ready) return;
    if (table_now.exists(key) && table_programmed.exists(key) && table_now[key] == table_programmed[key])
      dirty.delete(key);
    else
      dirty[key] = 1;
  endfunction

  // CLASSIFIER
  typedef struct packed {
    logic hit;
    logic [8:0] rule;
    logic [63:0] action;
    logic [7:0] tag;
  } result_t;

  function automatic logic [31:0] header_key(logic [111:0] header, int field);
    case (field)
      0: return header[111:80];
      1: return header[79:48];
      2: return {16'd0, header[47:32]};
      default: return {16'd0, header[31:16]};
    endcase
  endfunction

  int unknown_key;
  bit record_reach = 0;
  bit wanted [int];
  int searched [4];                     // intervals of the last classified header

  function automatic logic [255:0] read_row(int key, inout bit unknown);
    if (record_reach) wanted[key] = 1;
    if (table_now.exists(key)) return table_now[key];
    unknown = 1;
    unknown_key = key;
    return '0;
  endfunction

  function automatic result_t first_rule(logic [511:0] vector, logic [7:0] tag, inout bit unknown);
    result_t result;
    logic [255:0] row;
    result = '{hit: 1'b0, rule: 9'd0, action: 64'd0, tag: tag};
    for (int r = 0; r < RULES; r++) begin
      if (vector[r]) begin
        result.hit = 1'b1;
        result.rule = 9'(r);
        break;
      end
    end
    row = result.hit ? read_row(row_key(TOP, ACTION, 0, int'(result.rule)), unknown) : read_row(row_key(TOP, DEFAULT, 0, 0), unknown);
    result.action = row[63:0];
    return result;
  endfunction

  function automatic result_t classify(logic [111:0] header, output bit unknown);
    logic [255:0] row;
    logic [3:0] mask = 4'hf;
    logic [3:0] label;
    logic [511:0] vector = '0;
    int interval [4];
    unknown = 0;

    // search each field
    for (int f = 0; f < 4; f++) begin
      logic [31:0] key = header_key(header, f);
      int c1 = 0;
      int c2 = 0;
      int c3 = 0;
      row = read_row(row_key(f, ROOT, 0, 0), unknown);
      for (int j = 0; j < 7; j++) if (key > row[32*j +: 32]) c1++;
      row = read_row(row_key(f, NODE, 0, c1), unknown);
      for (int j = 0; j < 7; j++) if (key > row[32*j +: 32]) c2++;
      row = read_row(row_key(f, LEAF, 0, 8*c1 + c2), unknown);
      for (int j = 0; j < 7; j++) if (key > row[32*j +: 32]) c3++;
      mask &= row[224 + 4*c3 +: 4];
      interval[f] = 64*c1 + 8*c2 + c3;
      searched[f] = interval[f];
    end

    // protocol
    row = read_row(row_key(TOP, LABEL, 0, int'(header[15:8])), unknown);
    label = row[3:0];
    row = read_row(row_key(TOP, PSUMMARY, 0, int'(label)), unknown);
    mask &= row[3:0];

    // masked words
    for (int w = 0; w < 4; w++) begin
      if (mask[w]) begin
        logic [127:0] word;
        row = read_row(row_key(TOP, PVECTOR, w >> 1, int'(label)), unknown);
        word = row[128*(w & 1) +: 128];
        for (int f = 0; f < 4; f++) begin
          row = read_row(row_key(f, VECTOR, w, interval[f]), unknown);
          word &= row[127:0];
        end
        vector[128*w +: 128] = word;
      end
    end
    return first_rule(vector, header[7:0], unknown);
  endfunction

  function automatic result_t brute_force(logic [111:0] header);
    result_t result;
    logic [31:0] key [4];
    for (int f = 0; f < 4; f++) key[f] = header_key(header, f);
    result = '{hit: 1'b0, rule: 9'd0, action: default_action, tag: header[7:0]};
    for (int r = 0; r < RULES; r++) begin
      if (rule_protocols[r][header[15:8]]
          && key[0] >= rule_low[0][r] && key[0] <= rule_high[0][r]
          && key[1] >= rule_low[1][r] && key[1] <= rule_high[1][r]
          && key[2] >= rule_low[2][r] && key[2] <= rule_high[2][r]
          && key[3] >= rule_low[3][r] && key[3] <= rule_high[3][r]) begin
        result.hit = 1'b1;
        result.rule = 9'(r);
        result.action = rule_action[r];
        break;
      end
    end
    return result;
  endfunction

  // A commit cut off by rst_n whose slot the reset hid. Lookups may see either row until it is read back.
  bit alt_active = 0;
  int alt_key;
  logic [255:0] alt_row;

  function automatic result_t classify_alternative(logic [111:0] header, output bit unknown);
    result_t result;
    bit existed = table_now.exists(alt_key);
    logic [255:0] saved;
    if (existed) saved = table_now[alt_key];
    table_now[alt_key] = alt_row;
    result = classify(header, unknown);
    if (existed) table_now[alt_key] = saved;
    else table_now.delete(alt_key);
    return result;
  endfunction

  // RESET STATE
  bit clk_reset = 0;
  int reset_edge = NEVER;
  int release_edge = NEVER;
  int slave_reset_edge = NEVER;
  bit axi_reset = 0;
  int axi_reset_edge = NEVER;
  int axi_release_edge = NEVER;
  bit clk_rise_pending = 0;
  bit axi_rise_pending = 0;             // from edge G of axi_rst_n until the readies rise
  bit barred_reported = 0;
  int last_token_edge = NEVER;
  int b_handshake_edge = NEVER;
  int r_handshake_edge = NEVER;

  // REGISTER MODEL
  typedef struct packed {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int kind;
    bit needs_slot;
    bit may_slot;
    bit slot_closed;
    bit slotted;
    int slot_edge;
    int take_edge;
    logic [1:0] resp;
    bit resp_any;
    int candidates;
    logic [3:0][31:0] candidate;
    bit alt_probe;
    bit entry_read;
    int entries;
    logic [2:0][31:0] entry;
    logic [255:0] stage;
    int key;
    bit had_old;
    logic [255:0] old_row;
    bit clk_cut;
    int cut_edge;
    bit responded;
    bit dropped;
  } op_t;

  op_t ops [$];
  int entry_choices = 1;
  logic [2:0][31:0] entry_choice = '0;
  logic [255:0] staging [5];
  logic [7:0] staging_known [5];
  bit aw_taken = 0;
  bit w_taken = 0;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  int last_response_edge = NEVER;
  int last_take_edge = NEVER;

  function automatic void add_entry_choice(logic [31:0] value);
    value &= ENTRY_FIELDS;
    for (int i = 0; i < entry_choices; i++) if (entry_choice[i] == value) return;
    if (entry_choices < 3) begin
      entry_choice[entry_choices] = value;
      entry_choices++;
    end
  endfunction

  // Under rst_n an access either completes normally or is answered SLVERR, which check_response handles.
  function automatic bit effect_uncertain(int n);
    return axi_reset_edge != NEVER && n >= axi_reset_edge && (axi_reset || n <= axi_reset_edge + 4);
  endfunction

  // STAGE and COMMIT writes and DATA reads need the clk domain, so rst_n answers them with SLVERR at edge S.
  function automatic bit needs_clk(op_t op);
    if (op.write) return op.addr == COMMIT_ADDR || (op.addr >= STAGE_ADDR && op.addr < DATA_ADDR);
    return op.addr >= DATA_ADDR && op.addr < DATA_ADDR + 16'h20;
  endfunction

  // Reads of STAGE or COMMIT and writes to DATA need no clk domain, and either answer is taken.
  function automatic bit may_need_clk(op_t op);
    if (op.write) return op.addr >= DATA_ADDR && op.addr < DATA_ADDR + 16'h20;
    return op.addr == COMMIT_ADDR || (op.addr >= STAGE_ADDR && op.addr < DATA_ADDR);
  endfunction

  function automatic op_t new_op(int n, bit write, logic [15:0] addr);
    op_t op = '0;
    op.write = write;
    op.addr = addr & 16'hfffc;
    op.take_edge = n;
    op.resp = OKAY;
    op.slot_edge = NEVER;
    op.cut_edge = NEVER;
    last_take_edge = n;

    // taken while a reset is on its way
    if (reset_edge != NEVER && n >= reset_edge && (clk_reset || n < release_edge + 4)) begin
      op.clk_cut = 1;
      op.cut_edge = slave_reset_edge;
      op.slot_closed = n > reset_edge;
    end

    // taken at or after the first edge that samples axi_rst_n low, so never answered
    if (axi_rise_pending && n >= axi_reset_edge) op.dropped = 1;
    return op;
  endfunction

  function automatic void take_write(int n, logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    op_t op = new_op(n, 1, addr);
    bit uncertain = effect_uncertain(n);
    logic [31:0] entry = entry_choice[0];
    op.data = data;
    op.strb = strb;
    if (strb != 4'hf) begin
      op.resp = SLVERR;
      op.may_slot = op.addr == COMMIT_ADDR;
    end else if (op.addr == ENTRY_ADDR) begin
      if (uncertain) add_entry_choice(data);
      else begin
        entry_choices = 1;
        entry_choice[0] = data & ENTRY_FIELDS;
      end
    end else if (op.addr == COMMIT_ADDR || (op.addr >= STAGE_ADDR && op.addr < DATA_ADDR)) begin
      if (entry_choices > 1) fail("STAGE or COMMIT issued before ENTRY was rewritten after a reset");
      if (!entry_valid(entry)) begin
        op.resp = SLVERR;
        op.may_slot = op.addr == COMMIT_ADDR;
      end else if (op.addr == COMMIT_ADDR) begin
        int target = int'(entry[22:20]);
        int table_id = int'(entry[18:16]);
        op.kind = COMMIT;
        op.needs_slot = 1;
        op.entry[0] = entry;
        op.key = entry_key(entry);
        op.stage = staging[target] & row_mask(target, table_id);
        if ((~staging_known[target] & words_mask(target, table_id)) != 0)
          fail($sformatf("COMMIT of entry %08h uses staging words that were never written", entry));
      end else begin
        int target = int'(entry[22:20]);
        int k = int'(op.addr[4:2]);
        staging[target][32*k +: 32] = data;
        staging_known[target][k] = !uncertain;
      end
    end else if (op.addr == INFO_ADDR || (op.addr >= DATA_ADDR && op.addr < DATA_ADDR + 16'h20)) begin
      op.resp_any = 1;
    end else begin
      op.resp = SLVERR;
    end
    if (trace) $display("trace %0d: write 0x%04h data %08h strb %h taken", n, addr, data, strb);
    ops.push_back(op);
  endfunction

  function automatic void take_read(int n, logic [15:0] addr);
    op_t op = new_op(n, 0, addr);
    if (op.addr == INFO_ADDR) begin
      op.candidates = intervals == 0 ? 0 : 1;
      op.candidate[0] = {16'd512, 16'(intervals)};
    end else if (op.addr == ENTRY_ADDR) begin
      op.entry_read = 1;
      op.candidates = entry_choices;
      for (int i = 0; i < entry_choices; i++) op.candidate[i] = entry_choice[i];
    end else if (op.addr == COMMIT_ADDR || (op.addr >= STAGE_ADDR && op.addr < DATA_ADDR)) begin
      // With an ENTRY of no table this is both a write-only read and a bad STAGE or COMMIT access.
      op.candidates = 1;
      op.candidate[0] = 0;
      for (int i = 0; i < entry_choices; i++) if (!entry_valid(entry_choice[i])) op.resp_any = 1;
    end else if (op.addr >= DATA_ADDR && op.addr < DATA_ADDR + 16'h20) begin
      bit all_valid = 1;
      bit any_valid = 0;
      for (int i = 0; i < entry_choices; i++) begin
        all_valid &= entry_valid(entry_choice[i]);
        any_valid |= entry_valid(entry_choice[i]);
      end
      op.kind = DATA;
      op.entries = entry_choices;
      op.entry = entry_choice;
      if (all_valid) op.needs_slot = 1;
      else if (any_valid) begin
        op.may_slot = 1;
        op.resp_any = 1;
      end else begin
        op.may_slot = 1;
        op.resp = SLVERR;
      end
    end else begin
      op.resp = SLVERR;
    end
    if (trace) $display("trace %0d: read 0x%04h taken", n, addr);
    ops.push_back(op);
  endfunction

  // SLOTS
  int last_slot_edge = NEVER;
  int slot_count = 0;
  int slot_notice_edge = NEVER;
  int slot_notice_kind = OTHER;

  function automatic void apply_commit(int i);
    int key = ops[i].key;
    ops[i].had_old = table_now.exists(key);
    if (ops[i].had_old) ops[i].old_row = table_now[key];
    table_now[key] = ops[i].stage;
    if (trace) $display("trace %0d: commit %08h at slot %0d: %064h", cycle, key_entry(key), ops[i].slot_edge, ops[i].stage);
    if (alt_active && alt_key == key) alt_active = 0;
    update_dirty(key);
  endfunction

  function automatic void revert_commit(int i);
    int key = ops[i].key;
    if (trace) $display("trace %0d: commit %08h at slot %0d cut off by rst_n", cycle, key_entry(key), ops[i].slot_edge);
    if (ops[i].had_old) table_now[key] = ops[i].old_row;
    else table_now.delete(key);
    update_dirty(key);
  endfunction

  function automatic void read_candidates(int i);
    int k = int'(ops[i].addr[4:2]);
    ops[i].candidates = 0;
    for (int e = 0; e < ops[i].entries; e++) begin
      int key;
      logic [255:0] row;
      if (!entry_valid(ops[i].entry[e])) continue;
      key = entry_key(ops[i].entry[e]);
      if (!table_now.exists(key)) begin
        ops[i].candidates = 0;
        return;
      end
      row = table_now[key];
      ops[i].candidate[ops[i].candidates] = row[32*k +: 32];
      ops[i].candidates++;
      if (alt_active && key == alt_key && ops[i].entries == 1) begin
        ops[i].candidate[1] = alt_row[32*k +: 32];
        ops[i].candidates = 2;
        ops[i].alt_probe = 1;
        ops[i].key = key;
      end
    end
  endfunction

  function automatic void slot_observed(int token);
    int found = -1;
    if (token - last_slot_edge < 8) fail($sformatf("update slots at edges %0d and %0d are closer than eight cycles", last_slot_edge, token));
    last_slot_edge = token;
    slot_count++;
    if (!token_sure(token)) return;
    last_token_edge = token;
    foreach (ops[i]) begin
      if (!ops[i].slotted && !ops[i].slot_closed && !ops[i].responded && (ops[i].needs_slot || ops[i].may_slot)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail("hdr_ready low with no COMMIT or DATA access outstanding");
      return;
    end
    ops[found].slotted = 1;
    ops[found].slot_edge = token;
    if (!ops[found].needs_slot) return;
    if (ops[found].kind == COMMIT) apply_commit(found);
    else read_candidates(found);
    slot_notice_edge = token;
    slot_notice_kind = ops[found].kind;
  endfunction

  // RESPONSES
  int commits_done = 0;
  int reads_done = 0;
  int slverr_count = 0;

  function automatic void check_response(int i, int n, logic [1:0] resp, logic [31:0] rdata);
    bit stage_write = ops[i].write && ops[i].addr >= STAGE_ADDR && ops[i].addr < DATA_ADDR;
    string what = $sformatf("%s 0x%04h taken at edge %0d", ops[i].write ? "write" : "read", ops[i].addr, ops[i].take_edge);
    ops[i].responded = 1;
    if (resp == SLVERR) slverr_count++;
    if (resp != OKAY && resp != SLVERR) begin
      fail($sformatf("%s answered with response %0d", what, resp));
      return;
    end

    // cut off by rst_n before it was answered
    if (ops[i].clk_cut && n >= ops[i].cut_edge && (needs_clk(ops[i]) || (may_need_clk(ops[i]) && resp == SLVERR))) begin
      int due = ops[i].take_edge == ops[i].cut_edge ? ops[i].cut_edge + 2 : ops[i].cut_edge;
      if (n != due) fail($sformatf("%s was answered at edge %0d, rst_n gives edge %0d", what, n, due));
      if (resp != SLVERR) begin
        fail($sformatf("%s cut off by rst_n answered OKAY", what));
        return;
      end
      if (!ops[i].write && rdata != 0) fail($sformatf("%s answered SLVERR with data 0x%08h", what, rdata));
      if (stage_write) for (int t = 0; t < 5; t++) staging_known[t][ops[i].addr[4:2]] = 0;
      return;
    end

    // normal completion
    if (ops[i].needs_slot && resp == OKAY) begin
      if (!ops[i].slotted) fail($sformatf("%s answered without an update slot", what));
      else if (n < ops[i].slot_edge + LATENCY)
        fail($sformatf("%s answered at edge %0d, before its token passed edge 12 (slot %0d)", what, n, ops[i].slot_edge));
    end
    if (ops[i].resp_any) begin
      if (resp == SLVERR && !ops[i].write && rdata != 0) fail($sformatf("%s answered SLVERR with data 0x%08h", what, rdata));
      if (resp == SLVERR || ops[i].write) return;
    end else if (resp != ops[i].resp) begin
      fail($sformatf("%s answered %s, expected %s", what, resp == OKAY ? "OKAY" : "SLVERR", ops[i].resp == OKAY ? "OKAY" : "SLVERR"));
      return;
    end
    if (ops[i].kind == COMMIT && resp == OKAY) commits_done++;
    if (ops[i].write) return;

    // read data
    if (resp == SLVERR) begin
      if (rdata != 0) fail($sformatf("%s answered SLVERR with data 0x%08h", what, rdata));
      return;
    end
    if (ops[i].kind == DATA) reads_done++;
    if (ops[i].candidates == 0) return;
    begin
      int match = -1;
      for (int c = 0; c < ops[i].candidates; c++) if (rdata == ops[i].candidate[c]) match = c;
      if (match < 0) begin
        fail($sformatf("%s returned 0x%08h, expected 0x%08h%s", what, rdata, ops[i].candidate[0],
                       ops[i].candidates > 1 ? $sformatf(" or 0x%08h", ops[i].candidate[1]) : ""));
        return;
      end
      if (ops[i].entry_read) begin
        entry_choices = 1;
        entry_choice[0] = rdata;
      end
      if (ops[i].alt_probe && alt_active && ops[i].candidate[0] != ops[i].candidate[1]) begin
        if (match == 1) table_now[alt_key] = alt_row;
        update_dirty(alt_key);
        alt_active = 0;
      end
    end
  endfunction

  // MONITOR
  typedef struct packed {
    logic rst_n;
    logic axi_rst_n;
    logic hdr_valid;
    logic [111:0] hdr_data;
    logic awvalid;
    logic [15:0] awaddr;
    logic wvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic bready;
    logic arvalid;
    logic [15:0] araddr;
    logic rready;
  } inputs_t;

  typedef struct packed {
    logic hdr_ready;
    logic res_valid;
    logic res_hit;
    logic [8:0] res_rule;
    logic [63:0] res_action;
    logic [7:0] res_tag;
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
  } outputs_t;

  inputs_t last_in;
  outputs_t last_out;
  logic [575:0] pkt_history [4];
  // Both internal resets first act at edge 5, so edge 6 is the first whose previous sample
  // holds reset values. Before that a netlist that starts at all ones may change any output.
  int check_from = 6;


  bit expect_valid [WINDOW];
  int expect_edge [WINDOW];
  bit expect_dropped [WINDOW];
  result_t expect_result [WINDOW];
  bit expect_has_alt [WINDOW];
  result_t expect_alt [WINDOW];
  logic [111:0] expect_header [WINDOW];

  bit accept_next = 0;
  int accept_next_edge = NEVER;
  longint accepted_total = 0;
  int results_total = 0;
  int hits_total = 0;
  int dropped_total = 0;
  int brute_checks = 0;

  // SRAM reads of a header under test_mode
  localparam int LEVEL3_READ = 1;
  localparam int VECTOR_READ = 2;
  localparam int ACTION_READ = 4;

  int test_first_edge = NEVER;          // edges of the last window that sample test_mode high
  int test_last_edge = NEVER;
  int test_results = 0;
  int test_masked_hits = 0;

  bit watch_enable = 0;
  logic [103:0] watch_key;
  result_t watch_old;
  result_t watch_new;
  int watch_old_count = 0;
  int watch_new_count = 0;

  function automatic bit same_result(result_t a, result_t b);
    return a.hit == b.hit && a.rule == b.rule && a.action == b.action;
  endfunction

  // SRAM reads of the header accepted at edge a that meet test_mode, at the edge that latches the address or the next
  function automatic int test_reads(int a);
    int reads = 0;
    if (test_last_edge == NEVER || a + 12 < test_first_edge || a + 3 > test_last_edge) return 0;
    for (int e = test_first_edge; e <= test_last_edge; e++) begin
      if (e == a + 3 || e == a + 4) reads |= LEVEL3_READ;
      if (e == a + 7 || e == a + 8) reads |= VECTOR_READ;
      if (e == a + 11 || e == a + 12) reads |= ACTION_READ;
    end
    return reads;
  endfunction

  // test_mode disables every SRAM and forces its output to zero. A level-3 row read as zero has all summaries clear, so
  // the mask and with it the vector are zero, as they are when the rule words read as zero. An action read as zero
  // replaces the action of a hit.
  function automatic result_t under_test_mode(result_t expected, int reads);
    result_t result = expected;
    if (reads & (LEVEL3_READ | VECTOR_READ)) begin
      logic [255:0] row = table_now[row_key(TOP, DEFAULT, 0, 0)];
      result.hit = 1'b0;
      result.rule = 9'd0;
      result.action = row[63:0];
    end else if (result.hit) begin
      result.action = 64'd0;
    end
    return result;
  endfunction

  function automatic string show(result_t r);
    return $sformatf("hit %0d rule %0d action %016h tag %02h", r.hit, r.rule, r.action, r.tag);
  endfunction

  function automatic void accept_header(int n, logic [111:0] header);
    int index = n % WINDOW;
    bit unknown;
    result_t expected = classify(header, unknown);
    accepted_total++;
    if (unknown && tables_ready) fail($sformatf("header %028h reaches entry %08h, which was never written", header, key_entry(unknown_key)));
    expect_valid[index] = 1;
    expect_edge[index] = n;
    expect_header[index] = header;
    expect_result[index] = expected;
    expect_has_alt[index] = alt_active;
    if (alt_active) expect_alt[index] = classify_alternative(header, unknown);
    expect_dropped[index] = reset_edge != NEVER && n >= reset_edge - 8 && n <= reset_edge + 1;
    if (tables_ready && !alt_active && dirty.num() == 0) begin
      result_t reference = brute_force(header);
      brute_checks++;
      if (!same_result(reference, expected))
        fail($sformatf("tables disagree with rules.hex for header %028h: tables give %s, rules give %s", header, show(expected), show(reference)));
    end
  endfunction

  function automatic void on_clk_reset(int n);
    for (int a = n - 8; a < n; a++) begin
      int index = ((a % WINDOW) + WINDOW) % WINDOW;
      if (expect_valid[index] && expect_edge[index] == a) expect_dropped[index] = 1;
    end
    slave_reset_edge = (axi_edge(n) ? n : n + 1) + 2;
    foreach (ops[i]) begin
      if (!ops[i].responded) begin
        ops[i].clk_cut = 1;
        ops[i].cut_edge = slave_reset_edge;
      end
    end
    clk_rise_pending = 1;
  endfunction

  // At edge E+1 every slot that rst_n let through has been seen.
  function automatic void cut_commits(int n);
    int e = n - 1;
    foreach (ops[i]) begin
      ops[i].slot_closed = 1;
      if (ops[i].dropped || ops[i].kind != COMMIT || !ops[i].needs_slot) continue;
      if (ops[i].slotted) begin
        int target = int'(ops[i].entry[0][22:20]);
        int table_id = int'(ops[i].entry[0][18:16]);
        if (ops[i].slot_edge + stage_edge(target, table_id) > e + 3) revert_commit(i);
      end else if (ops[i].entry[0][22:16] == 7'h40) begin
        // A token sent at E+2 still reaches the label table at E+3.
        alt_active = 1;
        alt_key = ops[i].key;
        alt_row = ops[i].stage;
      end
    end
  endfunction

  // The slave's reset clears ENTRY after every write that it dropped, so ENTRY is 0 from here on.
  function automatic void drop_axi_ops(int n);
    foreach (ops[i]) begin
      if (ops[i].write && ops[i].addr >= STAGE_ADDR && ops[i].addr < DATA_ADDR)
        for (int t = 0; t < 5; t++) staging_known[t][ops[i].addr[4:2]] = 0;
      ops[i].dropped = 1;
    end
    aw_taken = 0;
    w_taken = 0;
    entry_choices = 1;
    entry_choice[0] = 0;
  endfunction

  // A slot at G+4 was granted before the axi_rst_n clear and carries no token.
  function automatic bit token_sure(int slot);
    return axi_reset_edge == NEVER || slot != axi_reset_edge + 4;
  endfunction

  function automatic void axi_events(int n, inputs_t in, outputs_t out);
    bit transfer = (in.awvalid && out.awready) || (in.wvalid && out.wready) || (in.arvalid && out.arready);
    bit token_busy = last_slot_edge != NEVER && n <= last_slot_edge + LATENCY && token_sure(last_slot_edge);
    assert (!(transfer && token_busy))
      else fail($sformatf("an AXI transfer was taken while the token of slot %0d was in flight", last_slot_edge));

    if (out.bvalid && in.bready) begin
      int found = -1;
      foreach (ops[i]) if (found < 0 && ops[i].write && ops[i].responded && !ops[i].dropped) found = i;
      if (found >= 0) ops.delete(found);
      b_handshake_edge = n;
      last_response_edge = n;
    end
    if (out.rvalid && in.rready) begin
      int found = -1;
      foreach (ops[i]) if (found < 0 && !ops[i].write && ops[i].responded && !ops[i].dropped) found = i;
      if (found >= 0) ops.delete(found);
      r_handshake_edge = n;
      last_response_edge = n;
    end
    if (in.awvalid && out.awready) begin
      if (aw_taken) fail("a second write address was taken before the write data");
      aw_taken = 1;
      aw_addr = in.awaddr;
    end
    if (in.wvalid && out.wready) begin
      if (w_taken) fail("a second write data beat was taken before the write address");
      w_taken = 1;
      w_data = in.wdata;
      w_strb = in.wstrb;
    end
    if (aw_taken && w_taken) begin
      take_write(n, aw_addr, w_data, w_strb);
      aw_taken = 0;
      w_taken = 0;
    end
    if (in.arvalid && out.arready) begin
      take_read(n, in.araddr);
    end
  endfunction

  function automatic void edge_events(int n, inputs_t in, outputs_t out);
    // rst_n
    if (!in.rst_n && !clk_reset) begin
      clk_reset = 1;
      reset_edge = n;
      release_edge = NEVER;
      if (trace) $display("trace %0d: rst_n sampled low", n);
      on_clk_reset(n);
    end else if (in.rst_n && clk_reset && n >= reset_edge + 4) begin
      clk_reset = 0;
      release_edge = n;
      if (trace) $display("trace %0d: rst_n released", n);
    end
    if (n == reset_edge + 1) cut_commits(n);
    if (n == reset_edge + 4) last_slot_edge = NEVER;

    // axi_rst_n
    if (axi_edge(n)) begin
      if (!in.axi_rst_n && !axi_reset) begin
        axi_reset = 1;
        axi_reset_edge = n;
        axi_release_edge = NEVER;
        axi_rise_pending = 1;
        barred_reported = 0;
        if (trace) $display("trace %0d: axi_rst_n sampled low", n);
      end else if (in.axi_rst_n && axi_reset) begin
        axi_reset = 0;
        axi_release_edge = n;
        if (trace) $display("trace %0d: axi_rst_n sampled high", n);
      end
    end
    if (n == axi_reset_edge + 4) drop_axi_ops(n);
    if (n == axi_reset_edge + 5) begin
      for (int i = ops.size() - 1; i >= 0; i--) if (ops[i].dropped) ops.delete(i);
    end

    if (in.hdr_valid && out.hdr_ready) accept_header(n, in.hdr_data);
    if (axi_edge(n)) axi_events(n, in, out);

    // A response not taken by edge G is withdrawn there, and nothing taken so far is answered.
    if (n == axi_reset_edge) foreach (ops[i]) ops[i].dropped = 1;

  endfunction

  function automatic void check_result(int n, outputs_t out);
    int a = n - LATENCY;
    int index = ((a % WINDOW) + WINDOW) % WINDOW;
    bit present = a > 0 && expect_valid[index] && expect_edge[index] == a;
    bit wanted = present && !expect_dropped[index];
    if (present) begin
      expect_valid[index] = 0;
      if (expect_dropped[index]) dropped_total++;
    end
    if (n < check_from) return;
    if (out.res_valid !== wanted) begin
      if (wanted) fail($sformatf("no result for the header accepted at edge %0d", a));
      else fail($sformatf("res_valid high with no header accepted at edge %0d%s", a, present ? " (dropped by rst_n)" : ""));
      return;
    end
    if (wanted) begin
      result_t got = '{hit: out.res_hit, rule: out.res_rule, action: out.res_action, tag: out.res_tag};
      result_t expected = expect_result[index];
      int reads = test_reads(a);
      bit good;
      if (reads != 0) begin
        test_results++;
        if ((reads & LEVEL3_READ) && expected.hit) test_masked_hits++;
        expected = under_test_mode(expected, reads);
      end
      good = same_result(got, expected) && got.tag == expected.tag;
      if (!good && expect_has_alt[index] && reads == 0) good = same_result(got, expect_alt[index]) && got.tag == expected.tag;
      results_total++;
      if (got.hit) hits_total++;
      if (!good) fail($sformatf("header %028h accepted at edge %0d gave %s, expected %s", expect_header[index], a, show(got), show(expected)));
      if (watch_enable && expect_header[index][111:8] == watch_key) begin
        if (same_result(got, watch_old)) watch_old_count++;
        if (same_result(got, watch_new)) watch_new_count++;
      end
    end else if (n > check_from) begin
      if (out.res_hit !== last_out.res_hit || out.res_rule !== last_out.res_rule
          || out.res_action !== last_out.res_action || out.res_tag !== last_out.res_tag)
        fail($sformatf("res_hit, res_rule, res_action or res_tag changed without a result (rst_n edge %0d)", reset_edge));
    end
  endfunction

  function automatic void check_ready(int n, outputs_t out);
    bit low_window = reset_edge != NEVER && n >= reset_edge + 1 && (clk_reset || n <= release_edge + 3);
    if (n < check_from) return;
    if (low_window) begin
      if (out.hdr_ready !== 1'b0) fail($sformatf("hdr_ready high at edge %0d while rst_n acts (reset edge %0d)", n, reset_edge));
    end else if (out.hdr_ready !== 1'b1) begin
      slot_observed(n + 1);
    end
  endfunction

  // bvalid or rvalid from edge G of axi_rst_n until the readies rise, reported once for each reset
  function automatic void barred_response(int n, bit write);
    string channel = write ? "bvalid" : "rvalid";
    string direction = "read";
    string cause;
    if (barred_reported) return;
    barred_reported = 1;
    if (write) direction = "write";
    cause = {"with no ", direction, " outstanding"};
    foreach (ops[i]) begin
      string what = $sformatf("%s 0x%04h taken at edge %0d", direction, ops[i].addr, ops[i].take_edge);
      if (ops[i].write != write) continue;
      cause = ops[i].responded ? {"the response of the ", what, " was not withdrawn"} : {"answering the ", what};
      break;
    end
    fail($sformatf("%s high after edge %0d, axi_rst_n first sampled low at edge %0d: %s", channel, n, axi_reset_edge, cause));
  endfunction

  function automatic void check_axi(int n, outputs_t out);
    // valids low from the first edge that samples axi_rst_n low, at power-up too
    if (n < check_from) begin
      if (axi_rise_pending && n >= axi_reset_edge && (out.bvalid !== 1'b0 || out.rvalid !== 1'b0))
        barred_response(n, out.bvalid !== 1'b0);
      return;
    end

    // axi_clk registers change only on axi_clk edges
    if (!axi_edge(n)) begin
      if (out.awready !== last_out.awready || out.wready !== last_out.wready || out.arready !== last_out.arready
          || out.bvalid !== last_out.bvalid || out.rvalid !== last_out.rvalid
          || (out.bvalid && out.bresp !== last_out.bresp)
          || (out.rvalid && (out.rresp !== last_out.rresp || out.rdata !== last_out.rdata)))
        fail("an AXI output changed between axi_clk edges");
      return;
    end

    // write response
    if (axi_rise_pending) begin
      if (out.bvalid) barred_response(n, 1);
    end else if (out.bvalid) begin
      if (last_out.bvalid && b_handshake_edge != n) begin
        if (out.bresp !== last_out.bresp) fail("bresp changed while bvalid waited for bready");
      end else begin
        int found = -1;
        foreach (ops[i]) if (found < 0 && ops[i].write && !ops[i].responded && !ops[i].dropped) found = i;
        if (found < 0) fail("bvalid high with no write outstanding");
        else check_response(found, n, out.bresp, 0);
      end
    end else if (last_out.bvalid && b_handshake_edge != n) begin
      fail("bvalid dropped before bready");
    end

    // read response
    if (axi_rise_pending) begin
      if (out.rvalid) barred_response(n, 0);
    end else if (out.rvalid) begin
      if (last_out.rvalid && r_handshake_edge != n) begin
        if (out.rresp !== last_out.rresp || out.rdata !== last_out.rdata) fail("rdata or rresp changed while rvalid waited for rready");
      end else begin
        int found = -1;
        foreach (ops[i]) if (found < 0 && !ops[i].write && !ops[i].responded && !ops[i].dropped) found = i;
        if (found < 0) fail("rvalid high with no read outstanding");
        else check_response(found, n, out.rresp, out.rdata);
      end
    end else if (last_out.rvalid && r_handshake_edge != n) begin
      fail("rvalid dropped before rready");
    end

    // readies, which after a reset rise at an edge that the reset gives
    if ((clk_rise_pending && n >= slave_reset_edge) || (axi_rise_pending && n >= axi_reset_edge + 2)) begin
      bit due = 1;
      if (clk_rise_pending)
        due &= !clk_reset && n >= release_edge + 5 && last_out.bvalid !== 1'b1 && last_out.rvalid !== 1'b1;
      if (axi_rise_pending)
        due &= !axi_reset && n >= axi_release_edge + 6 && (last_token_edge == NEVER || n >= last_token_edge + 14);
      if (due) begin
        bit want_aw = !aw_taken;
        bit want_w = !w_taken;
        bit want_ar = !aw_taken && !w_taken;
        if (out.awready !== want_aw || out.wready !== want_w || out.arready !== want_ar)
          fail($sformatf("AXI readies %0d%0d%0d at edge %0d, where they must rise to %0d%0d%0d (rst_n %0d to %0d, axi_rst_n %0d to %0d, token %0d)",
                         out.awready, out.wready, out.arready, n, want_aw, want_w, want_ar, reset_edge, release_edge,
                         axi_reset_edge, axi_release_edge, last_token_edge));
        clk_rise_pending = 0;
        axi_rise_pending = 0;
      end else if (out.awready || out.wready || out.arready) begin
        fail($sformatf("an AXI ready is high at edge %0d, before the edge at which %s lets it rise (released at %0d, last response taken at %0d)",
                       n, string'(clk_rise_pending ? "rst_n" : "axi_rst_n"), clk_rise_pending ? release_edge : axi_release_edge,
                       last_response_edge));
        clk_rise_pending = 0;
        axi_rise_pending = 0;
      end
    end else if (ops.size() > 0) begin
      if (out.awready || out.wready || out.arready) fail("an AXI ready is high while a transaction is outstanding");
    end else if (aw_taken || w_taken) begin
      if ((aw_taken && out.awready) || (w_taken && out.wready)) fail("a write channel ready is high after its channel was taken");
    end else if (n < last_response_edge + 2) begin
      if (out.awready || out.wready || out.arready) fail("an AXI ready rose less than one axi_clk cycle after the response was taken");
    end else if (!(out.awready && out.wready && out.arready)) begin
      fail($sformatf("an AXI ready is low while the slave is idle (%0d%0d%0d, response %0d, rst_n %0d/%0d, axi_rst_n %0d/%0d)",
                     out.awready, out.wready, out.arready, last_response_edge, reset_edge, release_edge, axi_reset_edge, axi_release_edge));
    end
  endfunction

  function automatic void check_timeouts(int n);
    foreach (ops[i]) begin
      if (ops[i].responded || ops[i].dropped) continue;
      if (ops[i].clk_cut && needs_clk(ops[i]) && n > ops[i].cut_edge + (ops[i].take_edge == ops[i].cut_edge ? 2 : 0)) begin
        fail($sformatf("access 0x%04h cut off by rst_n got no response", ops[i].addr));
        ops[i].responded = 1;
      end else if (n > ops[i].take_edge + 600) begin
        fail($sformatf("access 0x%04h taken at edge %0d got no response", ops[i].addr, ops[i].take_edge));
        ops[i].responded = 1;
      end
    end
  endfunction

  task automatic monitor_sample();
    inputs_t now_in;
    outputs_t now_out;
    int n = cycle;

    now_in.rst_n = rst_n;
    now_in.axi_rst_n = axi_rst_n;
    now_in.hdr_valid = hdr_valid;
    now_in.hdr_data = hdr_data;
    now_in.awvalid = s_axi_awvalid;
    now_in.awaddr = s_axi_awaddr;
    now_in.wvalid = s_axi_wvalid;
    now_in.wdata = s_axi_wdata;
    now_in.wstrb = s_axi_wstrb;
    now_in.bready = s_axi_bready;
    now_in.arvalid = s_axi_arvalid;
    now_in.araddr = s_axi_araddr;
    now_in.rready = s_axi_rready;
    now_out.hdr_ready = hdr_ready;
    now_out.res_valid = res_valid;
    now_out.res_hit = res_hit;
    now_out.res_rule = res_rule;
    now_out.res_action = res_action;
    now_out.res_tag = res_tag;
    now_out.awready = s_axi_awready;
    now_out.wready = s_axi_wready;
    now_out.bvalid = s_axi_bvalid;
    now_out.bresp = s_axi_bresp;
    now_out.arready = s_axi_arready;
    now_out.rvalid = s_axi_rvalid;
    now_out.rdata = s_axi_rdata;
    now_out.rresp = s_axi_rresp;

    if (n > 0) edge_events(n, last_in, last_out);
    if (trace && (now_in.awvalid != last_in.awvalid || now_in.wvalid != last_in.wvalid || now_in.arvalid != last_in.arvalid
                  || now_in.bready != last_in.bready || now_in.rready != last_in.rready || now_in.axi_rst_n != last_in.axi_rst_n
                  || now_out.awready != last_out.awready || now_out.wready != last_out.wready || now_out.arready != last_out.arready
                  || now_out.bvalid != last_out.bvalid || now_out.rvalid != last_out.rvalid))
      $display("trace %0d: axi_rst_n %0d aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d", n, now_in.axi_rst_n,
               now_in.awvalid, now_out.awready, now_in.wvalid, now_out.wready, now_out.bvalid, now_in.bready,
               now_in.arvalid, now_out.arready, now_out.rvalid, now_in.rready);

    if (trace && (now_out.hdr_ready !== last_out.hdr_ready || now_out.res_valid !== last_out.res_valid))
      $display("trace %0d: hdr_ready %0d res_valid %0d hdr_valid %0d", n, now_out.hdr_ready, now_out.res_valid, now_in.hdr_valid);

    // outputs after edge n
    if (n >= 3 && pkt_out !== pkt_history[(n - 2) % 4])
      fail($sformatf("pkt_out after edge %0d is not pkt_in of edge %0d", n, n - 1));
    check_result(n, now_out);
    check_ready(n, now_out);
    check_axi(n, now_out);
    check_timeouts(n);

    accept_next = now_in.hdr_valid && now_out.hdr_ready;
    accept_next_edge = n + 1;
    last_in = now_in;
    last_out = now_out;
    pkt_history[n % 4] = pkt_in;
    if (n > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, the test did not finish", n);
      $display("BENCH FAIL");
      $finish;
    end
    ->sampled;
  endtask

  // PORT ASSERTIONS
  // Sampled at each clk edge before the registers behind the ports update. Bit i of a history is edge n-i. A reset
  // history bit is set where rst_n counts as low, which is for at least four edges from the first low sample.
  logic [7:0] reset_history = '0;
  int reset_start = NEVER;
  logic [7:0] axi_reset_history = '0;
  bit read_waiting = 0;
  bit write_waiting = 0;
  logic [31:0] waiting_rdata;
  logic [1:0] waiting_rresp;
  logic [1:0] waiting_bresp;

  always @(posedge clk) begin
    bit axi_now;
    bit clk_side_starts;
    bit axi_side_starts;
    bit readies_low;
    bit axi_cleared;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    axi_now = axi_edge(cycle);
    if (rst_n !== 1'b1 && !reset_history[0]) reset_start = cycle;
    reset_history = {reset_history[6:0], rst_n !== 1'b1 || (reset_history[0] && cycle < reset_start + 4)};
    axi_reset_history = {axi_reset_history[6:0], axi_now && axi_rst_n !== 1'b1};
    clk_side_starts = reset_history[4] && !reset_history[5];
    axi_side_starts = axi_reset_history[4] && !axi_reset_history[6];
    readies_low = s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0;

    if (cycle >= check_from) begin
      // readies low before either internal reset acts
      assert (!clk_side_starts || readies_low)
        else fail("assertion: an AXI ready is high at the edge where the rst_n internal reset acts");
      assert (!axi_side_starts || readies_low)
        else fail("assertion: an AXI ready is high at the edge where the axi_rst_n internal reset acts");

      // no header while the clk domain is in reset
      assert (!(hdr_valid === 1'b1 && hdr_ready === 1'b1) || reset_history[5:2] == 0)
        else fail("assertion: a header was taken while rst_n acts");
    end

    // a waiting response may fall only at edge G, two cycles back
    axi_cleared = axi_reset_history[2];
    aw_handshake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    ar_handshake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    if (axi_now && cycle >= check_from) begin
      // no AXI transfer while either domain is in reset
      assert (!(aw_handshake || w_handshake || ar_handshake) || !(reset_history[4] || axi_reset_history[4]))
        else fail($sformatf("assertion: an AXI transfer (aw %0d, w %0d, ar %0d) was taken while %s acts", aw_handshake,
                            w_handshake, ar_handshake, string'(reset_history[4] ? "rst_n" : "axi_rst_n")));

      // responses wait for their ready, and only axi_rst_n clears them
      if (read_waiting) begin
        assert (s_axi_rvalid === 1'b1 || axi_cleared) else fail("assertion: rvalid fell before rready");
        if (s_axi_rvalid === 1'b1)
          assert (s_axi_rdata === waiting_rdata && s_axi_rresp === waiting_rresp)
            else fail("assertion: rdata or rresp changed while rvalid waited for rready");
      end
      if (write_waiting) begin
        assert (s_axi_bvalid === 1'b1 || axi_cleared) else fail("assertion: bvalid fell before bready");
        if (s_axi_bvalid === 1'b1)
          assert (s_axi_bresp === waiting_bresp) else fail("assertion: bresp changed while bvalid waited for bready");
      end
    end

    if (axi_now) begin
      read_waiting = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
      write_waiting = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
      waiting_rdata = s_axi_rdata;
      waiting_rresp = s_axi_rresp;
      waiting_bresp = s_axi_bresp;
    end
  end

  // TEST MODE EDGES
  always @(posedge clk) begin
    if (test_mode === 1'b1) begin
      if (test_last_edge != cycle - 1) test_first_edge = cycle;
      test_last_edge = cycle;
    end
  end

  // HEADER POOL
  // The update and reset runs take their lookups from a small pool of headers and load only the entries that the pool
  // reaches. Each pool header also gets the action of every rule whose four ranges hold it, so clearing rule or summary
  // bits, or moving its protocol to another label, never leads it to an entry that was not written. The edge run,
  // which commits nothing, loads exactly what its queue reaches.
  localparam int POOL_SIZE = 32;
  localparam int LOAD_ALL = 0;
  localparam int LOAD_POOL = 1;
  localparam int LOAD_PROBES = 2;       // pool and summary probes
  localparam int LOAD_EDGES = 3;

  typedef struct packed {
    int field;
    int interval;
    int word;
    logic [111:0] header;
  } probe_t;

  bit pooled = 0;
  logic [111:0] pool [$];
  probe_t probes [$];
  logic [111:0] lead_header;            // a first match with another match behind it
  int lead_rule = -1;
  logic [111:0] pool_miss;
  bit pool_miss_found = 0;
  logic [255:0] case_image [int];       // the entries of program.hex
  logic [111:0] window_headers [$];     // queued headers kept for the test_mode window
  int case_order [$];

  // HEADER DRIVER
  localparam int NO_TRAFFIC = 0;
  localparam int RANDOM_TRAFFIC = 1;
  localparam int LISTED_TRAFFIC = 2;

  int traffic = NO_TRAFFIC;
  int valid_percent = 100;
  int focus_percent = 0;
  logic [111:0] focus_header;
  logic [111:0] header_queue [$];
  bit from_queue = 0;

  function automatic logic [31:0] pick_between(logic [31:0] low, logic [31:0] high);
    logic [32:0] span = {1'b0, high} - {1'b0, low} + 33'd1;
    logic [63:0] draw = {random32(), random32()};
    return low + 32'(draw % 64'(span));
  endfunction

  function automatic logic [7:0] pick_protocol(int rule);
    int start = below(256);
    for (int i = 0; i < 256; i++) if (rule_protocols[rule][8'(start + i)]) return 8'(start + i);
    return 8'(start);
  endfunction

  function automatic logic [111:0] make_header(logic [3:0][31:0] key, logic [7:0] protocol);
    return {key[0], key[1], key[2][15:0], key[3][15:0], protocol, 8'(random32())};
  endfunction

  function automatic logic [31:0] field_max(int field);
    return field < 2 ? 32'hffff_ffff : 32'h0000_ffff;
  endfunction

  function automatic logic [111:0] rule_header(int rule);
    logic [3:0][31:0] key;
    for (int f = 0; f < 4; f++) begin
      case (below(8))
        0: key[f] = rule_low[f][rule];
        1: key[f] = rule_high[f][rule];
        default: key[f] = pick_between(rule_low[f][rule], rule_high[f][rule]);
      endcase
    end
    return make_header(key, pick_protocol(rule));
  endfunction

  function automatic logic [111:0] with_key(logic [111:0] header, int field, logic [31:0] key);
    case (field)
      0: header[111:80] = key;
      1: header[79:48] = key;
      2: header[47:32] = key[15:0];
      default: header[31:16] = key[15:0];
    endcase
    return header;
  endfunction

  function automatic logic [111:0] random_header();
    int style;
    if (pooled) return {pool[below(pool.size())][111:8], 8'(random32())};
    style = below(100);
    if (live_rule.size() > 0 && style < 75) return rule_header(live_rule[below(live_rule.size())]);
    if (live_rule.size() > 0 && style < 90) begin
      int rule = live_rule[below(live_rule.size())];
      int field = below(4);
      logic [111:0] header = rule_header(rule);
      if (chance(50) && rule_low[field][rule] != 0) return with_key(header, field, rule_low[field][rule] - 1);
      if (rule_high[field][rule] != field_max(field)) return with_key(header, field, rule_high[field][rule] + 1);
      return header;
    end
    return {random32(), random32(), random32(), 16'(random32())};
  endfunction

  function automatic void set_focus(logic [111:0] header);
    focus_header = header;
  endfunction

  function automatic logic [111:0] next_header();
    if (focus_percent > 0 && chance(focus_percent)) return {focus_header[111:8], 8'(random32())};
    return random_header();
  endfunction

  task automatic drive_inputs();
    bit taken = hdr_valid && accept_next && accept_next_edge == cycle;
    if (taken && from_queue) void'(header_queue.pop_front());
    from_queue = 0;
    if (traffic == LISTED_TRAFFIC && header_queue.size() > 0 && chance(valid_percent)) begin
      hdr_valid = 1;
      hdr_data = header_queue[0];
      from_queue = 1;
    end else if (traffic == RANDOM_TRAFFIC && chance(valid_percent)) begin
      // a header that was not taken may be held or replaced
      if (!(hdr_valid && !taken && chance(50))) hdr_data = next_header();
      hdr_valid = 1;
    end else begin
      hdr_valid = 0;
      hdr_data = {random32(), random32(), random32(), 16'(random32())};
    end
    for (int i = 0; i < 18; i++) pkt_in[32*i +: 32] = random32();
  endtask

  // AXI MASTER
  bit axi_abort = 0;
  int axi_delay_percent = 0;
  bit hold_responses = 0;
  bit ready_held = 0;                   // bready and rready high between accesses too

  task automatic axi_sync();
    do @(sampled); while (!axi_edge(cycle + 1));
  endtask

  task automatic axi_next();
    @(posedge axi_clk);
    #(drive_delay);
  endtask

  task automatic axi_quiet();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = ready_held;
    s_axi_rready = ready_held;
  endtask

  task automatic master_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              output logic [1:0] response, output bit completed);
    bit address_done = 0;
    bit data_done = 0;
    int address_wait = chance(axi_delay_percent) ? below(4) : 0;
    int data_wait = chance(axi_delay_percent) ? below(4) : 0;
    int ready_wait = chance(axi_delay_percent) ? below(4) : 0;
    int guard = 0;
    completed = 0;
    response = SLVERR;

    // address and data
    while (!(address_done && data_done)) begin
      bit address_handshake;
      bit data_handshake;
      s_axi_awvalid = !address_done && address_wait == 0;
      s_axi_awaddr = s_axi_awvalid ? address : 16'(random32());
      s_axi_wvalid = !data_done && data_wait == 0;
      s_axi_wdata = s_axi_wvalid ? value : random32();
      s_axi_wstrb = s_axi_wvalid ? strobes : 4'(random32());
      axi_sync();
      address_handshake = s_axi_awvalid && s_axi_awready;
      data_handshake = s_axi_wvalid && s_axi_wready;
      axi_next();
      address_done |= address_handshake;
      data_done |= data_handshake;
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      if (axi_abort) begin
        axi_quiet();
        return;
      end
      if (++guard > 2000) begin
        fail($sformatf("write to 0x%04h was never taken", address));
        axi_quiet();
        return;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = 16'(random32());
    s_axi_wdata = random32();

    // response
    guard = 0;
    forever begin
      bit handshake;
      s_axi_bready = ready_held || (ready_wait == 0 && !hold_responses);
      axi_sync();
      handshake = s_axi_bvalid && s_axi_bready;
      response = s_axi_bresp;
      axi_next();
      if (handshake) break;
      if (ready_wait > 0) ready_wait--;
      if (axi_abort) begin
        axi_quiet();
        return;
      end
      if (++guard > 2000) begin
        fail($sformatf("write to 0x%04h got no response", address));
        axi_quiet();
        return;
      end
    end
    s_axi_bready = ready_held;
    completed = 1;
  endtask

  task automatic master_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response,
                             output bit completed);
    bit address_done = 0;
    int address_wait = chance(axi_delay_percent) ? below(4) : 0;
    int ready_wait = chance(axi_delay_percent) ? below(4) : 0;
    int guard = 0;
    completed = 0;
    response = SLVERR;
    value = 0;

    while (!address_done) begin
      bit handshake;
      s_axi_arvalid = address_wait == 0;
      s_axi_araddr = s_axi_arvalid ? address : 16'(random32());
      axi_sync();
      handshake = s_axi_arvalid && s_axi_arready;
      axi_next();
      address_done = handshake;
      if (address_wait > 0) address_wait--;
      if (axi_abort) begin
        axi_quiet();
        return;
      end
      if (++guard > 2000) begin
        fail($sformatf("read of 0x%04h was never taken", address));
        axi_quiet();
        return;
      end
    end
    s_axi_arvalid = 0;
    s_axi_araddr = 16'(random32());

    guard = 0;
    forever begin
      bit handshake;
      s_axi_rready = ready_held || (ready_wait == 0 && !hold_responses);
      axi_sync();
      handshake = s_axi_rvalid && s_axi_rready;
      response = s_axi_rresp;
      value = s_axi_rdata;
      axi_next();
      if (handshake) break;
      if (ready_wait > 0) ready_wait--;
      if (axi_abort) begin
        axi_quiet();
        return;
      end
      if (++guard > 2000) begin
        fail($sformatf("read of 0x%04h got no response", address));
        axi_quiet();
        return;
      end
    end
    s_axi_rready = ready_held;
    completed = 1;
  endtask

  // Write and read presented together, so that both are taken at the same edge.
  task automatic master_write_and_read(input logic [15:0] write_address, input logic [31:0] value, input logic [15:0] read_address,
                                       output logic [31:0] read_value);
    bit idle = 0;
    bit write_done = 0;
    bit read_done = 0;
    int guard = 0;
    while (!idle) begin
      axi_sync();
      idle = s_axi_awready && s_axi_wready && s_axi_arready;
      axi_next();
      if (++guard > 200) begin
        fail("the slave did not become idle");
        return;
      end
    end
    s_axi_awvalid = 1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_arvalid = 1;
    s_axi_araddr = read_address;
    axi_sync();
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail("the readies fell while the slave was idle");
    axi_next();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
    guard = 0;
    while (!(write_done && read_done)) begin
      bit write_handshake;
      bit read_handshake;
      axi_sync();
      write_handshake = s_axi_bvalid && s_axi_bready;
      read_handshake = s_axi_rvalid && s_axi_rready;
      if (read_handshake) read_value = s_axi_rdata;
      axi_next();
      write_done |= write_handshake;
      read_done |= read_handshake;
      if (++guard > 2000) begin
        fail("joint write and read got no response");
        break;
      end
    end
    axi_quiet();
  endtask

  // REQUESTS
  // A single master process carries out every access, so its code is not repeated at each call.
  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int WRITE_AND_READ = 2;

  typedef struct packed {
    int kind;
    logic [15:0] address;
    logic [31:0] value;
    logic [3:0] strobes;
    logic [15:0] read_address;
  } request_t;

  request_t requests [$];
  event request_posted;
  event request_finished;
  int requests_posted = 0;
  int requests_finished = 0;
  logic [1:0] reply_response [16];
  logic [31:0] reply_value [16];
  bit reply_completed [16];

  function automatic int post(int kind, logic [15:0] address, logic [31:0] value, logic [3:0] strobes, logic [15:0] read_address);
    request_t request;
    request.kind = kind;
    request.address = address;
    request.value = value;
    request.strobes = strobes;
    request.read_address = read_address;
    requests.push_back(request);
    ->request_posted;
    return requests_posted++;
  endfunction

  task automatic wait_reply(int ticket, output logic [1:0] response, output logic [31:0] value, output bit completed);
    while (requests_finished <= ticket) @(request_finished);
    response = reply_response[ticket % 16];
    value = reply_value[ticket % 16];
    completed = reply_completed[ticket % 16];
  endtask

  task automatic master();
    forever begin
      request_t request;
      int slot;
      while (requests.size() == 0) @(request_posted);
      request = requests.pop_front();
      slot = requests_finished % 16;
      reply_value[slot] = 0;
      reply_completed[slot] = 1;
      case (request.kind)
        WRITE: master_write(request.address, request.value, request.strobes, reply_response[slot], reply_completed[slot]);
        READ: master_read(request.address, reply_value[slot], reply_response[slot], reply_completed[slot]);
        default: master_write_and_read(request.address, request.value, request.read_address, reply_value[slot]);
      endcase
      requests_finished++;
      ->request_finished;
    end
  endtask

  // TEST STATE
  int background_ticket = -1;
  int keys_of [5][5][2048];
  int key_count [5][5];
  localparam logic [15:0] BAD_OFFSET [10] = '{16'h0004, 16'h0008, 16'h000c, 16'h0018, 16'h001c,
                                              16'h0060, 16'h0080, 16'h0100, 16'h8000, 16'hfffc};

  // RESET AND TEST PINS
  // The class sets the levels and this module process writes the pins. Verilator does not re-evaluate continuous
  // assignments in the design after a class task writes a signal that they read, so a flattened netlist saw rst_n
  // one edge late when the class wrote the pins itself.
  logic rst_n_drive = 1'b0;
  logic axi_rst_n_drive = 1'b0;
  logic test_mode_drive = 1'b0;
  event pins_changed;

  initial forever begin
    @(pins_changed);
    rst_n = rst_n_drive;
    axi_rst_n = axi_rst_n_drive;
    test_mode = test_mode_drive;
  end

  // TESTS AND THEIR HELPERS
  // A class keeps each task as one C++ method, since Verilator copies module tasks into every caller.
  class Bench;

    static task axi_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes,
                             output logic [1:0] response, output bit completed);
      logic [31:0] unused;
      wait_reply(post(WRITE, address, value, strobes, 0), response, unused, completed);
    endtask

    static task axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response,
                            output bit completed);
      wait_reply(post(READ, address, 0, 0, 0), response, value, completed);
    endtask

    static task axi_write_and_read(input logic [15:0] write_address, input logic [31:0] value, input logic [15:0] read_address,
                                      output logic [31:0] read_value);
      logic [1:0] response;
      bit completed;
      wait_reply(post(WRITE_AND_READ, write_address, value, 4'hf, read_address), response, read_value, completed);
    endtask

    // TABLE ACCESS HELPERS
    static task write_expect(logic [15:0] address, logic [31:0] value, logic [1:0] expected);
      logic [1:0] response;
      bit completed;
      axi_write(address, value, 4'hf, response, completed);
      if (completed && response != expected) fail($sformatf("write to 0x%04h answered %0d, expected %0d", address, response, expected));
    endtask

    static task write_ok(logic [15:0] address, logic [31:0] value);
      write_expect(address, value, OKAY);
    endtask

    static task read_ok(logic [15:0] address, output logic [31:0] value);
      logic [1:0] response;
      bit completed;
      axi_read(address, value, response, completed);
      if (completed && response != OKAY) fail($sformatf("read of 0x%04h answered %0d", address, response));
    endtask

    static task set_entry(int key);
      write_ok(ENTRY_ADDR, key_entry(key));
    endtask

    // Stage a row for the target of key. Words that staging already holds are skipped, but a random tenth of them
    // is written again while rewrite is set.
    static task stage_row(int key, logic [255:0] row, bit rewrite = 1);
      int target = key >> 14;
      int table_id = (key >> 11) & 7;
      for (int k = 0; k < words_used(target, table_id); k++) begin
        if (staging_known[target][k] && staging[target][32*k +: 32] == row[32*k +: 32] && !(rewrite && chance(10))) continue;
        write_ok(STAGE_ADDR + 16'(4*k), row[32*k +: 32]);
      end
    endtask

    static task commit_row(int key, logic [255:0] row);
      set_entry(key);
      stage_row(key, row);
      write_ok(COMMIT_ADDR, 0);
    endtask

    static task read_back(int key);
      logic [31:0] value;
      set_entry(key);
      for (int k = 0; k < 8; k++) read_ok(DATA_ADDR + 16'(4*k), value);
    endtask

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
      #(drive_delay);
    endtask

    static task drain();
      while (traffic == LISTED_TRAFFIC && header_queue.size() > 0) wait_cycles(1);
      wait_cycles(LATENCY + 4);
    endtask

    static task wait_slot(int kind);
      int start = slot_notice_edge;
      int guard = 0;
      while (slot_notice_edge == start || slot_notice_kind != kind) begin
        @(sampled);
        if (++guard > 400) begin
          fail("no update slot came for the access");
          return;
        end
      end
    endtask

    static task wait_response(bit write);
      int guard = 0;
      while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) begin
        @(sampled);
        if (++guard > 400) begin
          fail($sformatf("no %s response came", write ? "write" : "read"));
          return;
        end
      end
    endtask

    // Count the results of the focus header that match row at key, as if it were written.
    static task watch_row(int key, logic [255:0] row, logic [111:0] header);
      logic [255:0] saved = table_now[key];
      bit unknown;
      table_now[key] = row;
      watch_new = classify(header, unknown);
      table_now[key] = saved;
      watch_old = expect_now(header);
      watch_key = header[111:8];
      watch_old_count = 0;
      watch_new_count = 0;
      watch_enable = 1;
    endtask

    static task watch_end(string what);
      watch_enable = 0;
      $display("%s: %0d focus results with the new row", what, watch_new_count);
      if (watch_new_count == 0) fail($sformatf("%s: no lookup of the focus header saw the new row", what));
    endtask

    // Inputs change only at the drive point after an edge, since the monitor samples them earlier in the cycle.
    static task drive_point();
      real phase = $realtime - real'(cycle) * period_ns;
      if (phase > drive_delay + 0.001) begin
        @(posedge clk);
        #(drive_delay);
      end else if (phase < drive_delay - 0.001) begin
        #(drive_delay - phase);
      end
    endtask

    static function void drive_rst_n(logic level);
      rst_n_drive = level;
      ->pins_changed;
    endfunction

    static function void drive_axi_rst_n(logic level);
      axi_rst_n_drive = level;
      ->pins_changed;
    endfunction

    static function void drive_test_mode(logic level);
      test_mode_drive = level;
      ->pins_changed;
    endfunction

    // Drive rst_n low so that it is first sampled at edge_number.
    static task reset_at(int edge_number, int low_cycles);
      drive_point();
      while (cycle < edge_number - 1) wait_cycles(1);
      if (cycle != edge_number - 1) fail("reset edge already passed");
      drive_rst_n(0);
      if (trace) $display("trace %0d: rst_n driven low at %0t for %0d cycles", cycle, $realtime, low_cycles);
      wait_cycles(low_cycles);
      drive_rst_n(1);
      if (trace) $display("trace %0d: rst_n driven high at %0t", cycle, $realtime);
    endtask

    static task clk_reset_pulse(int low_cycles);
      drive_point();
      drive_rst_n(0);
      wait_cycles(low_cycles);
      drive_rst_n(1);
    endtask

    // The master stops at once and starts again only after the first axi_clk edge that samples the reset high.
    static task axi_reset_pulse(int low_cycles);
      drive_point();
      axi_abort = 1;
      drive_axi_rst_n(0);
      wait_cycles(2 * low_cycles);
      drive_axi_rst_n(1);
      axi_next();
    endtask

    // Drive axi_rst_n so that it is first sampled at the first axi_clk edge at or after edge_number.
    static task axi_reset_at(int edge_number, int low_cycles);
      if (!axi_edge(edge_number)) edge_number++;
      drive_point();
      while (cycle < edge_number - 1) wait_cycles(1);
      if (cycle != edge_number - 1) fail("axi_rst_n edge already passed");
      axi_reset_pulse(low_cycles);
    endtask

    // BACKGROUND ACCESSES
    // One access runs beside the test while it drives a reset.

    static task background_write(logic [15:0] address, logic [31:0] value);
      background_ticket = post(WRITE, address, value, 4'hf, 0);
    endtask

    static task background_read(logic [15:0] address);
      background_ticket = post(READ, address, 0, 0, 0);
    endtask

    static task background_wait();
      logic [1:0] response;
      logic [31:0] value;
      bit completed;
      wait_reply(background_ticket, response, value, completed);
      axi_abort = 0;
    endtask

    // TABLE KEYS
    // Fixed arrays, since Verilator 5.046 mixes up the queues of a two-dimensional array of queues.

    static task collect_keys();
      for (int t = 0; t < 5; t++) for (int b = 0; b < 5; b++) key_count[t][b] = 0;
      foreach (table_now[key]) begin
        int target = key >> 14;
        int table_id = (key >> 11) & 7;
        keys_of[target][table_id][key_count[target][table_id]] = key;
        key_count[target][table_id]++;
      end
    endtask

    static function int any_key(int target, int table_id);
      int count = key_count[target][table_id];
      return count == 0 ? -1 : keys_of[target][table_id][below(count)];
    endfunction

    static function int random_key();
      for (int attempt = 0; attempt < 100; attempt++) begin
        int target = below(5);
        int key = any_key(target, below(target == TOP ? 5 : 4));
        if (key >= 0) return key;
      end
      return row_key(TOP, DEFAULT, 0, 0);
    endfunction

    // A label other than current whose summary and vectors are programmed.
    static function int other_label(int current);
      int start = below(16);
      for (int i = 0; i < 16; i++) begin
        int label = (start + i) % 16;
        if (label != current && table_now.exists(row_key(TOP, PSUMMARY, 0, label))
            && table_now.exists(row_key(TOP, PVECTOR, 0, label)) && table_now.exists(row_key(TOP, PVECTOR, 1, label)))
          return label;
      end
      return -1;
    endfunction

    // BRING-UP
    static task program_tables();
      int line = 0;
      logic [1:0] response;
      bit completed;
      while (line < PROGRAM_LINES && program_file[line] != 48'hffff_ffff_ffff) begin
        if (program_file[line] == 48'hdead_beef_0000) begin
          fail("program.hex ends without its FFFFFFFFFFFF line");
          break;
        end
        axi_write(program_file[line][47:32], program_file[line][31:0], 4'hf, response, completed);
        if (response != OKAY) fail($sformatf("program.hex line %0d answered %0d", line + 1, response));
        line++;
      end
      wait_cycles(4);
      table_programmed = table_now;
      dirty.delete();
      tables_ready = 1;
      collect_keys();
      $display("programmed: %0d writes, %0d commits, %0d table rows", line, commits_done, table_now.num());
    endtask

    // Written tree rows must hold boundaries.hex. Lookups catch a reachable row left unwritten.
    static task check_tree();
      for (int f = 0; f < 4; f++) begin
        for (int i = 0; i < 511; i++) begin
          int key;
          int word;
          logic [255:0] row;
          logic [31:0] value = boundary_file[511*f + i];
          if (i % 64 == 63) begin
            key = row_key(f, ROOT, 0, 0);
            word = i / 64;
          end else if (i % 8 == 7) begin
            key = row_key(f, NODE, 0, i / 64);
            word = (i % 64) / 8;
          end else begin
            key = row_key(f, LEAF, 0, i / 8);
            word = i % 8;
          end
          if (i >= intervals - 1 && i % 64 != 63) continue;
          if (!table_now.exists(key)) continue;
          row = table_now[key];
          if (row[32*word +: 32] != value)
            fail($sformatf("field %0d boundary %0d is %08h in the tree, %08h in boundaries.hex", f, i, row[32*word +: 32], value));
        end
      end
    endtask

    static task bring_up(string name, int loading);
      logic [31:0] info;
      load_case(name);
      wait_cycles(16);
      drive_rst_n(1);
      drive_axi_rst_n(1);
      read_ok(INFO_ADDR, info);
      if (info[31:16] != 16'd512) fail($sformatf("INFO gives %0d rules", info[31:16]));
      if (info[15:0] != 16'd256 && info[15:0] != 16'd512) begin
        $display("ERROR cycle %0d: INFO gives %0d intervals", cycle, info[15:0]);
        $display("BENCH FAIL");
        $finish;
      end
      intervals = int'(info[15:0]);
      for (int f = 0; f < 4; f++)
        if (boundary_count[f] > intervals - 1)
          fail($sformatf("case %s has %0d boundaries in field %0d for %0d intervals", name, boundary_count[f], f, intervals));
      if (loading == LOAD_ALL) begin
        program_tables();
      end else begin
        read_program();
        choose_entries(loading);
        program_chosen();
      end
      check_tree();
      foreach (header_queue[i]) if (i < 64) window_headers.push_back(header_queue[i]);
    endtask

    // POOL LOADING
    // The entries that program.hex writes, in the order of their commits
    static task read_program();
      logic [31:0] entry = 0;
      logic [255:0] stage [5];
      int line = 0;
      for (int t = 0; t < 5; t++) stage[t] = '0;
      case_image.delete();
      case_order.delete();
      while (line < PROGRAM_LINES && program_file[line] != 48'hffff_ffff_ffff) begin
        logic [15:0] address = program_file[line][47:32];
        logic [31:0] data = program_file[line][31:0];
        if (program_file[line] == 48'hdead_beef_0000) begin
          fail("program.hex ends without its FFFFFFFFFFFF line");
          break;
        end
        if (address == ENTRY_ADDR) begin
          entry = data & ENTRY_FIELDS;
        end else if (!entry_valid(entry)) begin
          fail($sformatf("program.hex line %0d writes 0x%04h with ENTRY %08h, which names no table", line + 1, address, entry));
        end else if (address >= STAGE_ADDR && address < DATA_ADDR) begin
          stage[entry[22:20]][32*address[4:2] +: 32] = data;
        end else if (address == COMMIT_ADDR) begin
          int key = entry_key(entry);
          if (!case_image.exists(key)) case_order.push_back(key);
          case_image[key] = stage[entry[22:20]] & row_mask(int'(entry[22:20]), int'(entry[18:16]));
        end else begin
          fail($sformatf("program.hex line %0d writes 0x%04h, which holds no table", line + 1, address));
        end
        line++;
      end
    endtask

    // Mark the entries that a header reaches. Widened, these include all four words of its intervals and the actions of
    // all rules whose ranges hold it, for its own protocol or for any.
    static task reach(logic [111:0] header, bit widen, bit any_protocol);
      bit unknown;
      record_reach = 1;
      void'(classify(header, unknown));
      record_reach = 0;
      if (unknown)
        fail($sformatf("header %028h reaches entry %08h, which program.hex does not write", header, key_entry(unknown_key)));
      if (!widen) return;
      for (int f = 0; f < 4; f++) begin
        for (int w = 0; w < 4; w++) begin
          int key = row_key(f, VECTOR, w, searched[f]);
          if (case_image.exists(key)) wanted[key] = 1;
        end
      end
      for (int r = 0; r < RULES; r++) begin
        int key = row_key(TOP, ACTION, 0, r);
        bit match = any_protocol || rule_protocols[r][header[15:8]];
        for (int f = 0; f < 4; f++) match &= header_key(header, f) >= rule_low[f][r] && header_key(header, f) <= rule_high[f][r];
        if (match && case_image.exists(key)) wanted[key] = 1;
      end
    endtask

    // Tree, protocol summary and vector and default entries are always loaded, the rest as the headers reach them.
    static task choose_entries(int loading);
      table_now = case_image;
      wanted.delete();
      foreach (case_image[key]) begin
        int table_id = (key >> 11) & 7;
        if ((key >> 14) < TOP ? table_id != VECTOR : table_id == PSUMMARY || table_id == PVECTOR || table_id == DEFAULT)
          wanted[key] = 1;
      end

      // the edge queue as the test sends it
      if (loading == LOAD_EDGES) begin
        queue_edges(RULES);
        foreach (header_queue[i]) reach(header_queue[i], 0, 0);
        table_now.delete();
        return;
      end

      // a pool around a layered header and a miss
      lead_header = layered_header(lead_rule);
      pool_miss = miss_header(pool_miss_found);
      pool.delete();
      for (int i = 0; i < POOL_SIZE; i++) pool.push_back(random_header());
      pool.push_back(lead_header);
      if (pool_miss_found) pool.push_back(pool_miss);
      probes.delete();
      if (loading == LOAD_PROBES) choose_probes();
      foreach (pool[i]) reach(pool[i], 1, 1);
      foreach (probes[i]) reach(probes[i].header, 1, 0);
      table_now.delete();
      pooled = 1;
    endtask

    // Entries in the order of program.hex, which keeps most of its shared staging words
    static task program_chosen();
      int rows = 0;
      foreach (case_order[i]) begin
        int key = case_order[i];
        if (!wanted.exists(key)) continue;
        set_entry(key);
        stage_row(key, case_image[key], 0);
        write_ok(COMMIT_ADDR, 0);
        rows++;
      end
      wait_cycles(4);
      table_programmed = table_now;
      dirty.delete();
      tables_ready = 1;
      collect_keys();
      $display("programmed: %0d of the %0d entries of program.hex, for %0d pool headers, %0d summary probes and %0d queued",
               rows, case_order.size(), pool.size(), probes.size(), header_queue.size());
    endtask

    // HEADER CHOICE
    static function int second_rule(logic [111:0] header, int first);
      for (int r = first + 1; r < RULES; r++) begin
        bit match = rule_protocols[r][header[15:8]];
        for (int f = 0; f < 4; f++) match &= header_key(header, f) >= rule_low[f][r] && header_key(header, f) <= rule_high[f][r];
        if (match) return r;
      end
      return -1;
    endfunction

    static function int interval_of(logic [111:0] header, int field);
      logic [31:0] key = header_key(header, field);
      int count = 0;
      for (int i = 0; i < 511; i++) if (key > boundary_file[511*field + i]) count++;
      return count;
    endfunction

    // A header whose first match has another match behind it, or failing that any hit.
    static function logic [111:0] layered_header(output int first);
      first = -1;
      if (live_rule.size() == 0) return '0;
      for (int attempt = 0; attempt < 5000; attempt++) begin
        logic [111:0] header = rule_header(live_rule[below(live_rule.size())]);
        result_t result = brute_force(header);
        if (result.hit && (second_rule(header, int'(result.rule)) >= 0 || attempt > 4000)) begin
          first = int'(result.rule);
          return header;
        end
      end
      return '0;
    endfunction

    static function logic [111:0] miss_header(output bit found);
      for (int attempt = 0; attempt < 2000; attempt++) begin
        logic [111:0] header = random_header();
        result_t result = brute_force(header);
        if (!result.hit) begin
          found = 1;
          return header;
        end
      end
      found = 0;
      return '0;
    endfunction

    // A header whose interval in field is the given child of its leaf row and whose first match lies in word
    static function logic [111:0] child_header(int field, int child, int word, output bit found);
      int count = boundary_count[field];
      found = 0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        int rule = live_rule[below(live_rule.size())];
        int low;
        int high;
        int first;
        int interval;
        logic [31:0] start;
        logic [31:0] stop;
        logic [111:0] header;
        result_t result;
        if (rule / 128 != word) continue;

        // intervals of the rule's range at that child position
        low = 0;
        high = 0;
        for (int i = 0; i < count; i++) begin
          if (rule_low[field][rule] > boundary_file[511*field + i]) low++;
          if (rule_high[field][rule] > boundary_file[511*field + i]) high++;
        end
        first = low + (child - low % 8 + 8) % 8;
        if (first > high) continue;
        interval = first + 8 * below((high - first) / 8 + 1);
        start = interval == 0 ? 0 : boundary_file[511*field + interval - 1] + 1;
        stop = interval == count ? field_max(field) : boundary_file[511*field + interval];
        if (start < rule_low[field][rule]) start = rule_low[field][rule];
        if (stop > rule_high[field][rule]) stop = rule_high[field][rule];

        header = with_key(rule_header(rule), field, pick_between(start, stop));
        result = brute_force(header);
        if (result.hit && int'(result.rule) / 128 == word) begin
          found = 1;
          return header;
        end
      end
      return '0;
    endfunction

    static function void choose_probes();
      for (int f = 0; f < 4; f++) begin
        for (int child = 0; child < 8; child++) begin
          for (int word = 0; word < 4; word++) begin
            bit found;
            logic [111:0] header = child_header(f, child, word, found);
            if (found) probes.push_back('{field: f, interval: interval_of(header, f), word: word, header: header});
          end
        end
      end
    endfunction

    static function result_t expect_now(logic [111:0] header);
      bit unknown;
      return classify(header, unknown);
    endfunction

    // TESTS
    static task test_workload();
      int start_edge;
      longint start_count;
      int stop_edge;
      int stop_at;
      real rate;
      traffic = RANDOM_TRAFFIC;
      valid_percent = 100;
      wait_cycles(20);
      start_edge = cycle;
      stop_at = start_edge + 30000;
      start_count = accepted_total;
      while (cycle < stop_at) begin
        int key = random_key();
        commit_row(key, table_now[key]);
        for (int i = 0; i < 16 && cycle < stop_at; i++) begin
          logic [31:0] value;
          write_ok(COMMIT_ADDR, random32());
          read_ok(DATA_ADDR + 16'(4*below(8)), value);
        end
      end
      stop_edge = cycle;
      rate = real'(accepted_total - start_count) * 1000.0 / (real'(stop_edge - start_edge) * period_ns);
      $display("workload: %0d headers in %0d cycles, %0d update slots", accepted_total - start_count, stop_edge - start_edge, slot_count);
      $display("FIGURE lookups_per_us %0.1f", rate);
      $display("FIGURE workload_start_ns %0.1f", real'(start_edge) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(stop_edge) * period_ns);
      traffic = NO_TRAFFIC;
      drain();
      if (dirty.num() != 0) fail("workload commits changed the tables");
    endtask

    static task queue_edges(int rule_limit);
      // boundaries of every engine
      for (int f = 0; f < 4; f++) begin
        for (int i = 0; i < boundary_count[f]; i++) begin
          logic [31:0] b = boundary_file[511*f + i];
          logic [111:0] base = rule_header(live_rule[below(live_rule.size())]);
          if (b != 0) header_queue.push_back(with_key(base, f, b - 1));
          header_queue.push_back(with_key(base, f, b));
          if (b != field_max(f)) header_queue.push_back(with_key(base, f, b + 1));
        end
        header_queue.push_back(with_key(rule_header(live_rule[below(live_rule.size())]), f, 0));
        header_queue.push_back(with_key(rule_header(live_rule[below(live_rule.size())]), f, field_max(f)));
        header_queue.push_back(with_key(random_header(), f, 0));
        header_queue.push_back(with_key(random_header(), f, field_max(f)));
      end

      // rule-range endpoints
      for (int i = 0; i < live_rule.size() && i < rule_limit; i++) begin
        int r = live_rule[i];
        for (int f = 0; f < 4; f++) begin
          logic [111:0] base = rule_header(r);
          if (rule_low[f][r] != 0) header_queue.push_back(with_key(base, f, rule_low[f][r] - 1));
          header_queue.push_back(with_key(base, f, rule_low[f][r]));
          header_queue.push_back(with_key(base, f, rule_high[f][r]));
          if (rule_high[f][r] != field_max(f)) header_queue.push_back(with_key(base, f, rule_high[f][r] + 1));
        end
      end

      // misses, some with a protocol that no rule lists
      for (int i = 0; i < 100; i++) begin
        logic [111:0] header = {random32(), random32(), random32(), 16'(random32())};
        header_queue.push_back(header);
        if (~used_protocols != '0) begin
          int p = below(256);
          while (used_protocols[p]) p = (p + 1) % 256;
          header = rule_header(live_rule[below(live_rule.size())]);
          header[15:8] = 8'(p);
          header_queue.push_back(header);
        end
      end
    endtask

    // The queue was built at bring-up, which loaded only the entries that it reaches.
    static task test_edges();
      int hits_before = hits_total;
      int results_before = results_total;
      traffic = LISTED_TRAFFIC;
      valid_percent = 90;
      drain();
      $display("edges: %0d results, %0d hits", results_total - results_before, hits_total - hits_before);
      if (hits_total == hits_before || results_total - results_before == hits_total - hits_before)
        fail("edges: the lookups did not give both hits and misses");
    endtask

    // Copy the tree of one field into the engine of another so that every engine works with a full tree. Port engines
    // get the boundaries relabelled into 0 to 65535. Only rule word 0 is copied, and the summaries mask the other words,
    // so rules 128 and up match nothing from then on.
    static task transplant(int source, int target, output bit done);
      logic [31:0] mapped [511];
      logic [31:0] low [RULES];
      logic [31:0] high [RULES];
      int count = boundary_count[source];
      logic [255:0] row;
      done = 0;
      for (int i = 0; i < 511; i++) begin
        if (i >= count) mapped[i] = 32'hffff_ffff;
        else mapped[i] = target < 2 ? boundary_file[511*source + i] : 32'(128*i + 64);
      end

      // rule ranges, which must start and end on boundaries
      for (int r = 0; r < RULES; r++) begin
        int first_interval = 0;
        int last_interval = 0;
        low[r] = 1;
        high[r] = 0;
        if (r >= 128 || rule_low[source][r] > rule_high[source][r]) continue;
        for (int i = 0; i < count; i++) begin
          if (rule_low[source][r] > boundary_file[511*source + i]) first_interval++;
          if (rule_high[source][r] > boundary_file[511*source + i]) last_interval++;
        end
        if (rule_low[source][r] != (first_interval == 0 ? 0 : boundary_file[511*source + first_interval - 1] + 1)
            || rule_high[source][r] != (last_interval == count ? field_max(source) : boundary_file[511*source + last_interval])) begin
          $display("field %0d: rule %0d does not end on boundaries, no transplant", source, r);
          return;
        end
        low[r] = first_interval == 0 ? 0 : mapped[first_interval - 1] + 1;
        high[r] = last_interval == count ? field_max(target) : mapped[last_interval];
      end

      // tree rows, then rule word 0 of every interval
      for (int j = 0; j < 7; j++) row[32*j +: 32] = mapped[64*j + 63];
      commit_row(row_key(target, ROOT, 0, 0), row & row_mask(target, ROOT));
      for (int node = 0; node < 8; node++) begin
        if (!table_now.exists(row_key(source, NODE, 0, node))) continue;
        for (int j = 0; j < 7; j++) row[32*j +: 32] = mapped[64*node + 8*j + 7];
        commit_row(row_key(target, NODE, 0, node), row & row_mask(target, NODE));
      end
      for (int leaf = 0; leaf < intervals / 8; leaf++) begin
        if (!table_now.exists(row_key(source, LEAF, 0, leaf))) continue;
        row = table_now[row_key(source, LEAF, 0, leaf)];
        for (int j = 0; j < 7; j++) row[32*j +: 32] = mapped[8*leaf + j];
        row[255:224] &= 32'h1111_1111;
        commit_row(row_key(target, LEAF, 0, leaf), row);
      end
      for (int interval = 0; interval < intervals; interval++) begin
        if (!table_now.exists(row_key(source, VECTOR, 0, interval))) continue;
        commit_row(row_key(target, VECTOR, 0, interval), table_now[row_key(source, VECTOR, 0, interval)]);
      end

      // the rules and boundaries that lookups now follow
      for (int r = 0; r < RULES; r++) begin
        rule_low[target][r] = low[r];
        rule_high[target][r] = high[r];
      end
      for (int i = 0; i < 511; i++) boundary_file[511*target + i] = mapped[i];
      boundary_count[target] = count;
      done = 1;
    endtask

    static task test_case_traffic();
      int results_before = results_total;
      int hits_before = hits_total;
      queue_edges(64);
      traffic = LISTED_TRAFFIC;
      valid_percent = 95;
      drain();
      traffic = RANDOM_TRAFFIC;
      axi_delay_percent = 30;
      for (int i = 0; i < 40; i++) begin
        int key = random_key();
        logic [31:0] value;
        commit_row(key, table_now[key]);
        read_ok(DATA_ADDR + 16'(4*below(8)), value);
        wait_cycles(below(40));
      end
      traffic = NO_TRAFFIC;
      drain();
      $display("%s: %0d results, %0d hits", test_name, results_total - results_before, hits_total - hits_before);

      // full trees in the engines whose own tree does not reach its last node
      if (test_name == "deep") begin
        int source = 0;
        bit done = 1;
        for (int f = 1; f < 4; f++) if (boundary_count[f] > boundary_count[source]) source = f;
        for (int f = 0; f < 4 && done; f++) if (f != source && boundary_count[f] < 448) transplant(source, f, done);
        if (!done) return;
        rebuild_rules();
        wait_cycles(4);
        table_programmed = table_now;
        dirty.delete();
        collect_keys();
        check_tree();
        results_before = results_total;
        hits_before = hits_total;
        queue_edges(64);
        traffic = LISTED_TRAFFIC;
        valid_percent = 95;
        drain();
        traffic = RANDOM_TRAFFIC;
        for (int i = 0; i < 20; i++) begin
          int key = random_key();
          logic [31:0] value;
          commit_row(key, table_now[key]);
          read_ok(DATA_ADDR + 16'(4*below(8)), value);
          wait_cycles(below(40));
        end
        traffic = NO_TRAFFIC;
        drain();
        $display("%s with field %0d's tree copied: %0d results, %0d hits", test_name, source,
                 results_total - results_before, hits_total - hits_before);
        if (hits_total == hits_before) fail("no lookup hit a rule after the transplant");
      end
    endtask

    // Commit one row under steady traffic on a focus header, and see the result switch at the slot.
    static task switch_under_traffic(string what, int key, logic [255:0] row, logic [111:0] header);
      result_t old_result = expect_now(header);
      result_t new_result;
      logic [255:0] saved = table_now[key];
      bit unknown;
      table_now[key] = row;
      new_result = classify(header, unknown);
      table_now[key] = saved;
      watch_enable = !same_result(old_result, new_result);
      watch_key = header[111:8];
      watch_old = old_result;
      watch_new = new_result;
      watch_old_count = 0;
      watch_new_count = 0;
      set_focus(header);
      focus_percent = 60;
      traffic = RANDOM_TRAFFIC;
      valid_percent = 100;
      read_back(key);
      stage_row(key, row);
      wait_cycles(10);
      write_ok(COMMIT_ADDR, 0);
      wait_cycles(40);
      drain();
      read_back(key);
      if (!watch_enable) return;
      watch_enable = 0;
      $display("%s: %0d focus results before the slot, %0d after", what, watch_old_count, watch_new_count);
      if (watch_old_count == 0 || watch_new_count == 0) fail($sformatf("%s: the focus header did not see both tables", what));
    endtask

    // Each summary bit of each child position, cleared on its own in the leaf row of a probe header whose first match
    // lies in the hidden word. The probes of one leaf row share its staging, so only word 7 changes between them.
    static task summary_sweep();
      int checked = 0;
      traffic = LISTED_TRAFFIC;
      valid_percent = 100;
      for (int f = 0; f < 4; f++) begin
        for (int leaf = 0; leaf < intervals / 8; leaf++) begin
          int key = row_key(f, LEAF, 0, leaf);
          bit changed = 0;
          foreach (probes[i]) begin
            logic [255:0] row;
            int index = 224 + 4*(probes[i].interval % 8) + probes[i].word;
            if (probes[i].field != f || probes[i].interval / 8 != leaf) continue;
            row = table_programmed[key];
            if (!row[index]) begin
              fail($sformatf("field %0d interval %0d has summary bit %0d clear under a first match in that word",
                             f, probes[i].interval, probes[i].word));
              continue;
            end
            if (!changed) set_entry(key);
            row[index] = 1'b0;
            stage_row(key, row, 0);
            write_ok(COMMIT_ADDR, 0);
            header_queue.push_back(probes[i].header);
            changed = 1;
            checked++;
          end
          if (changed) begin
            stage_row(key, table_programmed[key], 0);
            write_ok(COMMIT_ADDR, 0);
          end
        end
      end
      drain();
      $display("summary sweep: %0d of the 128 summary bits of engine, child and word hidden under a first match", checked);
      if (checked == 0) fail("summary sweep: no probe header");
    endtask

    static task test_same_entry();
      int first = lead_rule;
      int key;
      int label;
      bit found;
      logic [255:0] row;
      result_t result;
      logic [111:0] header = lead_header;
      if (first < 0) begin
        fail("same_entry: no rule matches in this case");
        return;
      end

      // vector bit cleared, then restored
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      row = table_now[key];
      row[first % 128] = 1'b0;
      switch_under_traffic("VECTOR bit clear", key, row, header);
      switch_under_traffic("VECTOR bit restore", key, table_programmed[key], header);

      // protocol vector bit
      row = table_now[row_key(TOP, LABEL, 0, int'(header[15:8]))];
      key = row_key(TOP, PVECTOR, first / 256, int'(row[3:0]));
      row = table_now[key];
      row[first % 256] = 1'b0;
      switch_under_traffic("PVECTOR bit clear", key, row, header);
      switch_under_traffic("PVECTOR bit restore", key, table_programmed[key], header);

      // A summary bit cleared over a word that has bits set hides that word, since unread words read as zero.
      for (int f = 0; f < 4; f++) begin
        int interval = interval_of(header, f);
        key = row_key(f, LEAF, 0, interval / 8);
        row = table_now[key];
        if (!row[224 + 4*(interval % 8) + first / 128]) continue;
        row[224 + 4*(interval % 8) + first / 128] = 1'b0;
        switch_under_traffic($sformatf("LEAF summary clear in field %0d", f), key, row, header);
        switch_under_traffic($sformatf("LEAF summary restore in field %0d", f), key, table_programmed[key], header);
      end
      summary_sweep();
      row = table_now[row_key(TOP, LABEL, 0, int'(header[15:8]))];
      key = row_key(TOP, PSUMMARY, 0, int'(row[3:0]));
      row = table_now[key];
      row[first / 128] = 1'b0;
      switch_under_traffic("PSUMMARY clear", key, row, header);
      switch_under_traffic("PSUMMARY restore", key, table_programmed[key], header);

      // label
      key = row_key(TOP, LABEL, 0, int'(header[15:8]));
      row = table_now[key];
      label = other_label(int'(row[3:0]));
      if (label >= 0) begin
        switch_under_traffic("LABEL change", key, 256'(label), header);
        switch_under_traffic("LABEL restore", key, table_programmed[key], header);
      end

      // action
      key = row_key(TOP, ACTION, 0, first);
      switch_under_traffic("ACTION change", key, {192'd0, random32(), random32()}, header);
      switch_under_traffic("ACTION restore", key, table_programmed[key], header);

      // the second of two commits to one row stays
      commit_row(key, {192'd0, 64'h0123_4567_89ab_cdef});
      commit_row(key, {192'd0, 64'hfedc_ba98_7654_3210});
      read_back(key);
      commit_row(key, table_programmed[key]);

      // default action
      header = pool_miss;
      found = pool_miss_found;
      if (found) begin
        key = row_key(TOP, DEFAULT, 0, 0);
        switch_under_traffic("DEFAULT change", key, {192'd0, random32(), random32()}, header);
        switch_under_traffic("DEFAULT restore", key, table_programmed[key], header);
      end
      traffic = NO_TRAFFIC;
      drain();
      if (dirty.num() != 0) fail("same_entry: the tables were not restored");
    endtask

    // Commit under rst_n, first sampled low a given number of edges after the slot.
    static task commit_cut(string what, int key, logic [255:0] row, int distance, int low_cycles = 8);
      set_entry(key);
      stage_row(key, row);
      background_write(COMMIT_ADDR, 0);
      wait_slot(COMMIT);
      reset_at(slot_notice_edge + distance, low_cycles);
      background_wait();
      $display("%s: slot at edge %0d, rst_n at edge %0d, %s", what, slot_notice_edge, reset_edge,
               table_now[key] == row ? "written" : "not written");
      read_back(key);
    endtask

    static task test_reset_clk();
      int first = lead_rule;
      int key;
      int label;
      logic [255:0] row;
      logic [31:0] value;
      logic [111:0] header = lead_header;
      set_focus(header);
      focus_percent = 30;
      traffic = RANDOM_TRAFFIC;
      valid_percent = 100;
      wait_cycles(50);

      // in mid-traffic, with a write presented at the reset edge and another just after the reset ends
      background_write(ENTRY_ADDR, key_entry(row_key(1, LEAF, 0, 3)));
      clk_reset_pulse(8);
      background_write(ENTRY_ADDR, key_entry(row_key(2, NODE, 0, 1)));
      background_wait();
      read_ok(ENTRY_ADDR, value);
      wait_cycles(30);
      for (int phase = 0; phase < 4; phase++) begin
        wait_cycles(phase + 5);
        clk_reset_pulse(5 + phase);
        wait_cycles(phase);
        write_ok(ENTRY_ADDR, key_entry(row_key(0, LEAF, 0, phase)));
        read_ok(ENTRY_ADDR, value);
      end

      // commits cut on both sides of the table's stage edge
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      row = table_now[key];
      row[first % 128] = 1'b0;
      commit_cut("VECTOR, rst_n at slot+2", key, row, 2);
      commit_cut("VECTOR, rst_n at slot+3", key, row, 3);
      commit_cut("VECTOR, rst_n at slot+4", key, row, 4);
      commit_row(key, table_programmed[key]);
      key = row_key(TOP, ACTION, 0, first);
      commit_cut("ACTION, rst_n at slot+7", key, {192'd0, 64'h1111_2222_3333_4444}, 7);
      commit_cut("ACTION, rst_n at slot+8", key, {192'd0, 64'h5555_6666_7777_8888}, 8);
      commit_row(key, table_programmed[key]);
      key = row_key(TOP, DEFAULT, 0, 0);
      commit_cut("DEFAULT, rst_n at slot+8", key, {192'd0, 64'h0bad_0bad_0bad_0bad}, 8);
      commit_cut("DEFAULT, rst_n at slot+9", key, {192'd0, 64'h0fee_0fee_0fee_0fee}, 9);
      commit_row(key, table_programmed[key]);
      key = row_key(TOP, LABEL, 0, int'(header[15:8]));
      row = table_now[key];
      label = other_label(int'(row[3:0]));
      if (label >= 0) begin
        commit_cut("LABEL, rst_n at slot+1", key, 256'(label), 1);
        commit_row(key, table_programmed[key]);

        // taken as rst_n falls, before its slot
        set_entry(key);
        stage_row(key, 256'(label));
        background_write(COMMIT_ADDR, 0);
        clk_reset_pulse(8);
        background_wait();
        read_back(key);
        commit_row(key, table_programmed[key]);
      end
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      set_entry(key);
      stage_row(key, row);
      background_write(COMMIT_ADDR, 0);
      clk_reset_pulse(8);
      background_wait();
      read_back(key);
      commit_row(key, table_programmed[key]);

      // DATA read and STAGE write cut off
      key = any_key(1, LEAF);
      set_entry(key);
      background_read(DATA_ADDR + 16'h8);
      wait_slot(DATA);
      reset_at(slot_notice_edge + 3, 8);
      background_wait();
      set_entry(key);
      background_write(STAGE_ADDR + 16'h4, 32'h1234_5678);
      clk_reset_pulse(8);
      background_wait();
      commit_row(key, table_programmed[key]);
      read_back(key);

      held_and_swept(first, header);
      short_pulses(first, header);

      traffic = NO_TRAFFIC;
      drain();
      if (dirty.num() != 0 || alt_active) fail("reset_clk: the tables were not restored");
    endtask

    // axi_rst_n while a commit's token is in flight, then a STAGE write to the commit's target as soon as the readies
    // allow. The commit must land whole, with the words staged before the reset.
    static task commit_under_axi_reset(string what, int key, logic [255:0] row, int word, logic [111:0] header, int low_cycles);
      watch_row(key, row, header);
      set_entry(key);
      stage_row(key, row);
      background_write(COMMIT_ADDR, 0);
      wait_slot(COMMIT);
      axi_reset_pulse(low_cycles);
      background_wait();

      // ENTRY is 0 after the reset, so only target 0 needs no new ENTRY
      if ((key >> 14) != 0) set_entry(key);
      write_ok(STAGE_ADDR + 16'(4*word), ~row[32*word +: 32]);
      $display("%s: slot at edge %0d, axi_rst_n at edge %0d, STAGE word %0d answered by edge %0d", what, slot_notice_edge,
               axi_reset_edge, word, cycle);
      if (table_now[key] != row) fail($sformatf("%s: the commit is missing from the table image", what));
      wait_cycles(30);
      watch_end(what);
      read_back(key);
    endtask

    // axi_rst_n while a DATA read's token is in flight. The first read after it goes to ROOT word 1, where the cleared
    // ENTRY points, and must not return the data of the read that was cut off.
    static task read_under_axi_reset(string what, int key, int low_cycles);
      logic [31:0] value;
      int slot;
      set_entry(key);
      background_read(DATA_ADDR + 16'h4);
      wait_slot(DATA);
      slot = slot_notice_edge;
      axi_reset_pulse(low_cycles);
      background_wait();
      read_ok(DATA_ADDR + 16'h4, value);
      $display("%s: slot at edge %0d, axi_rst_n at edge %0d, next read gave %08h (cut-off row %08h, ROOT %08h)", what,
               slot, axi_reset_edge, value, table_now[key][63:32], table_now[row_key(0, ROOT, 0, 0)][63:32]);
    endtask

    static task wait_taken(int previous);
      int guard = 0;
      while (last_take_edge == previous) begin
        @(sampled);
        if (++guard > 400) begin
          fail("the access was never taken");
          return;
        end
      end
    endtask

    // axi_rst_n at each distance from the edge that takes a COMMIT or a DATA read of a target 0 row. Right after the
    // reset, a STAGE write to target 0, where the cleared ENTRY points, or a DATA read of ROOT follows.
    static task axi_reset_sweep(string what, int key, logic [255:0] row, bit read, int low_cycles);
      int word = 1;
      int written = 0;
      for (int distance = 2; distance <= 24; distance += 2) begin
        logic [255:0] target_row = distance % 4 == 2 ? row : table_programmed[key];
        logic [31:0] value;
        int taken;
        set_entry(key);
        if (!read) stage_row(key, target_row);
        taken = last_take_edge;
        if (read) background_read(DATA_ADDR + 16'(4*word));
        else background_write(COMMIT_ADDR, 0);
        wait_taken(taken);
        while (cycle < last_take_edge + distance - 1) @(sampled);
        axi_reset_pulse(low_cycles);
        background_wait();
        if (read) begin
          read_ok(DATA_ADDR + 16'(4*word), value);
        end else begin
          write_ok(STAGE_ADDR + 16'(4*word), ~target_row[32*word +: 32]);
          if (table_now[key] == target_row) written++;
          read_back(key);
        end
      end
      if (!read) commit_row(key, table_programmed[key]);
      if (read) $display("%s: axi_rst_n for %0d edges at 12 distances from the take", what, low_cycles);
      else $display("%s: axi_rst_n for %0d edges at 12 distances from the take, %0d commits written", what, low_cycles, written);
    endtask

    // rst_n at each distance from the edge that takes a COMMIT or a DATA read
    static task clk_reset_sweep(string what, int key, logic [255:0] row, bit read, int low_cycles, int step);
      int written = 0;
      int slverr = 0;
      int count = 0;
      for (int distance = 2; distance <= 21; distance += step) begin
        logic [255:0] target_row = count % 2 == 0 ? row : table_programmed[key];
        logic [1:0] response;
        logic [31:0] value;
        bit completed;
        int taken;
        set_entry(key);
        if (!read) stage_row(key, target_row);
        taken = last_take_edge;
        if (read) background_read(DATA_ADDR + 16'h4);
        else background_write(COMMIT_ADDR, 0);
        wait_taken(taken);
        reset_at(last_take_edge + distance, low_cycles);
        wait_reply(background_ticket, response, value, completed);
        if (!completed) fail($sformatf("%s: no response with rst_n %0d edges after the take", what, distance));
        if (response == SLVERR) slverr++;
        if (read) axi_read(DATA_ADDR + 16'h4, value, response, completed);
        else begin
          if (table_now[key] == target_row) written++;
          read_back(key);
        end
        count++;
      end
      if (!read) commit_row(key, table_programmed[key]);
      $display("%s: rst_n for %0d cycles at %0d distances from the take, %0d SLVERR, %0d commits written", what, low_cycles,
               count, slverr, written);
    endtask

    // A response that waits for its ready as axi_rst_n falls. The master raises bready and rready from the first edge
    // that samples the reset low, so a response that outlived that edge would be taken.
    static task withdrawn_response(string what, bit write, int low_cycles);
      logic [31:0] value;
      hold_responses = 1;
      if (write) background_write(ENTRY_ADDR, key_entry(row_key(2, LEAF, 0, low_cycles)));
      else background_read(INFO_ADDR);
      wait_response(write);
      ready_held = 1;
      axi_reset_pulse(low_cycles);
      hold_responses = 0;
      background_wait();
      read_ok(ENTRY_ADDR, value);
      write_ok(ENTRY_ADDR, key_entry(row_key(1, NODE, 0, low_cycles)));
      ready_held = 0;
      $display("%s: axi_rst_n at edge %0d for %0d axi_clk cycles", what, axi_reset_edge, low_cycles);
    endtask

    // axi_rst_n while the token of a COMMIT or DATA read finishes, at distances from its slot. The token lands and its
    // response never appears. Every second pass holds bready and rready high.
    static task token_finishing(string what, int key, logic [255:0] row, bit read, int low_cycles);
      int count = 0;
      string distances = "";
      for (int distance = 7; distance <= 15; distance += 2) begin
        logic [255:0] target_row = count % 2 == 0 ? row : table_programmed[key];
        ready_held = count % 2 == 1;
        set_entry(key);
        if (read) background_read(DATA_ADDR + 16'h4);
        else begin
          stage_row(key, target_row);
          background_write(COMMIT_ADDR, 0);
        end
        wait_slot(read ? DATA : COMMIT);
        axi_reset_at(slot_notice_edge + distance, low_cycles);
        background_wait();
        distances = {distances, $sformatf(" %0d", axi_reset_edge - slot_notice_edge)};
        count++;
      end
      ready_held = 0;
      if (!read) commit_row(key, table_programmed[key]);
      read_back(key);
      $display("%s: axi_rst_n for %0d axi_clk cycles at slot +%s", what, low_cycles, distances);
    endtask

    static task responses_under_axi_reset(int first, logic [111:0] header);
      int key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      logic [255:0] row = table_programmed[key];
      row[first % 128] = 1'b0;

      // held for their ready
      withdrawn_response("ENTRY write held", 1, 1);
      withdrawn_response("INFO read held", 0, 1);
      withdrawn_response("ENTRY write held", 1, 3);
      withdrawn_response("INFO read held", 0, 3);

      // tokens still finishing
      token_finishing("VECTOR commit", key, row, 0, 1);
      token_finishing("VECTOR commit", key, row, 0, 3);
      token_finishing("VECTOR read", key, row, 1, 1);
      token_finishing("VECTOR read", key, row, 1, 3);
    endtask

    static task test_reset_axi();
      int first = lead_rule;
      int key;
      logic [255:0] row;
      logic [31:0] value;
      logic [111:0] header = lead_header;
      set_focus(header);
      focus_percent = 30;
      traffic = RANDOM_TRAFFIC;
      valid_percent = 100;
      wait_cycles(50);
      responses_under_axi_reset(first, header);

      // during a commit that waits for its slot
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      row = table_now[key];
      row[first % 128] = 1'b0;
      set_entry(key);
      stage_row(key, row);
      background_write(COMMIT_ADDR, 0);
      axi_reset_pulse(4);
      background_wait();
      $display("axi_rst_n before the slot: commit %s", table_now[key] == row ? "written" : "abandoned");
      read_back(key);

      // during a commit whose token is in flight
      set_entry(key);
      stage_row(key, row);
      background_write(COMMIT_ADDR, 0);
      wait_slot(COMMIT);
      axi_reset_pulse(3);
      background_wait();
      if (table_now[key] != row) fail("a commit in flight at axi_rst_n is missing from the table image");
      read_back(key);
      commit_row(key, table_programmed[key]);

      // during a read in flight, then a read in the first cycle after the reset
      key = row_key(0, LEAF, 0, 0);
      set_entry(key);
      background_read(DATA_ADDR + 16'h8);
      wait_slot(DATA);
      axi_reset_pulse(3);
      background_wait();
      read_ok(DATA_ADDR + 16'h14, value);
      read_ok(ENTRY_ADDR, value);

      // during a read that waits for its slot
      set_entry(row_key(TOP, ACTION, 0, first));
      background_read(DATA_ADDR);
      axi_reset_pulse(2);
      background_wait();
      read_ok(DATA_ADDR + 16'h4, value);
      read_ok(ENTRY_ADDR, value);

      // while idle, and a write in the first cycle after
      wait_cycles(7);
      axi_reset_pulse(5);
      background_wait();
      write_ok(ENTRY_ADDR, key_entry(row_key(3, NODE, 0, 0)));
      read_ok(ENTRY_ADDR, value);
      read_ok(INFO_ADDR, value);

      // axi_rst_n low at one axi_clk edge, the shortest, with a token in flight
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      row = table_programmed[key];
      row[first % 128] = 1'b0;
      commit_under_axi_reset("VECTOR commit, axi_rst_n for one edge", key, row, (first % 128) / 32, header, 1);
      commit_row(key, table_programmed[key]);
      read_under_axi_reset("VECTOR read, axi_rst_n for one edge", key, 1);
      key = row_key(TOP, ACTION, 0, first);
      commit_under_axi_reset("ACTION commit, axi_rst_n for one edge", key, {192'd0, random32(), random32()}, 0, header, 1);
      commit_row(key, table_programmed[key]);
      read_under_axi_reset("ACTION read, axi_rst_n for one edge", key, 1);

      one_edge_axi_resets(first, header);

      traffic = NO_TRAFFIC;
      drain();
      if (dirty.num() != 0) fail("reset_axi: the tables were not restored");
    endtask

    // rst_n while a response waits for its ready. The response must stay, unchanged, until it is taken.
    static task held_response(string what, bit write, int key, int low_cycles, bit on_axi_edge);
      logic [1:0] response;
      logic [31:0] value;
      bit completed;
      int edge_number;
      set_entry(key);
      if (write) stage_row(key, table_now[key]);
      hold_responses = 1;
      if (write) background_write(COMMIT_ADDR, 0);
      else background_read(DATA_ADDR + 16'h4);
      wait_response(write);
      edge_number = cycle + 3;
      if (axi_edge(edge_number) != on_axi_edge) edge_number++;
      reset_at(edge_number, low_cycles);
      wait_cycles(30);
      hold_responses = 0;
      wait_reply(background_ticket, response, value, completed);
      $display("%s: rst_n at edge %0d for %0d cycles, response %0d taken by edge %0d", what, reset_edge, low_cycles,
               response, cycle);
      if (!completed) fail($sformatf("%s: the response was lost", what));
      else if (response != OKAY) fail($sformatf("%s: answered %0d after being held through rst_n", what, response));
      else if (!write && value != table_now[key][63:32])
        fail($sformatf("%s: returned %08h, the row holds %08h", what, value, table_now[key][63:32]));
      read_ok(ENTRY_ADDR, value);
    endtask

    // rst_n with responses waiting for their ready, and with reads and commits at each distance from their take
    static task held_and_swept(int first, logic [111:0] header);
      int key = row_key(TOP, ACTION, 0, first);
      logic [255:0] row;

      // responses held through rst_n
      held_response("read held, rst_n on an axi_clk edge", 0, key, 4, 1);
      held_response("read held, rst_n between axi_clk edges", 0, key, 5, 0);
      held_response("read held, one-cycle rst_n on an axi_clk edge", 0, key, 1, 1);
      held_response("read held, one-cycle rst_n between axi_clk edges", 0, key, 1, 0);
      held_response("read held, long rst_n", 0, key, 12, 0);
      held_response("commit response held, rst_n", 1, key, 4, 0);
      held_response("commit response held, one-cycle rst_n", 1, key, 1, 1);
      held_response("LEAF read held, rst_n", 0, row_key(0, LEAF, 0, 0), 4, 1);

      // DATA reads and commits, cut off or already answered
      clk_reset_sweep("ACTION read sweep", key, '0, 1, 4, 2);
      clk_reset_sweep("ACTION commit sweep", key, {192'd0, 64'h0f0f_1e1e_2d2d_3c3c}, 0, 4, 2);
      clk_reset_sweep("ACTION read sweep", key, '0, 1, 1, 1);
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      row = table_programmed[key];
      row[first % 128] = 1'b0;
      clk_reset_sweep("VECTOR commit sweep", key, row, 0, 1, 1);
    endtask

    // A short rst_n pulse, first sampled at an edge of the given parity.
    static task short_reset(bit on_axi_edge, int low_cycles);
      int edge_number = cycle + 3;
      if (axi_edge(edge_number) != on_axi_edge) edge_number++;
      reset_at(edge_number, low_cycles);
    endtask

    // rst_n pulses shorter than four cycles in mid-traffic, with an access presented as the pulse falls and another in
    // the first cycle after
    static task short_pulses(int first, logic [111:0] header);
      int key;
      int dropped_before = dropped_total;
      logic [255:0] row;
      logic [31:0] value;
      for (int i = 0; i < 10; i++) begin
        key = row_key(TOP, ACTION, 0, first);
        set_entry(key);
        case (i % 5)
          0: background_write(ENTRY_ADDR, key_entry(row_key(1, LEAF, 0, i)));
          1: background_read(DATA_ADDR + 16'h4);
          2: begin
            stage_row(key, {192'd0, random32(), random32()});
            background_write(COMMIT_ADDR, 0);
          end
          3: begin
            set_entry(row_key(0, ROOT, 0, 0));
            background_write(STAGE_ADDR + 16'h4, 32'h0bad_f00d);
          end
          default: wait_cycles(i);
        endcase
        short_reset(i % 2 == 0, i < 8 ? 1 : i - 6);
        if (i % 3 == 1) background_read(DATA_ADDR);
        else background_write(ENTRY_ADDR, key_entry(row_key(2, NODE, 0, i % 8)));
        background_wait();
        read_ok(ENTRY_ADDR, value);
        read_back(key);
        $display("rst_n for %0d cycles from edge %0d, %s axi_clk edge, access %0d", i < 8 ? 1 : i - 6, reset_edge,
                 axi_edge(reset_edge) ? "on an" : "between", i % 5);
      end
      commit_row(key, table_programmed[key]);
      wait_cycles(LATENCY + 4);
      $display("short rst_n pulses: %0d headers dropped", dropped_total - dropped_before);
      if (dropped_total == dropped_before) fail("short rst_n pulses dropped no header in flight");

      // commits cut off by one cycle of rst_n
      key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      row = table_now[key];
      row[first % 128] = 1'b0;
      commit_cut("VECTOR, one-cycle rst_n at slot+2", key, row, 2, 1);
      commit_cut("VECTOR, one-cycle rst_n at slot+3", key, row, 3, 1);
      commit_cut("VECTOR, one-cycle rst_n at slot+4", key, row, 4, 1);
      commit_row(key, table_programmed[key]);
      key = row_key(TOP, ACTION, 0, first);
      commit_cut("ACTION, one-cycle rst_n at slot+7", key, {192'd0, 64'h1234_4321_5678_8765}, 7, 1);
      commit_cut("ACTION, one-cycle rst_n at slot+8", key, {192'd0, 64'h9abc_cba9_def0_0fed}, 8, 1);
      commit_row(key, table_programmed[key]);
    endtask

    // axi_rst_n sampled low at one axi_clk edge only
    static task one_edge_axi_resets(int first, logic [111:0] header);
      int key = row_key(0, VECTOR, first / 128, interval_of(header, 0));
      logic [255:0] row = table_programmed[key];
      logic [31:0] value;

      // at each distance from a commit or read
      row[first % 128] = 1'b0;
      row[32 +: 32] = ~row[32 +: 32];
      axi_reset_sweep("VECTOR commit sweep", key, row, 0, 1);
      axi_reset_sweep("VECTOR read sweep", key, row, 1, 1);

      // a held response withdrawn
      set_entry(row_key(0, LEAF, 0, 0));
      hold_responses = 1;
      background_read(DATA_ADDR + 16'h4);
      wait_response(0);
      axi_reset_pulse(1);
      hold_responses = 0;
      background_wait();
      read_ok(DATA_ADDR + 16'h4, value);

      // a commit waiting for its slot
      row = table_programmed[key];
      row[first % 128] = 1'b0;
      set_entry(key);
      stage_row(key, row);
      background_write(COMMIT_ADDR, 0);
      axi_reset_pulse(1);
      background_wait();
      $display("axi_rst_n for one edge before the slot: commit %s", table_now[key] == row ? "written" : "abandoned");
      read_back(key);
      commit_row(key, table_programmed[key]);

      // while idle, and a write in the first cycle after
      wait_cycles(5);
      axi_reset_pulse(1);
      background_wait();
      write_ok(ENTRY_ADDR, key_entry(row_key(3, LEAF, 0, 1)));
      read_ok(ENTRY_ADDR, value);
    endtask

    // Rows that program.hex leaves unwritten are unreachable, so they take random contents as their programmed value.
    static task fill_row(int key);
      int target = key >> 14;
      int table_id = (key >> 11) & 7;
      logic [255:0] row = random256() & row_mask(target, table_id);
      table_programmed[key] = row;
      commit_row(key, row);
    endtask

    static task read_words(int key, int words);
      logic [31:0] value;
      set_entry(key);
      for (int k = 0; k < words; k++) read_ok(DATA_ADDR + 16'(4*k), value);
    endtask

    static task sweep_row(int key, int words);
      if (!table_now.exists(key)) fill_row(key);
      read_words(key, words);
    endtask

    // Every flop-table row, and at least one row of every SRAM, bank and word.
    static task sweep_tables();
      int rows = intervals == 256 ? 256 : 512;
      for (int f = 0; f < 4; f++) begin
        read_words(row_key(f, ROOT, 0, 0), 8);
        for (int node = 0; node < (intervals == 256 ? 4 : 8); node++) sweep_row(row_key(f, NODE, 0, node), node == 0 ? 8 : 7);
        for (int i = 0; i < 4; i++) sweep_row(row_key(f, LEAF, 0, below(intervals / 8)), 8);
        for (int w = 0; w < 4; w++) begin
          for (int bank = 0; bank < rows / 256; bank++) sweep_row(row_key(f, VECTOR, w, 256*bank + below(256)), w == 0 ? 8 : 4);
        end
      end
      for (int protocol = 0; protocol < 256; protocol++) sweep_row(row_key(TOP, LABEL, 0, protocol), 1);
      for (int label = 0; label < 16; label++) begin
        sweep_row(row_key(TOP, PSUMMARY, 0, label), 1);
        sweep_row(row_key(TOP, PVECTOR, label % 2, label), 8);
      end
      for (int i = 0; i < 32; i++) sweep_row(row_key(TOP, ACTION, 0, below(RULES)), 2);
      read_words(row_key(TOP, DEFAULT, 0, 0), 8);
    endtask

    static task test_table_reads();
      logic [31:0] value;
      logic [1:0] response;
      logic [255:0] row;
      bit completed;
      int key;
      axi_delay_percent = 40;
      traffic = RANDOM_TRAFFIC;
      valid_percent = 70;

      // every table of every target
      axi_delay_percent = 0;
      sweep_tables();
      axi_delay_percent = 40;

      // row bits above the table, and ENTRY bits outside its fields
      write_ok(ENTRY_ADDR, ~ENTRY_FIELDS | key_entry(any_key(TOP, LABEL)) | 32'h100);
      read_ok(ENTRY_ADDR, value);
      for (int k = 0; k < 8; k++) read_ok(DATA_ADDR + 16'(4*k), value);
      write_ok(ENTRY_ADDR, key_entry(any_key(TOP, PSUMMARY)) | 32'h31f0);
      read_ok(DATA_ADDR, value);
      write_ok(ENTRY_ADDR, key_entry(any_key(0, ROOT)) | 32'h31ff);
      read_ok(DATA_ADDR + 16'h18, value);
      write_ok(ENTRY_ADDR, key_entry(any_key(TOP, ACTION)) | 32'h3000);
      read_ok(DATA_ADDR + 16'h4, value);

      // INFO, write-only registers and address bits 1:0
      read_ok(INFO_ADDR, value);
      read_ok(INFO_ADDR | 16'h3, value);
      axi_write(INFO_ADDR, 32'hffff_ffff, 4'hf, response, completed);
      read_ok(INFO_ADDR, value);
      read_ok(COMMIT_ADDR, value);
      for (int k = 0; k < 8; k++) read_ok(STAGE_ADDR + 16'(4*k) + 16'(k % 4), value);
      axi_write(DATA_ADDR + 16'h4, 32'h5a5a_5a5a, 4'hf, response, completed);
      write_ok(ENTRY_ADDR | 16'h2, key_entry(any_key(2, NODE)));
      read_ok(ENTRY_ADDR | 16'h1, value);

      // offsets outside the map
      for (int i = 0; i < 10; i++) begin
        axi_read(BAD_OFFSET[i], value, response, completed);
        if (response != SLVERR || value != 0) fail($sformatf("read of 0x%04h gave %0d, 0x%08h", BAD_OFFSET[i], response, value));
        write_expect(BAD_OFFSET[i], random32(), SLVERR);
      end

      // bad targets and tables leave staging alone
      key = any_key(2, LEAF);
      set_entry(key);
      stage_row(key, table_now[key]);
      for (int target = 0; target < 8; target++) begin
        for (int b = 0; b < 8; b++) begin
          logic [31:0] entry = {9'd0, 3'(target), 1'b0, 3'(b), 16'h0005};
          if (entry_valid(entry) || !chance(target >= 5 ? 60 : 100)) continue;
          write_ok(ENTRY_ADDR, entry);
          axi_read(DATA_ADDR + 16'(4*below(8)), value, response, completed);
          if (response != SLVERR || value != 0) fail($sformatf("DATA with ENTRY %08h gave %0d, 0x%08h", entry, response, value));
          write_expect(STAGE_ADDR + 16'(4*below(8)), random32(), SLVERR);
          write_expect(COMMIT_ADDR, 0, SLVERR);
        end
      end
      set_entry(key);
      write_ok(COMMIT_ADDR, 0);
      read_back(key);

      // wstrb other than 0xF
      row = table_now[key];
      axi_write(ENTRY_ADDR, key_entry(any_key(3, VECTOR)), 4'h7, response, completed);
      if (response != SLVERR) fail("ENTRY write with wstrb 0x7 not answered SLVERR");
      read_ok(ENTRY_ADDR, value);
      axi_write(STAGE_ADDR + 16'h8, ~row[95:64], 4'he, response, completed);
      if (response != SLVERR) fail("STAGE write with wstrb 0xE not answered SLVERR");
      write_ok(COMMIT_ADDR, 0);
      read_back(key);
      write_ok(STAGE_ADDR + 16'hc, ~row[127:96]);
      axi_write(COMMIT_ADDR, 0, 4'h1, response, completed);
      if (response != SLVERR) fail("COMMIT with wstrb 0x1 not answered SLVERR");
      read_back(key);
      write_ok(STAGE_ADDR + 16'hc, row[127:96]);

      // a write taken with a read at one edge goes first
      axi_delay_percent = 0;
      axi_write_and_read(ENTRY_ADDR, key_entry(any_key(1, NODE)), ENTRY_ADDR, value);
      key = any_key(TOP, ACTION);
      set_entry(key);
      stage_row(key, {192'd0, 64'hc0de_c0de_0000_0001});
      axi_write_and_read(COMMIT_ADDR, 0, DATA_ADDR, value);
      if (value != 32'h0000_0001) fail("a DATA read taken with a COMMIT does not see the commit");
      commit_row(key, table_programmed[key]);
      traffic = NO_TRAFFIC;
      drain();
      if (dirty.num() != 0) fail("table_reads: the tables were not restored");
    endtask

    // VECTOR READ-BACK

    // A lookup header whose field search ends in the given interval, if one turns up.
    static function logic [111:0] header_in(int field, int interval, output bit found);
      logic [111:0] header;
      found = 0;
      for (int attempt = 0; attempt < 64 && !found; attempt++) begin
        header = random_header();
        void'(expect_now(header));
        found = searched[field] == interval;
      end
      return header;
    endfunction

    // Commit row at key and read its word first. A gap of -1 has the read taken at the edge of the COMMIT, 0 queues
    // the read right behind it, and a larger gap posts the read that many cycles after the COMMIT response.
    static task commit_and_read(int key, logic [255:0] row, int gap, int first, output int distance);
      logic [15:0] address;
      logic [1:0] response;
      logic [1:0] commit_response;
      logic [31:0] value;
      logic [31:0] unused;
      bit completed;
      int commit_ticket;
      int read_ticket;
      int commit_slot;
      int word;
      address = DATA_ADDR + 16'(4*first);
      set_entry(key);
      stage_row(key, row);

      // COMMIT, and the read where it goes with it
      if (gap < 0) begin
        read_ticket = post(WRITE_AND_READ, COMMIT_ADDR, 0, 4'hf, address);
        commit_ticket = read_ticket;
      end else begin
        commit_ticket = post(WRITE, COMMIT_ADDR, 0, 4'hf, 0);
        if (gap == 0) read_ticket = post(READ, address, 0, 0, 0);
      end
      wait_slot(COMMIT);
      commit_slot = slot_notice_edge;

      // delayed read
      if (gap > 0) begin
        wait_reply(commit_ticket, commit_response, unused, completed);
        if (commit_response != OKAY) fail($sformatf("COMMIT of entry %08h answered %0d", key_entry(key), commit_response));
        wait_cycles(gap);
        read_ticket = post(READ, address, 0, 0, 0);
      end

      wait_slot(DATA);
      distance = slot_notice_edge - commit_slot;
      if (trace)
        $display("trace %0d: entry %08h gap %0d, DATA slot %0d edges after the COMMIT slot", cycle, key_entry(key), gap, distance);
      wait_reply(read_ticket, response, value, completed);
      if (gap == 0) begin
        wait_reply(commit_ticket, commit_response, unused, completed);
        if (commit_response != OKAY) fail($sformatf("COMMIT of entry %08h answered %0d", key_entry(key), commit_response));
      end
      if (gap >= 0 && response != OKAY) fail($sformatf("DATA read of entry %08h answered %0d", key_entry(key), response));
      if (value != row[32*first +: 32])
        fail($sformatf("entry %08h word %0d read %0d edges after its commit slot (gap %0d) gave 0x%08h, written 0x%08h",
                       key_entry(key), first, distance, gap, value, row[32*first +: 32]));

      // the other words
      for (int k = 1; k < 4; k++) begin
        word = (first + k) % 4;
        read_ok(DATA_ADDR + 16'(4*word), value);
        if (value != row[32*word +: 32])
          fail($sformatf("entry %08h word %0d gave 0x%08h after its commit, written 0x%08h", key_entry(key), word, value,
                         row[32*word +: 32]));
      end
    endtask

    // Rows of every engine, each word and several intervals, written with a new row and then the programmed one, and
    // each read back at the edge of its COMMIT, right behind it, and 1 to 8 cycles after its response.
    static task test_vector_readback();
      int checked;
      int focused;
      int nearest;
      int farthest;
      int word;
      int key;
      int distance;
      bit found;
      logic [255:0] row;
      checked = 0;
      focused = 0;
      nearest = 1000;
      farthest = 0;
      axi_delay_percent = 0;
      traffic = RANDOM_TRAFFIC;
      valid_percent = 100;
      focus_percent = 50;

      // Keep this wait in the task itself. Without a timing control of its own between them, Verilator 5.046 dropped
      // the settings above as dead stores, since the task sets traffic and focus_percent again at its end.
      wait_cycles(16);

      for (int f = 0; f < 4; f++) begin
        for (int gap = -1; gap <= 8; gap++) begin
          word = (gap + 1 + f) % 4;
          key = any_key(f, VECTOR);
          if (table_now.exists((key & ~(3 << 9)) | (word << 9))) key = (key & ~(3 << 9)) | (word << 9);
          set_focus(header_in(f, key & 511, found));
          if (found) focused++;

          // every word differs from the programmed row, so both commits change it
          row = random256() & row_mask(f, VECTOR);
          for (int k = 0; k < 4; k++) if (row[32*k +: 32] == table_programmed[key][32*k +: 32]) row[32*k +: 32] ^= 32'h1;

          for (int pass = 0; pass < 2; pass++) begin
            commit_and_read(key, pass == 0 ? row : table_programmed[key], gap, (gap + 1 + pass) & 3, distance);
            if (distance < nearest) nearest = distance;
            if (distance > farthest) farthest = distance;
            checked++;
          end
        end
      end
      traffic = NO_TRAFFIC;
      focus_percent = 0;
      drain();
      $display("vector_readback: %0d VECTOR commits read back, DATA slot %0d to %0d edges after the COMMIT slot",
               checked, nearest, farthest);
      $display("vector_readback: %0d of 40 rows had a focus header in their interval", focused);
      if (dirty.num() != 0) fail("vector_readback: the tables were not restored");
    endtask

    // TEST MODE WINDOW
    // test_mode for three cycles under back-to-back lookups of a header that hits, with no token in flight
    static function bit hits_now(logic [111:0] header);
      bit unknown;
      result_t result = classify(header, unknown);
      return !unknown && result.hit;
    endfunction

    static task test_mode_window();
      logic [111:0] header;
      bit found = 0;
      int results_before = test_results;
      int masked_before = test_masked_hits;
      foreach (window_headers[i]) begin
        if (!found && hits_now(window_headers[i])) begin
          header = window_headers[i];
          found = 1;
        end
      end
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        header = random_header();
        found = hits_now(header);
      end
      if (!found) begin
        fail("test_mode window: no header hits through written entries only");
        return;
      end

      set_focus(header);
      focus_percent = 100;
      valid_percent = 100;
      traffic = RANDOM_TRAFFIC;
      wait_cycles(16);
      drive_test_mode(1);
      wait_cycles(3);
      drive_test_mode(0);
      traffic = NO_TRAFFIC;
      focus_percent = 0;
      drain();
      $display("test_mode window at edges %0d to %0d: %0d results with SRAM reads under test_mode, %0d hits masked",
               test_first_edge, test_last_edge, test_results - results_before, test_masked_hits - masked_before);
      if (test_masked_hits == masked_before) fail("test_mode window: no hit had its level-3 read under test_mode");
    endtask

    static task test_random(int steps);
      logic [31:0] value;
      logic [1:0] response;
      bit completed;
      for (int step = 0; step < steps; step++) begin
        int choice = below(100);
        int key;
        logic [255:0] row;
        traffic = chance(90) ? RANDOM_TRAFFIC : NO_TRAFFIC;
        valid_percent = chance(50) ? 100 : 20 + below(80);
        focus_percent = chance(50) ? 0 : 40;
        set_focus(random_header());
        axi_delay_percent = chance(50) ? 0 : 50;
        if (trace) $display("trace %0d: random step %0d choice %0d", cycle, step, choice);
        if (choice < 25) begin
          // same contents again, and a read
          key = random_key();
          commit_row(key, table_now[key]);
          read_ok(DATA_ADDR + 16'(4*below(8)), value);
        end else if (choice < 40) begin
          // clear a rule bit or a summary bit, or restore the row
          case (below(5))
            0: key = any_key(TOP, PVECTOR);
            1: key = any_key(below(4), LEAF);
            default: key = any_key(below(4), VECTOR);
          endcase
          row = table_now[key];
          if (((key >> 11) & 7) == LEAF) row[224 + below(32)] = 1'b0;
          else row[below(key >> 14 == TOP ? 256 : 128)] = 1'b0;
          commit_row(key, chance(50) ? row : table_programmed[key]);
        end else if (choice < 50) begin
          key = chance(20) ? row_key(TOP, DEFAULT, 0, 0) : any_key(TOP, ACTION);
          commit_row(key, chance(50) ? table_programmed[key] : {192'd0, random32(), random32()});
        end else if (choice < 58) begin
          key = any_key(TOP, LABEL);
          commit_row(key, chance(50) ? table_programmed[key] : table_now[any_key(TOP, LABEL)]);
        end else if (choice < 70) begin
          read_back(random_key());
        end else if (choice < 78) begin
          // any access with an ENTRY of no table
          write_ok(ENTRY_ADDR, random32() | 32'h0050_0000);
          read_ok(ENTRY_ADDR, value);
          axi_read(16'(random32()) & 16'h00ff, value, response, completed);
          axi_write(16'(random32()) & 16'h00ff, random32(), 4'(random32()), response, completed);
          read_ok(ENTRY_ADDR, value);
        end else if (choice < 84) begin
          wait_cycles(below(200));
        end else if (choice < 92) begin
          // rst_n at some point of a commit
          key = any_key(TOP, ACTION);
          set_entry(key);
          stage_row(key, {192'd0, random32(), random32()});
          background_write(COMMIT_ADDR, 0);
          wait_cycles(below(30));
          clk_reset_pulse(4 + below(8));
          background_wait();
          read_back(key);
        end else begin
          // axi_rst_n at some point of an access
          key = random_key();
          set_entry(key);
          if (chance(50)) background_read(DATA_ADDR + 16'(4*below(8)));
          else begin
            stage_row(key, table_now[key]);
            background_write(COMMIT_ADDR, 0);
          end
          wait_cycles(below(30));
          axi_reset_pulse(1 + below(6));
          background_wait();
          read_back(key);
        end
      end
      traffic = NO_TRAFFIC;
      drain();
    endtask

  endclass

  // MAIN
  initial begin
    string case_name;
    int loading = LOAD_ALL;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cases=%s", case_root)) begin end
    trace = $test$plusargs("trace");
    // The monitor samples in the time step of the falling edge, which saves the simulator one evaluation of the
    // design per cycle. Every output is a register, so none of them moves at that edge.
    drive_delay = 0.2 * period_ns;
    sample_delay = 0.5 * period_ns;
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 8; i++) void'(random32());
    case_name = test_name == "deep" || test_name == "ports" ? test_name : "basic";
    if ($value$plusargs("case=%s", case_name)) begin end
    for (int t = 0; t < 5; t++) staging_known[t] = '0;
    for (int i = 0; i < WINDOW; i++) expect_valid[i] = 0;
    for (int i = 0; i < 4; i++) pkt_history[i] = '0;
    last_in = '0;
    last_out = '0;
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    fork
      // clk, and axi_clk at half its rate with rising edges aligned
      forever begin
        #(period_ns / 2.0);
        clk = 1'b0;
        #(period_ns / 2.0);
        cycle++;
        clk = 1'b1;
        axi_clk = ~axi_clk;
      end
      begin
        #(sample_delay);
        forever begin
          monitor_sample();
          @(posedge clk);
          #(sample_delay);
        end
      end
      begin
        #(drive_delay);
        forever begin
          drive_inputs();
          @(posedge clk);
          #(drive_delay);
        end
      end
      master();
    join_none

    #(drive_delay);
    if (test_name == "reset_clk" || test_name == "reset_axi" || test_name == "table_reads") loading = LOAD_POOL;
    if (test_name == "same_entry") loading = LOAD_PROBES;
    if (test_name == "edges") loading = LOAD_EDGES;
    Bench::bring_up(case_name, loading);
    case (test_name)
      "workload": Bench::test_workload();
      "edges": Bench::test_edges();
      "same_entry": Bench::test_same_entry();
      "reset_clk": Bench::test_reset_clk();
      "reset_axi": Bench::test_reset_axi();
      "table_reads": Bench::test_table_reads();
      "vector_readback": Bench::test_vector_readback();
      "deep", "ports": Bench::test_case_traffic();
      "random": Bench::test_random(120);
      default: fail({"unknown test ", test_name});
    endcase
    Bench::test_mode_window();
    Bench::wait_cycles(LATENCY + 8);
    foreach (ops[i]) if (!ops[i].dropped) fail($sformatf("access 0x%04h still outstanding at the end", ops[i].addr));
    $display("%0d headers, %0d results (%0d hits), %0d dropped by rst_n, %0d checked against rules.hex",
             accepted_total, results_total, hits_total, dropped_total, brute_checks);
    $display("%0d update slots, %0d commits, %0d DATA reads, %0d SLVERR responses", slot_count, commits_done, reads_done, slverr_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
