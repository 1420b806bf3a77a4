module acl_top (clk,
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
 input [7:0] scan_in;
 output [7:0] scan_out;
 output [7:0] summary;

 wire scan_en_0;
 wire scan_en_1;
 wire scan_en_2;
 wire scan_en_tie_low;

 // SCAN ENABLE TREE
 BUFx4_ASAP7_75t_R scan_en_buf_0 (.A(scan_en),
    .Y(scan_en_0));
 HB1xp67_ASAP7_75t_R scan_en_hold (.A(scan_en),
    .Y(scan_en_1));
 BUFx2_ASAP7_75t_R scan_en_buf_1 (.A(scan_en_1),
    .Y(scan_en_2));

 TIELOx1_ASAP7_75t_R scan_en_tie (.L(scan_en_tie_low));

 // ENGINES
 field_engine u_src_addr (.clk(clk),
    .scan_en(scan_en_0),
    .test_mode(test_mode),
    .key_value(key_value),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .summary(summary[1:0]));
 field_engine u_dst_addr (.clk(clk),
    .scan_en(scan_en_0),
    .test_mode(test_mode),
    .key_value(key_value),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .summary(summary[3:2]));
 field_engine u_src_port (.clk(clk),
    .scan_en(scan_en_2),
    .test_mode(test_mode),
    .key_value(key_value),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .summary(summary[5:4]));
 field_engine u_dst_port (.clk(clk),
    .scan_en(scan_en_tie_low),
    .test_mode(test_mode),
    .key_value(key_value),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .summary(summary[7:6]));
endmodule
