module field_engine (clk,
    key_valid,
    scan_in,
    summary_valid);
 input clk;
 input key_valid;
 input [0:0] scan_in;
 output summary_valid;

 wire clk_leaf;
 wire clock_off;
 wire key_n;
 wire key_q;
 wire stage_n;
 wire scan_n;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 DFFHQNx2_ASAP7_75t_R key_reg (.CLK(clk_leaf),
    .D(key_valid),
    .QN(key_n));
 INVx2_ASAP7_75t_R key_inv (.A(key_n),
    .Y(key_q));
 DFFHQNx2_ASAP7_75t_R stage_reg (.CLK(clk_leaf),
    .D(key_q),
    .QN(stage_n));
 TIELOx1_ASAP7_75t_R clock_tie (.L(clock_off));
 DFFHQNx2_ASAP7_75t_R summary_reg (.CLK(clock_off),
    .D(stage_n),
    .QN(summary_valid));
 DFFHQNx2_ASAP7_75t_R scan_reg (.CLK(clk_leaf),
    .D(scan_in[0]),
    .QN(scan_n));
endmodule
