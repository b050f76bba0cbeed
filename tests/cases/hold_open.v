// ----------------------------------------------------------------------------
// hold_open.v
// Netlist with a hold buffer that drives nothing
// ----------------------------------------------------------------------------

module hold_open (clk, rst_n, a, b, y);
  input  clk;
  input  rst_n;
  input  a;
  input  b;
  output y;

  wire sum;
  wire late;
  wire net1;
  wire net2;
  wire open1;

  sg13g2_xor2_1     u_sum     (.A(a), .B(b), .X(sum));
  sg13g2_sdfrbpq_1  u_launch  (.CLK(clk), .D(sum), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(late));
  sg13g2_buf_1      hold1     (.A(late), .X(net1));
  sg13g2_buf_1      hold2     (.A(net1), .X(net2));
  sg13g2_buf_1      hold3     (.A(late), .X(open1));
  sg13g2_sdfrbpq_1  u_capture (.CLK(clk), .D(net2), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(y));
endmodule
