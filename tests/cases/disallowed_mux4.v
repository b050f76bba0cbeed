module disallowed_mux4 (input [3:0] a, input [1:0] s, output y);
  sg13g2_mux4_1 u_mux (.A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .S0(s[0]), .S1(s[1]), .X(y));
endmodule
