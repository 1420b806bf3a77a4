// Top level of the Killifish-ACL five-tuple rule classifier.
module acl_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // header and result
  input  logic         hdr_valid,
  input  logic [111:0] hdr_data,
  output logic         hdr_ready,
  output logic         res_valid,
  output logic         res_hit,
  output logic [8:0]   res_rule,
  output logic [63:0]  res_action,
  output logic [7:0]   res_tag,

  // through-bus
  input  logic [575:0] pkt_in,
  output logic [575:0] pkt_out,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

  // The engines are hardened with their default INTERVALS, which INFO reports.
  localparam int INTERVALS = 512;

  // RESETS
  // The clk domain acts on rst_n after four registers, once hdr_ready and the AXI readies are low.
  logic       pipe_reset_held_n;  // rst_n after one register, held low for at least four cycles
  logic [2:0] pipe_reset_low;     // bit k: pipe_reset_held_n was low k+1 edges ago
  logic       pipe_reset_long;
  logic [2:0] pipe_reset_delay;
  logic [3:0] pipe_reset_stage;
  logic [1:0] axi_reset_stage;
  logic       pipe_reset_axi_n;
  logic       link_reset_n;
  logic       reset;
  logic       reset_pending;

  // The first register holds rst_n low for at least four cycles, so that a one-cycle pulse resets
  // every part of the block, the AXI slave included, exactly as a long one does. A longer pulse is
  // not lengthened.
  assign pipe_reset_long = &pipe_reset_low;

  always_ff @(posedge clk) begin
    pipe_reset_held_n <= rst_n & (pipe_reset_held_n | pipe_reset_long);
    pipe_reset_low <= {pipe_reset_low[1:0], !pipe_reset_held_n};
  end

  reset_delay #(
    .STAGES(3)
  ) u_pipe_reset (
    .clk       (clk),
    .reset_in_n(pipe_reset_held_n),
    .stage_n   (pipe_reset_delay)
  );

  assign pipe_reset_stage = {pipe_reset_delay, pipe_reset_held_n};

  reset_delay #(
    .STAGES(2)
  ) u_axi_reset (
    .clk       (axi_clk),
    .reset_in_n(axi_rst_n),
    .stage_n   (axi_reset_stage)
  );

  // The pin joins the held copy so that the AXI readies are low within three clk edges of rst_n
  // being sampled low, before the clk domain's internal reset acts. The held copy keeps the slave's
  // copy low for at least two axi_clk edges.
  reset_delay #(
    .STAGES(1)
  ) u_axi_pipe_reset (
    .clk       (axi_clk),
    .reset_in_n(rst_n & pipe_reset_held_n),
    .stage_n   (pipe_reset_axi_n)
  );

  reset_delay #(
    .STAGES(1)
  ) u_link_reset (
    .clk       (clk),
    .reset_in_n(axi_reset_stage[1]),
    .stage_n   (link_reset_n)
  );

  assign reset = !pipe_reset_stage[3];
  assign reset_pending = !(&pipe_reset_stage);

  // AXI SLAVE
  logic        req;
  logic [1:0]  op_kind;
  logic [2:0]  op_target;
  logic [2:0]  op_table;
  logic [8:0]  op_row;
  logic [1:0]  op_word;
  logic [2:0]  op_sub;
  logic [31:0] op_wdata;
  logic        ack;
  logic        link_idle;
  logic [31:0] read_data;

  axi_slave #(
    .INTERVALS(INTERVALS)
  ) u_axi_slave (
    .axi_clk      (axi_clk),
    .reset        (!axi_reset_stage[1]),
    .reset_early  (!axi_reset_stage[0]),
    .reset_pin    (!axi_rst_n),
    .pipe_reset   (!pipe_reset_axi_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .req          (req),
    .op_kind      (op_kind),
    .op_target    (op_target),
    .op_table     (op_table),
    .op_row       (op_row),
    .op_word      (op_word),
    .op_sub       (op_sub),
    .op_wdata     (op_wdata),
    .ack          (ack),
    .link_idle    (link_idle),
    .read_data    (read_data)
  );

  // UPDATE CONTROLLER
  logic             slot;
  logic [3:0]       engine_token;
  logic [3:0]       engine_stage;
  logic             label_write;
  logic             summary_write;
  logic             vector_access;
  logic             vector_result;
  logic             action_access;
  logic             default_write;
  logic             cfg_write;
  logic [2:0]       cfg_table;
  logic [8:0]       cfg_row;
  logic [1:0]       cfg_word;
  logic [2:0]       cfg_sub;
  logic [31:0]      cfg_wdata;
  logic [255:0]     staging;
  logic [3:0]       label_read;
  logic [3:0]       summary_read;
  logic [31:0]      vector_read;
  logic [63:0]      action_read;
  logic [63:0]      default_action;
  logic [3:0][31:0] engine_read_data;

  update_controller u_update_controller (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .reset_pending   (reset_pending),
    .link_reset      (!link_reset_n),
    .req             (req),
    .op_kind         (op_kind),
    .op_target       (op_target),
    .op_table        (op_table),
    .op_row          (op_row),
    .op_word         (op_word),
    .op_sub          (op_sub),
    .op_wdata        (op_wdata),
    .ack             (ack),
    .link_idle       (link_idle),
    .read_data       (read_data),
    .hdr_ready       (hdr_ready),
    .slot            (slot),
    .engine_token    (engine_token),
    .engine_stage    (engine_stage),
    .label_write     (label_write),
    .summary_write   (summary_write),
    .vector_access   (vector_access),
    .vector_result   (vector_result),
    .action_access   (action_access),
    .default_write   (default_write),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_row         (cfg_row),
    .cfg_word        (cfg_word),
    .cfg_sub         (cfg_sub),
    .cfg_wdata       (cfg_wdata),
    .staging         (staging),
    .label_read      (label_read),
    .summary_read    (summary_read),
    .vector_read     (vector_read),
    .action_read     (action_read),
    .default_action  (default_action),
    .engine_read_data(engine_read_data)
  );

  // HEADER REGISTERS, EDGE 0
  // The protocol register is part of the protocol path.
  logic        accept;
  logic [31:0] src_addr;
  logic [31:0] dst_addr;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [7:0]  tag;

  assign accept = hdr_valid & hdr_ready;

  gated_register #(
    .WIDTH(104)
  ) u_header (
    .clk        (clk),
    .test_enable(scan_en),
    .load       (accept),
    .data       ({hdr_data[111:16], hdr_data[7:0]}),
    .value      ({src_addr, dst_addr, src_port, dst_port, tag})
  );

  // VALID AND TAG PIPELINE
  logic [11:0]      valid;       // valid[k] is set after edge k
  logic [10:0][7:0] tag_delay;   // tag_delay[k] is the tag after edge k+1

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 12'd0;
    end else begin
      valid <= {valid[10:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay <= {tag_delay[9:0], tag};
  end

  // FIELD ENGINES
  logic [3:0][3:0]   engine_summary;
  logic [3:0][511:0] engine_vector;
  logic [3:0]        engine_summary_valid;
  logic [3:0]        engine_read_valid;
  logic [3:0]        mask;

  field_engine u_src_addr (
    .clk          (clk),
    .rst_n        (pipe_reset_stage[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:10]),
    .scan_out     (scan_out[17:10]),
    .key_valid    (valid[0]),
    .key_value    (src_addr),
    .summary_valid(engine_summary_valid[0]),
    .summary      (engine_summary[0]),
    .mask         (mask),
    .vector       (engine_vector[0]),
    .cfg_token    (engine_token[0]),
    .cfg_write    (cfg_write),
    .cfg_table    (cfg_table[1:0]),
    .cfg_row      (cfg_row),
    .cfg_word     (cfg_word),
    .cfg_sub      (cfg_sub),
    .cfg_stage    (engine_stage[0]),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (engine_read_valid[0]),
    .cfg_rdata    (engine_read_data[0])
  );

  field_engine u_dst_addr (
    .clk          (clk),
    .rst_n        (pipe_reset_stage[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[25:18]),
    .scan_out     (scan_out[25:18]),
    .key_valid    (valid[0]),
    .key_value    (dst_addr),
    .summary_valid(engine_summary_valid[1]),
    .summary      (engine_summary[1]),
    .mask         (mask),
    .vector       (engine_vector[1]),
    .cfg_token    (engine_token[1]),
    .cfg_write    (cfg_write),
    .cfg_table    (cfg_table[1:0]),
    .cfg_row      (cfg_row),
    .cfg_word     (cfg_word),
    .cfg_sub      (cfg_sub),
    .cfg_stage    (engine_stage[1]),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (engine_read_valid[1]),
    .cfg_rdata    (engine_read_data[1])
  );

  field_engine u_src_port (
    .clk          (clk),
    .rst_n        (pipe_reset_stage[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[33:26]),
    .scan_out     (scan_out[33:26]),
    .key_valid    (valid[0]),
    .key_value    ({16'd0, src_port}),
    .summary_valid(engine_summary_valid[2]),
    .summary      (engine_summary[2]),
    .mask         (mask),
    .vector       (engine_vector[2]),
    .cfg_token    (engine_token[2]),
    .cfg_write    (cfg_write),
    .cfg_table    (cfg_table[1:0]),
    .cfg_row      (cfg_row),
    .cfg_word     (cfg_word),
    .cfg_sub      (cfg_sub),
    .cfg_stage    (engine_stage[2]),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (engine_read_valid[2]),
    .cfg_rdata    (engine_read_data[2])
  );

  field_engine u_dst_port (
    .clk          (clk),
    .rst_n        (pipe_reset_stage[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[41:34]),
    .scan_out     (scan_out[41:34]),
    .key_valid    (valid[0]),
    .key_value    ({16'd0, dst_port}),
    .summary_valid(engine_summary_valid[3]),
    .summary      (engine_summary[3]),
    .mask         (mask),
    .vector       (engine_vector[3]),
    .cfg_token    (engine_token[3]),
    .cfg_write    (cfg_write),
    .cfg_table    (cfg_table[1:0]),
    .cfg_row      (cfg_row),
    .cfg_word     (cfg_word),
    .cfg_sub      (cfg_sub),
    .cfg_stage    (engine_stage[3]),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (engine_read_valid[3]),
    .cfg_rdata    (engine_read_data[3])
  );

  // Scan flops are stitched after synthesis, and the top chains are tied off until then.
  assign scan_out[9:0] = 10'd0;

  // PROTOCOL PATH
  logic [3:0]   protocol_summary;
  logic [511:0] protocol_vector;

  protocol_path u_protocol_path (
    .clk            (clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .header_protocol(hdr_data[15:8]),
    .slot           (slot),
    .valid6         (valid[6]),
    .valid7         (valid[7]),
    .mask           (mask),
    .summary        (protocol_summary),
    .vector         (protocol_vector),
    .label_write    (label_write),
    .summary_write  (summary_write),
    .vector_access  (vector_access),
    .vector_result  (vector_result),
    .cfg_write      (cfg_write),
    .cfg_row        (cfg_row),
    .cfg_word       (cfg_word),
    .cfg_sub        (cfg_sub),
    .staging        (staging),
    .label_read     (label_read),
    .summary_read   (summary_read),
    .vector_read    (vector_read)
  );

  // MASK, EDGE 5
  always_ff @(posedge clk) begin
    if (valid[4]) begin
      mask <= protocol_summary & engine_summary[0] & engine_summary[1] & engine_summary[2] & engine_summary[3];
    end else begin
      mask <= 4'd0;
    end
  end

  // AND OF THE FIVE VECTORS, EDGE 9
  logic [511:0] match;

  for (genvar w = 0; w < 4; w++) begin : g_match
    gated_register #(
      .WIDTH(128)
    ) u_word (
      .clk        (clk),
      .test_enable(scan_en),
      .load       (valid[8]),
      .data       (protocol_vector[128*w +: 128] & engine_vector[0][128*w +: 128] & engine_vector[1][128*w +: 128]
                   & engine_vector[2][128*w +: 128] & engine_vector[3][128*w +: 128]),
      .value      (match[128*w +: 128])
    );
  end

  // PRIORITY ENCODER, EDGES 10 AND 11
  logic       hit_next;
  logic [8:0] rule_next;
  logic       hit;
  logic [8:0] rule;

  priority_encoder u_priority_encoder (
    .clk      (clk),
    .vector   (match),
    .hit_next (hit_next),
    .rule_next(rule_next),
    .hit      (hit),
    .rule     (rule)
  );

  // ACTION AND RESULT, EDGES 11 AND 12
  action_path u_action_path (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .valid10       (valid[10]),
    .hit_next      (hit_next),
    .rule_next     (rule_next),
    .valid11       (valid[11]),
    .hit11         (hit),
    .rule11        (rule),
    .tag11         (tag_delay[10]),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_rule      (res_rule),
    .res_action    (res_action),
    .res_tag       (res_tag),
    .action_access (action_access),
    .default_write (default_write),
    .cfg_write     (cfg_write),
    .cfg_row       (cfg_row),
    .staging       (staging[63:0]),
    .action_read   (action_read),
    .default_action(default_action)
  );

  // THROUGH-BUS
  through_bus #(
    .WIDTH(576)
  ) u_through_bus (
    .clk     (clk),
    .data_in (pkt_in),
    .data_out(pkt_out)
  );

endmodule
