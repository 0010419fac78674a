// slvt_share_over.v    Bad input of scripts/slvt_share.py: two SLVT cells
// of four (50%), one tap that is not counted. make check-slvt-bad expects
// the script to fail on it. Written by hand for that check.
module slvt_share_over (input logic a, output logic y);
  logic n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
endmodule
