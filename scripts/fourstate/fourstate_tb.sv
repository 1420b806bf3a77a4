// Four-state check that no control output of acl_top is unknown once reset has acted.
`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_EDGES = 16;
  localparam int RUN_EDGES   = 48;
  localparam int OUTPUTS     = 8;

  // CLOCKS
  // axi_clk toggles on every rising edge of clk, so its rising edges line up with every other one.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   edges = 0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      edges++;
      #0.5;
      clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic [111:0] hdr_data = 112'h0a00_0001_c0a8_0102_1f90_0050_0607;
  logic         hdr_ready;
  logic         res_valid;
  logic         res_hit;
  logic [8:0]   res_rule;
  logic [63:0]  res_action;
  logic [7:0]   res_tag;
  logic [575:0] pkt_in = '0;
  logic [575:0] pkt_out;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = 16'h0010;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'h0000_0000;
  logic [3:0]   s_axi_wstrb = 4'hf;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = 16'h0000;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [41:0]  scan_in = '0;
  logic [41:0]  scan_out;

  acl_top dut (.*);

  // STIMULUS
  // Inputs change on the falling edge. The through-bus gets a new known word every cycle.
  // Responses are never taken, so that only a reset can clear bvalid and rvalid.
  always @(negedge clk) begin
    pkt_in <= {18{edges}};
    rst_n <= edges >= RESET_EDGES;
    axi_rst_n <= edges >= RESET_EDGES;
  end

  // CHECKED OUTPUTS
  // The first edge that samples both resets low is edge 1. Each output is checked from the
  // edge at which the interface says that reset has reached it, and pkt_out once the value of
  // pkt_in before edge 1 has come through.
  string names [OUTPUTS] = '{"hdr_ready", "res_valid", "s_axi_awready", "s_axi_wready",
                             "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "pkt_out"};
  int    from_edge [OUTPUTS] = '{2, 5, 4, 4, 4, 5, 5, 2};
  logic  unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    unknown_count [OUTPUTS];
  int    failures = 0;

  always_comb begin
    unknown[0] = $isunknown(hdr_ready);
    unknown[1] = $isunknown(res_valid);
    unknown[2] = $isunknown(s_axi_awready);
    unknown[3] = $isunknown(s_axi_wready);
    unknown[4] = $isunknown(s_axi_arready);
    unknown[5] = $isunknown(s_axi_bvalid);
    unknown[6] = $isunknown(s_axi_rvalid);
    unknown[7] = $isunknown(pkt_out);
  end

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
      unknown_count[i] = 0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (edges >= from_edge[i] && unknown[i]) begin
        if (first_unknown[i] < 0) begin
          first_unknown[i] = edges;
        end
        unknown_count[i]++;
      end
    end
  end

  // VERDICT
  // The readies must also be high at the end, so that a design held in reset can't pass on
  // known zeros alone.
  initial begin
    wait (edges == RESET_EDGES + RUN_EDGES);
    @(negedge clk);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("FOURSTATE FAIL: %s unknown in %0d cycles, first after clk edge %0d", names[i],
                 unknown_count[i], first_unknown[i]);
        failures++;
      end
    end
    if (hdr_ready !== 1'b1 || s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) begin
      $display("FOURSTATE FAIL: readies not high %0d edges after release (hdr %b, aw %b, w %b, ar %b)",
               RUN_EDGES, hdr_ready, s_axi_awready, s_axi_wready, s_axi_arready);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d problems", failures);
    end
    $display("checked %0d outputs from their reset edge to clk edge %0d, resets released at edge %0d",
             OUTPUTS, edges, RESET_EDGES);
    $display("FOURSTATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_EDGES + RUN_EDGES + 20) * 1.0);
    $fatal(1, "FOURSTATE FAIL: watchdog expired at clk edge %0d", edges);
  end

endmodule
