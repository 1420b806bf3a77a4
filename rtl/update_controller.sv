// Update slots, table tokens and the clk side of the command handshake.
module update_controller (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,            // internal reset of the clk domain
  input  logic             reset_pending,    // rst_n low in some register of its chain
  input  logic             link_reset,       // internal reset of the axi_clk domain, registered on clk

  // command handshake
  input  logic             req,
  input  logic [1:0]       op_kind,
  input  logic [2:0]       op_target,
  input  logic [2:0]       op_table,
  input  logic [8:0]       op_row,
  input  logic [1:0]       op_word,
  input  logic [2:0]       op_sub,
  input  logic [31:0]      op_wdata,
  output logic             ack,
  output logic             link_idle,
  output logic [31:0]      read_data,

  // slots and tokens
  output logic             hdr_ready,
  output logic             slot,
  output logic [3:0]       engine_token,
  output logic [3:0]       engine_stage,
  output logic             label_write,      // before edge 1
  output logic             summary_write,    // before edge 4
  output logic             vector_access,    // before edge 7
  output logic             vector_result,    // before edge 8
  output logic             action_access,    // before edge 11
  output logic             default_write,    // before edge 12

  // entry held while the token is in flight
  output logic             cfg_write,
  output logic [2:0]       cfg_table,
  output logic [8:0]       cfg_row,
  output logic [1:0]       cfg_word,
  output logic [2:0]       cfg_sub,
  output logic [31:0]      cfg_wdata,
  output logic [255:0]     staging,

  // read sources
  input  logic [3:0]       label_read,
  input  logic [3:0]       summary_read,
  input  logic [31:0]      vector_read,
  input  logic [63:0]      action_read,
  input  logic [63:0]      default_action,
  input  logic [3:0][31:0] engine_read_data
);

  localparam logic [1:0] OP_STAGE  = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;

  localparam logic [2:0] TABLE_LABEL    = 3'd0;
  localparam logic [2:0] TABLE_SUMMARY  = 3'd1;
  localparam logic [2:0] TABLE_PVECTOR  = 3'd2;
  localparam logic [2:0] TABLE_ACTION   = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    STAGING,
    WAITING,
    FLIGHT,
    ANSWER
  } state_t;

  state_t      state;
  logic [2:0]  cfg_target;
  logic [11:0] token;        // token[k] is set after edge k
  logic [2:0]  spacing;      // cycles since the last slot, up to 7
  logic        in_flight;    // a slot or token is in the pipeline
  logic        take;
  logic        slot_next;
  logic        top_entry;

  assign take = (state == IDLE) & req & !in_flight;
  assign slot_next = (state == WAITING) & (spacing == 3'd7) & !reset_pending & !link_reset;
  assign top_entry = (cfg_target == 3'd4);

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (reset | link_reset) begin
      state <= IDLE;
      ack <= 1'b0;
      engine_stage <= 4'd0;
    end else begin
      engine_stage <= 4'd0;
      case (state)
        IDLE: begin
          if (take) begin
            if (op_kind == OP_STAGE) begin
              state <= STAGING;
            end else begin
              state <= WAITING;
            end
            for (int i = 0; i < 4; i++) begin
              engine_stage[i] <= (op_kind == OP_STAGE) & (op_target == 3'(i));
            end
          end
        end
        STAGING: begin
          state <= ANSWER;
          ack <= 1'b1;
        end
        WAITING: begin
          if (slot_next) begin
            state <= FLIGHT;
          end
        end
        FLIGHT: begin
          if (token[11]) begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // link_idle also waits for a token in flight, which link_reset does not clear. After axi_rst_n the
  // slave then takes no write while a commit in flight still reads its staging register.
  always_ff @(posedge clk) begin
    link_idle <= (state == IDLE) & !in_flight & !reset_pending & !link_reset;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_write <= (op_kind == OP_COMMIT);
      cfg_target <= op_target;
      cfg_table <= op_table;
      cfg_row <= op_row;
      cfg_word <= op_word;
      cfg_sub <= op_sub;
      cfg_wdata <= op_wdata;
    end
  end

  // SLOTS
  // hdr_ready is low in the slot cycle, and the token enters the pipeline at the edge that ends it.
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= 3'd7;
    end else if (slot_next) begin
      spacing <= 3'd0;
    end else if (spacing != 3'd7) begin
      spacing <= spacing + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    slot <= slot_next;
    hdr_ready <= !reset_pending & !slot_next;
  end

  // TOKENS
  // in_flight is high from the slot cycle until the token has passed edge 12.
  always_ff @(posedge clk) begin
    if (reset) begin
      token <= 12'd0;
      engine_token <= 4'd0;
      in_flight <= 1'b0;
    end else begin
      token <= {token[10:0], slot & !link_reset};
      in_flight <= slot_next | (slot & !link_reset) | (|token[10:0]);
      for (int i = 0; i < 4; i++) begin
        engine_token[i] <= slot & !link_reset & (cfg_target == 3'(i));
      end
    end
  end

  // Table writes at the reset edge are blocked, so a token cut off by rst_n leaves its table untouched.
  assign label_write = token[0] & top_entry & (cfg_table == TABLE_LABEL) & cfg_write & !reset;
  assign summary_write = token[3] & top_entry & (cfg_table == TABLE_SUMMARY) & cfg_write & !reset;
  assign vector_access = token[6] & top_entry & (cfg_table == TABLE_PVECTOR) & !reset;
  assign vector_result = token[7] & top_entry & (cfg_table == TABLE_PVECTOR) & !cfg_write;
  assign action_access = token[10] & top_entry & (cfg_table == TABLE_ACTION) & !reset;
  assign default_write = token[11] & top_entry & (cfg_table > TABLE_ACTION) & cfg_write & !reset;

  // TOP STAGING REGISTER
  for (genvar k = 0; k < 8; k++) begin : g_staging
    gated_register #(
      .WIDTH(32)
    ) u_word (
      .clk        (clk),
      .test_enable(scan_en),
      .load       ((state == STAGING) & top_entry & (cfg_sub == 3'(k))),
      .data       (cfg_wdata),
      .value      (staging[32*k +: 32])
    );
  end

  // READ DATA
  logic        read_capture;
  logic [31:0] read_word;
  logic [63:0] long_entry;

  always_comb begin
    if (!top_entry) begin
      read_capture = token[11];
    end else begin
      case (cfg_table)
        TABLE_LABEL:   read_capture = token[1];
        TABLE_SUMMARY: read_capture = token[3];
        TABLE_PVECTOR: read_capture = token[8];
        default:       read_capture = token[11];
      endcase
    end
  end

  assign long_entry = (cfg_table == TABLE_ACTION) ? action_read : default_action;

  always_comb begin
    read_word = 32'd0;
    if (!top_entry) begin
      read_word = engine_read_data[cfg_target[1:0]];
    end else if (cfg_table == TABLE_PVECTOR) begin
      read_word = vector_read;
    end else if (cfg_table > TABLE_SUMMARY) begin
      if (cfg_sub[2:1] == 2'd0) begin
        read_word = long_entry[32*cfg_sub[0] +: 32];
      end
    end else if (cfg_sub == 3'd0) begin
      read_word[3:0] = (cfg_table == TABLE_LABEL) ? label_read : summary_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture & !cfg_write) begin
      read_data <= read_word;
    end
  end

endmodule
