// Shift of a random pattern through every scan chain of a stitched netlist, checked at each scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;   // from the traced netlist
  localparam int MOST_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 200;

  // CLOCKS
  // Shift runs at 100 MHz on both clock ports, in phase.
  logic clk = 1'b0;
  int   edges = 0;

  always begin
    #5;
    clk = 1'b1;
    edges++;
    #5;
    clk = 1'b0;
  end

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef ACL_TOP
  acl_top dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .hdr_valid     (1'b0),
    .hdr_data      (112'd0),
    .hdr_ready     (),
    .res_valid     (),
    .res_hit       (),
    .res_rule      (),
    .res_action    (),
    .res_tag       (),
    .pkt_in        (576'd0),
    .pkt_out       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  field_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .key_valid     (1'b0),
    .key_value     (32'd0),
    .summary_valid (),
    .summary       (),
    .mask          (4'd0),
    .vector        (),
    .cfg_token     (1'b0),
    .cfg_write     (1'b0),
    .cfg_table     (2'd0),
    .cfg_row       (9'd0),
    .cfg_word      (2'd0),
    .cfg_sub       (3'd0),
    .cfg_stage     (1'b0),
    .cfg_wdata     (32'd0),
    .cfg_rvalid    (),
    .cfg_rdata     ()
  );
`endif

  // CHAINS
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  logic        inverting [CHAINS];
  int          longest = 0;
  int          total_cycles;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN_SHIFT FAIL: no +chains=FILE");
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_word[k] = 'x;
    end
    $readmemh(chain_file, chain_word);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_word[k]) || chain_word[k][30:0] == 0) begin
        $fatal(1, "SCAN_SHIFT FAIL: no length for chain %0d in %s", k, chain_file);
      end
      length[k] = chain_word[k][30:0];
      inverting[k] = chain_word[k][31];
      longest = length[k] > longest ? length[k] : longest;
    end
    total_cycles = longest + EXTRA_CYCLES;
    if (total_cycles > MOST_CYCLES) begin
      $fatal(1, "SCAN_SHIFT FAIL: chains of %0d flops are longer than this bench allows", longest);
    end
  end

  // SHIFT AND CHECK
  // The bit driven before edge n leaves a chain of L flops after edge n+L-1. Outputs are read and
  // the next bits driven at the falling edge.
  logic sent [CHAINS][MOST_CYCLES];
  int   seed = 1;
  int   checked [CHAINS];
  int   wrong [CHAINS];
  int   failures = 0;
  logic expected;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      wrong[k] = 0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      sent[k][0] = $random(seed);
      scan_in[k] = sent[k][0];
    end
    forever begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k]) begin
          expected = sent[k][edges - length[k]] ^ inverting[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (wrong[k] == 0) begin
              $display("chain %0d: scan_out is %b after edge %0d, expected %b", k, scan_out[k], edges, expected);
            end
            wrong[k]++;
          end
        end
        sent[k][edges] = $random(seed);
        scan_in[k] = sent[k][edges];
      end
      if (edges == total_cycles) begin
        break;
      end
    end

    // VERDICT
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, inversion %0d, %0d bits checked, %0d wrong", k, length[k],
               inverting[k], checked[k], wrong[k]);
      if (wrong[k] > 0 || checked[k] < EXTRA_CYCLES) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN_SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN_SHIFT PASS: %0d chains, longest %0d flops, %0d cycles at 100 MHz", CHAINS, longest, total_cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * (MOST_CYCLES + 10));
    $fatal(1, "SCAN_SHIFT FAIL: watchdog expired at edge %0d", edges);
  end

endmodule
