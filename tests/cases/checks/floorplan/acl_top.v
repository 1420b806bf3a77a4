module acl_top ();
 field_engine u_src_addr ();
 field_engine u_dst_addr ();
 field_engine u_src_port ();
 field_engine u_dst_port ();
 fakeram7_64x256 u_vector_0 ();
 fakeram7_64x256 u_vector_1 ();
 fakeram_256x64 u_action_0 ();
 fakeram_256x64 u_action_1 ();
 BUFx4_ASAP7_75t_R clkbuf_0 ();
endmodule
