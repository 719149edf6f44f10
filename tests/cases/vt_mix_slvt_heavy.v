// Deliberately bad input for scripts/vt_mix.py: half of the cells are SLVT, so the check must fail.
module vt_mix_case (input a, input b, output y);
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_out (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
