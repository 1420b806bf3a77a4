module field_engine ();
 fakeram_256x128 u_bank0 ();
 fakeram_256x128 u_bank1 ();
 fakeram7_64x256 u_leaf ();
 DFFHQNx2_ASAP7_75t_R key_0_reg ();
 DFFHQNx2_ASAP7_75t_R key_1_reg ();
 DFFHQNx2_ASAP7_75t_R key_2_reg ();
 DFFHQNx2_ASAP7_75t_R key_3_reg ();
 NAND2x1_ASAP7_75t_R compare_0 ();
 NAND2x1_ASAP7_75t_R compare_1 ();
 BUFx4_ASAP7_75t_R clkbuf_0 ();
endmodule
