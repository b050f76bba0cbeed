// ----------------------------------------------------------------------------
// dangling_repair.v
// Netlist with a repair inverter that drives nothing
// ----------------------------------------------------------------------------

module dangling_repair (clk, rst_n, a, y, scan_out);
  input  clk;
  input  rst_n;
  input  a;
  output y;
  output scan_out;

  wire tie_low;
  wire net433;
  wire net483;
  wire net484;
  wire net485;
  wire spare_00_low;

  // Scan-out tie behind the placement's inverter pair
  sg13g2_tielo      u_tie        (.L_LO(tie_low));
  sg13g2_inv_4      rebuffer433  (.A(tie_low), .Y(net433));
  sg13g2_inv_1      rebuffer483  (.A(net433), .Y(net483));
  sg13g2_inv_1      rebuffer484  (.A(net433), .Y(net484));
  sg13g2_inv_1      rebuffer485  (.A(net484), .Y(net485));
  sg13g2_buf_1      output1      (.A(net485), .X(scan_out));

  // Flop with its inverted output open
  sg13g2_dfrbp_1    u_flop       (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(y), .Q_N());

  // Spare group
  sg13g2_tielo      spare_00_tie        (.L_LO(spare_00_low));
  sg13g2_nand2_1    spare_00_nand       (.A(spare_00_low), .B(spare_00_low), .Y());
  sg13g2_inv_1      spare_00_inverter_a (.A(spare_00_low));
endmodule
