// SLVT share above the limit

module vt_slvt_heavy (
  input  a,
  input  b,
  input  clk,
  output y
);

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  wire [63:0] read_data;

  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u6 (.A(n5), .B(a), .Y(n6));
  OR2x2_ASAP7_75t_L u7 (.A(n6), .B(b), .Y(n7));
  BUFx2_ASAP7_75t_R u8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
  INVx1_ASAP7_75t_L u10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  fakeram_256x64 ram0 (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'd0), .wd_in(64'd0), .rd_out(read_data));

endmodule
