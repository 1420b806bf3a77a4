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
 wire row_0_n;
 wire row_1_n;
 wire row_2_n;
 wire row_3_n;
 wire scan_tie_low;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));

 // REGISTERS
 DFFHQNx1_ASAP7_75t_R row_0_reg (.CLK(clk_leaf),
    .D(key_value[0]),
    .QN(row_0_n));
 DFFHQNx1_ASAP7_75t_R row_1_reg (.CLK(clk_leaf),
    .D(key_value[1]),
    .QN(row_1_n));
 DFFHQNx1_ASAP7_75t_R row_2_reg (.CLK(clk_leaf),
    .D(key_value[2]),
    .QN(row_2_n));
 DFFHQNx1_ASAP7_75t_R row_3_reg (.CLK(clk_leaf),
    .D(key_value[3]),
    .QN(row_3_n));

 // SCAN OUTPUTS TIED
 TIELOx1_ASAP7_75t_R scan_tie (.L(scan_tie_low));
 BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(scan_tie_low),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(scan_tie_low),
    .Y(scan_out[1]));

 // SUMMARY
 AND2x2_ASAP7_75t_R summary_and_0 (.A(row_0_n),
    .B(row_1_n),
    .Y(summary[0]));
 AND2x2_ASAP7_75t_R summary_and_1 (.A(row_2_n),
    .B(row_3_n),
    .Y(summary[1]));
endmodule
