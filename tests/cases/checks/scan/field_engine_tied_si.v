module field_engine (cfg_rvalid,
    cfg_stage,
    cfg_token,
    cfg_write,
    clk,
    key_valid,
    rst_n,
    scan_en,
    summary_valid,
    test_mode,
    cfg_rdata,
    cfg_row,
    cfg_sub,
    cfg_table,
    cfg_wdata,
    cfg_word,
    key_value,
    mask,
    scan_in,
    scan_out,
    summary,
    vector);
 output cfg_rvalid;
 input cfg_stage;
 input cfg_token;
 input cfg_write;
 input clk;
 input key_valid;
 input rst_n;
 input scan_en;
 output summary_valid;
 input test_mode;
 output [31:0] cfg_rdata;
 input [8:0] cfg_row;
 input [2:0] cfg_sub;
 input [1:0] cfg_table;
 input [31:0] cfg_wdata;
 input [1:0] cfg_word;
 input [31:0] key_value;
 input [3:0] mask;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [3:0] summary;
 output [511:0] vector;

 wire clk_leaf;
 wire scan_in_0;
 wire row_0_n;
 wire row_1_n;
 wire scan_in_1_n;
 wire bank_0_n;
 wire bank_0_q;
 wire scan_tie_low;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));

 // CHAIN 0
 TIELOx1_ASAP7_75t_R scan_tie (.L(scan_tie_low));
 BUFx2_ASAP7_75t_R scan_in_buf_0 (.A(scan_in[0]),
    .Y(scan_in_0));
 SDFHx1_ASAP7_75t_R row_0_reg (.CLK(clk_leaf),
    .D(key_value[0]),
    .SE(scan_en),
    .SI(scan_in_0),
    .QN(row_0_n));
 SDFHx1_ASAP7_75t_R row_1_reg (.CLK(clk_leaf),
    .D(key_value[1]),
    .SE(scan_en),
    .SI(scan_tie_low),
    .QN(row_1_n));
 SDFHx1_ASAP7_75t_R row_2_reg (.CLK(clk_leaf),
    .D(key_value[2]),
    .SE(scan_en),
    .SI(row_1_n),
    .QN(scan_out[0]));
 INVx1_ASAP7_75t_R summary_inv (.A(scan_out[0]),
    .Y(summary_valid));

 // CHAIN 1
 INVx1_ASAP7_75t_R scan_in_inv_1 (.A(scan_in[1]),
    .Y(scan_in_1_n));
 SDFHx1_ASAP7_75t_R \bank[0].tag_reg  (.CLK(clk_leaf),
    .D(cfg_wdata[0]),
    .SE(scan_en),
    .SI(scan_in_1_n),
    .QN(bank_0_n));
 INVx1_ASAP7_75t_R bank_link_inv (.A(bank_0_n),
    .Y(bank_0_q));
 SDFHx1_ASAP7_75t_R \bank[1].tag_reg  (.CLK(clk_leaf),
    .D(cfg_wdata[1]),
    .SE(scan_en),
    .SI(bank_0_q),
    .QN(scan_out[1]));
endmodule
