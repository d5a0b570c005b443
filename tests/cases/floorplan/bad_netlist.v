module cmb_bank (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(scan_en), .QN(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(scan_en), .QN());
  INVx1_ASAP7_75t_R u_channel_cell (.A(scan_en), .Y());
endmodule
