module acl_top (axi_clk,
    axi_rst_n,
    clk,
    hdr_ready,
    hdr_valid,
    res_valid,
    rst_n,
    s_axi_awready,
    s_axi_awvalid,
    scan_en,
    test_mode,
    hdr_data,
    pkt_in,
    pkt_out,
    scan_in,
    scan_out);
 input axi_clk;
 input axi_rst_n;
 input clk;
 output hdr_ready;
 input hdr_valid;
 output res_valid;
 input rst_n;
 output s_axi_awready;
 input s_axi_awvalid;
 input scan_en;
 input test_mode;
 input [1:0] hdr_data;
 input [0:0] pkt_in;
 output [0:0] pkt_out;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clk_trunk;
 wire clk_leaf;
 wire axi_clk_trunk;
 wire axi_clk_branch;
 wire axi_clk_leaf;
 wire hdr_valid_delay;
 wire key_n;
 wire key_valid;
 wire summary_0;
 wire summary_1;
 wire summary_2;
 wire summary_3;
 wire hit;
 wire hit_n;
 wire header_both;
 wire header_n;
 wire ready_n;
 wire pkt_n;
 wire aw_go;
 wire hdr_data_0_hold;
 wire hdr_data_0_delay;
 wire hdr_data_1_hold;
 wire hdr_data_1_delay;
 wire rst_n_hold;
 wire rst_n_delay;
 wire pkt_in_0_hold;
 wire pkt_in_0_delay;
 wire scan_in_0_hold;
 wire scan_in_0_delay;
 wire aw_delay_0;
 wire aw_delay_1;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_trunk));
 BUFx4_ASAP7_75t_R clkbuf_2 (.A(clk_trunk),
    .Y(clk_leaf));
 BUFx4_ASAP7_75t_R clkbuf_1 (.A(axi_clk),
    .Y(axi_clk_trunk));
 BUFx4_ASAP7_75t_R clkbuf_3 (.A(axi_clk_trunk),
    .Y(axi_clk_branch));
 BUFx4_ASAP7_75t_R clkbuf_4 (.A(axi_clk_branch),
    .Y(axi_clk_leaf));
 BUFx2_ASAP7_75t_R hdr_valid_hold (.A(hdr_valid),
    .Y(hdr_valid_delay));
 DFFHQNx2_ASAP7_75t_R key_reg (.CLK(clk_leaf),
    .D(hdr_valid_delay),
    .QN(key_n));
 INVx2_ASAP7_75t_R key_inv (.A(key_n),
    .Y(key_valid));
 field_engine u_src_addr (.clk(clk_trunk),
    .key_valid(key_valid),
    .scan_in(scan_in_0_hold),
    .summary_valid(summary_0));
 field_engine u_dst_addr (.clk(clk_trunk),
    .key_valid(key_valid),
    .scan_in(scan_in_0_hold),
    .summary_valid(summary_1));
 field_engine u_src_port (.clk(clk_trunk),
    .key_valid(key_valid),
    .scan_in(scan_in_0_hold),
    .summary_valid(summary_2));
 field_engine u_dst_port (.clk(clk_trunk),
    .key_valid(key_valid),
    .scan_in(scan_in_0_hold),
    .summary_valid(summary_3));
 AND4x1_ASAP7_75t_R hit_and (.A(summary_0),
    .B(summary_1),
    .C(summary_2),
    .D(summary_3),
    .Y(hit));
 DFFHQNx2_ASAP7_75t_R hit_reg (.CLK(clk_leaf),
    .D(hit),
    .QN(hit_n));
 INVx2_ASAP7_75t_R res_inv (.A(hit_n),
    .Y(res_valid));
 AND2x2_ASAP7_75t_R header_and (.A(hdr_data_0_delay),
    .B(hdr_data_1_delay),
    .Y(header_both));
 DFFHQNx2_ASAP7_75t_R header_reg (.CLK(clk_leaf),
    .D(header_both),
    .QN(header_n));
 DFFHQNx2_ASAP7_75t_R ready_reg (.CLK(clk_leaf),
    .D(rst_n_delay),
    .QN(ready_n));
 NOR2x1_ASAP7_75t_R ready_nor (.A(ready_n),
    .B(header_n),
    .Y(hdr_ready));
 DFFHQNx2_ASAP7_75t_R pkt_0_reg (.CLK(clk_leaf),
    .D(pkt_in_0_delay),
    .QN(pkt_n));
 DFFHQNx2_ASAP7_75t_R pkt_1_reg (.CLK(clk_leaf),
    .D(pkt_n),
    .QN(pkt_out[0]));
 AND2x2_ASAP7_75t_R aw_and (.A(s_axi_awvalid),
    .B(axi_rst_n),
    .Y(aw_go));
 BUFx2_ASAP7_75t_R aw_hold_0 (.A(aw_go),
    .Y(aw_delay_0));
 BUFx2_ASAP7_75t_R aw_hold_1 (.A(aw_delay_0),
    .Y(aw_delay_1));
 DFFHQNx2_ASAP7_75t_R aw_reg (.CLK(axi_clk_leaf),
    .D(aw_delay_1),
    .QN(s_axi_awready));
 DFFHQNx2_ASAP7_75t_R scan_reg (.CLK(clk_leaf),
    .D(scan_in_0_delay),
    .QN(scan_out[0]));
 BUFx2_ASAP7_75t_R hdr_data_0_hold_0 (.A(hdr_data[0]),
    .Y(hdr_data_0_hold));
 BUFx2_ASAP7_75t_R hdr_data_0_hold_1 (.A(hdr_data_0_hold),
    .Y(hdr_data_0_delay));
 BUFx2_ASAP7_75t_R hdr_data_1_hold_0 (.A(hdr_data[1]),
    .Y(hdr_data_1_hold));
 BUFx2_ASAP7_75t_R hdr_data_1_hold_1 (.A(hdr_data_1_hold),
    .Y(hdr_data_1_delay));
 BUFx2_ASAP7_75t_R rst_n_hold_0 (.A(rst_n),
    .Y(rst_n_hold));
 BUFx2_ASAP7_75t_R rst_n_hold_1 (.A(rst_n_hold),
    .Y(rst_n_delay));
 BUFx2_ASAP7_75t_R pkt_in_0_hold_0 (.A(pkt_in[0]),
    .Y(pkt_in_0_hold));
 BUFx2_ASAP7_75t_R pkt_in_0_hold_1 (.A(pkt_in_0_hold),
    .Y(pkt_in_0_delay));
 BUFx2_ASAP7_75t_R scan_in_0_hold_0 (.A(scan_in[0]),
    .Y(scan_in_0_hold));
 BUFx2_ASAP7_75t_R scan_in_0_hold_1 (.A(scan_in_0_hold),
    .Y(scan_in_0_delay));
endmodule
