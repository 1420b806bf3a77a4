// AXI4-Lite register slave and the axi_clk side of the command handshake.
module axi_slave #(
  parameter int INTERVALS = 512
) (
  input  logic        axi_clk,
  input  logic        reset,           // internal reset of the axi_clk domain
  input  logic        reset_early,     // axi_rst_n after one register
  input  logic        reset_pin,       // axi_rst_n as sampled at this edge
  input  logic        pipe_reset,      // rst_n registered on axi_clk

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // command handshake
  output logic        req,
  output logic [1:0]  op_kind,
  output logic [2:0]  op_target,
  output logic [2:0]  op_table,
  output logic [8:0]  op_row,
  output logic [1:0]  op_word,
  output logic [2:0]  op_sub,
  output logic [31:0] op_wdata,
  input  logic        ack,
  input  logic        link_idle,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] OP_STAGE  = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;

  localparam logic [15:0] RULES = 16'd512;

  typedef enum logic [2:0] {
    REGION_INFO,
    REGION_ENTRY,
    REGION_COMMIT,
    REGION_STAGE,
    REGION_DATA,
    REGION_NONE
  } region_t;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE,
    RECOVER
  } state_t;

  function automatic region_t region(input logic [13:0] index);
    if (index == 14'h000) begin
      region = REGION_INFO;
    end else if (index == 14'h004) begin
      region = REGION_ENTRY;
    end else if (index == 14'h005) begin
      region = REGION_COMMIT;
    end else if (index[13:3] == 11'h001) begin
      region = REGION_STAGE;
    end else if (index[13:3] == 11'h002) begin
      region = REGION_DATA;
    end else begin
      region = REGION_NONE;
    end
  endfunction

  // REGISTERS
  state_t      state;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [13:0] aw_index;      // byte address bits 15:2
  logic [13:0] ar_index;
  logic [31:0] w_data;
  logic        w_whole;       // wstrb was 0xF
  logic [8:0]  entry_row;
  logic [1:0]  entry_word;
  logic [2:0]  entry_table;
  logic [2:0]  entry_target;

  logic [31:0] entry_value;
  logic        entry_valid;
  region_t     write_region;
  region_t     read_region;

  assign entry_value = {9'd0, entry_target, 1'b0, entry_table, 2'd0, entry_word, 3'd0, entry_row};
  assign entry_valid = (entry_target < 3'd4) ? (entry_table < 3'd4) : (entry_target == 3'd4) & (entry_table <= 3'd4);
  assign write_region = region(aw_index);
  assign read_region = region(ar_index);

  // NEXT STATE
  state_t      state_next;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        req_next;
  logic        load_op;
  logic        write_entry;
  logic        respond_write;
  logic        respond_read;
  logic [1:0]  response;
  logic [31:0] read_value;
  logic        allowed;
  logic        withdraw;

  always_comb begin
    state_next = state;
    aw_full_next = aw_full | (s_axi_awvalid & s_axi_awready);
    w_full_next = w_full | (s_axi_wvalid & s_axi_wready);
    ar_full_next = ar_full | (s_axi_arvalid & s_axi_arready);
    req_next = req;
    load_op = 1'b0;
    write_entry = 1'b0;
    respond_write = 1'b0;
    respond_read = 1'b0;
    response = OKAY;
    read_value = 32'd0;

    case (state)
      IDLE: begin
        // A write is carried out ahead of a read taken at the same edge.
        if (aw_full & w_full) begin
          aw_full_next = 1'b0;
          w_full_next = 1'b0;
          if (!w_whole) begin
            respond_write = 1'b1;
            response = SLVERR;
          end else if (write_region == REGION_ENTRY) begin
            write_entry = 1'b1;
            respond_write = 1'b1;
          end else if ((write_region == REGION_COMMIT) | (write_region == REGION_STAGE)) begin
            if (!entry_valid | pipe_reset) begin
              respond_write = 1'b1;
              response = SLVERR;
            end else begin
              load_op = 1'b1;
            end
          end else if ((write_region == REGION_INFO) | ((write_region == REGION_DATA) & entry_valid)) begin
            respond_write = 1'b1;
          end else begin
            respond_write = 1'b1;
            response = SLVERR;
          end
        end else if (ar_full & !aw_full & !w_full) begin
          ar_full_next = 1'b0;
          if (read_region == REGION_INFO) begin
            respond_read = 1'b1;
            read_value = {RULES, 16'(INTERVALS)};
          end else if (read_region == REGION_ENTRY) begin
            respond_read = 1'b1;
            read_value = entry_value;
          end else if ((read_region == REGION_NONE) | !entry_valid | ((read_region == REGION_DATA) & pipe_reset)) begin
            respond_read = 1'b1;
            response = SLVERR;
          end else if (read_region != REGION_DATA) begin
            respond_read = 1'b1;
          end else begin
            load_op = 1'b1;
          end
        end
        if (load_op) begin
          req_next = 1'b1;
          state_next = WAIT;
        end
      end

      // The clk side answers with ack, or a reset of the clk domain cuts the operation off.
      WAIT: begin
        if (pipe_reset | ack) begin
          req_next = 1'b0;
          respond_write = (op_kind != OP_READ);
          respond_read = (op_kind == OP_READ);
          if (pipe_reset) begin
            response = SLVERR;
          end
        end
      end

      WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_next = RECOVER;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_next = RECOVER;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    if (respond_write) begin
      state_next = WRITE_RESPONSE;
    end
    if (respond_read) begin
      state_next = READ_RESPONSE;
    end
  end

  // Readies stay low while either domain is in reset and until the clk side of the handshake is idle.
  assign allowed = !reset_early & !pipe_reset & link_idle & !ack & (state_next == IDLE);

  // The internal reset acts two axi_clk edges after axi_rst_n is first sampled low. From that
  // first edge until then, the pin and its first register hold bvalid and rvalid low, so that a
  // waiting response is withdrawn at once and a response that the clk side gives meanwhile is
  // never shown: a master reset by the same pin sees no valid from its own reset on.
  assign withdraw = reset_pin | reset_early;

  // STATE REGISTERS
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      state <= IDLE;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      req <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      state <= state_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      req <= req_next;
      s_axi_awready <= allowed & !aw_full_next & !(ar_full_next & !w_full_next);
      s_axi_wready <= allowed & !w_full_next & !(ar_full_next & !aw_full_next);
      s_axi_arready <= allowed & !ar_full_next & !aw_full_next & !w_full_next;
      if (withdraw) begin
        s_axi_bvalid <= 1'b0;
      end else if (respond_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (withdraw) begin
        s_axi_rvalid <= 1'b0;
      end else if (respond_read) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      entry_row <= 9'd0;
      entry_word <= 2'd0;
      entry_table <= 3'd0;
      entry_target <= 3'd0;
    end else if (write_entry) begin
      entry_row <= w_data[8:0];
      entry_word <= w_data[13:12];
      entry_table <= w_data[18:16];
      entry_target <= w_data[22:20];
    end
  end

  // CHANNEL AND OPERATION DATA
  // Read data follows the clk side for the whole wait, since it is steady once ack is seen, so ack needs no path to it.
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      aw_index <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_whole <= (s_axi_wstrb == 4'hF);
    end
    if (s_axi_arvalid & s_axi_arready) begin
      ar_index <= s_axi_araddr[15:2];
    end
    if (state == WAIT) begin
      s_axi_rdata <= pipe_reset ? 32'd0 : read_data;
    end else if (respond_read) begin
      s_axi_rdata <= read_value;
    end
  end

  // Operation fields stay steady while req is high.
  always_ff @(posedge axi_clk) begin
    if (load_op) begin
      op_target <= entry_target;
      op_table <= entry_table;
      op_row <= entry_row;
      op_word <= entry_word;
      op_wdata <= w_data;
      if (aw_full & w_full) begin
        op_kind <= (write_region == REGION_COMMIT) ? OP_COMMIT : OP_STAGE;
        op_sub <= aw_index[2:0];
      end else begin
        op_kind <= OP_READ;
        op_sub <= ar_index[2:0];
      end
    end
  end

endmodule
