// Bad input for scripts/check_cells.py: two off-list cells, an SLVT flop and an SLVT share over 32%.
module cells_bad (input a, input b, input clk, input se, input si, output y, output q);
  wire n1, n2, n3, n4;
  NAND2xp5_ASAP7_75t_L u_weak_nand (.A(a), .B(b), .Y(n1));
  INVxp67_ASAP7_75t_R u_weak_inverter (.A(n1), .Y(n2));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inverter (.A(n4), .Y(y));
  SDFHx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n4), .SE(se), .SI(si), .QN(q));
  fakeram_256x64 u_macro ();
endmodule
