module field_engine (clk,
    scan_en,
    test_mode,
    key_value,
    scan_in,
    scan_out,
    summary);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] key_value;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [1:0] summary;

 wire clk_leaf;
 wire se_0;
 wire se_1;
 wire se_2;
 wire se_3;
 wire scan_in_0;
 wire scan_in_1_n;
 wire scan_in_1_hold;
 wire row_0_n;
 wire row_1_n;
 wire row_2_n;
 wire row_3_n;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));

 // SCAN ENABLE TREE
 BUFx4_ASAP7_75t_R se_buf_0 (.A(scan_en),
    .Y(se_0));
 HB1xp67_ASAP7_75t_R se_hold (.A(scan_en),
    .Y(se_1));
 BUFx2_ASAP7_75t_R se_buf_1 (.A(se_1),
    .Y(se_2));
 OR2x2_ASAP7_75t_R se_or (.A(se_1),
    .B(test_mode),
    .Y(se_3));

 // CHAIN 0
 BUFx2_ASAP7_75t_R scan_in_buf_0 (.A(scan_in[0]),
    .Y(scan_in_0));
 SDFHx1_ASAP7_75t_R row_0_reg (.CLK(clk_leaf),
    .D(key_value[0]),
    .SE(se_0),
    .SI(scan_in_0),
    .QN(row_0_n));
 SDFHx1_ASAP7_75t_R row_1_reg (.CLK(clk_leaf),
    .D(key_value[1]),
    .SE(se_0),
    .SI(row_0_n),
    .QN(row_1_n));
 BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(row_1_n),
    .Y(scan_out[0]));

 // CHAIN 1
 INVx1_ASAP7_75t_R scan_in_inv_1 (.A(scan_in[1]),
    .Y(scan_in_1_n));
 HB1xp67_ASAP7_75t_R scan_in_hold_1 (.A(scan_in_1_n),
    .Y(scan_in_1_hold));
 SDFHx1_ASAP7_75t_R row_2_reg (.CLK(clk_leaf),
    .D(key_value[2]),
    .SE(se_3),
    .SI(scan_in_1_hold),
    .QN(row_2_n));
 SDFLx1_ASAP7_75t_R row_3_reg (.CLK(clk_leaf),
    .D(key_value[3]),
    .SE(se_2),
    .SI(row_2_n),
    .QN(row_3_n));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(row_3_n),
    .Y(scan_out[1]));

 // SUMMARY
 AND2x2_ASAP7_75t_R summary_and_0 (.A(row_0_n),
    .B(row_1_n),
    .Y(summary[0]));
 AND2x2_ASAP7_75t_R summary_and_1 (.A(row_2_n),
    .B(row_3_n),
    .Y(summary[1]));
endmodule
