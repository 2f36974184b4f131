module ebs_tile (clk, rst_n, scan_en, scan_in, scan_out, xs_out0, xs_in0, xd_out0, xd_in0, cr_out0, cr_in0, vq_out0, vq_in0);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  output xs_out0;
  input xs_in0;
  output [1:0] xd_out0;
  input [1:0] xd_in0;
  output cr_out0;
  input cr_in0;
  output vq_out0;
  input vq_in0;
  wire xs_q;
  wire xd_q;
  wire cr_q;
  wire vq_q;
  wire [3:0] capture;
  wire chain;

  sg13g2_sdfrbp_1 xs_out_reg (.CLK(clk), .D(capture[0]), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(xs_q), .Q_N());
  sg13g2_buf_2 xs_out_buf (.A(xs_q), .X(xs_out0));
  sg13g2_dfrbp_1 xd_out_reg (.CLK(clk), .D(capture[1]), .RESET_B(rst_n), .Q(xd_q), .Q_N());
  assign xd_out0[1] = xd_q;
  sg13g2_tielo xd_tie (.L_LO(xd_out0[0]));
  sg13g2_dfrbp_1 cr_out_reg (.CLK(clk), .D(capture[2]), .RESET_B(rst_n), .Q(cr_q), .Q_N());
  sg13g2_inv_1 cr_out_inv (.A(cr_q), .Y(cr_out0));
  sg13g2_dfrbp_1 vq_out_reg (.CLK(clk), .D(capture[3]), .RESET_B(rst_n), .Q(vq_q), .Q_N());
  assign vq_out0 = vq_q;

  sg13g2_sdfrbp_1 xs_in_reg (.CLK(clk), .D(xs_in0), .RESET_B(rst_n), .SCD(xs_q), .SCE(scan_en), .Q(capture[0]), .Q_N());
  sg13g2_and2_1 xd_in_and (.A(xd_in0[1]), .B(xd_in0[0]), .X(chain));
  sg13g2_dfrbp_1 xd_in_reg (.CLK(clk), .D(chain), .RESET_B(rst_n), .Q(capture[1]), .Q_N());
  sg13g2_dfrbp_1 cr_in_reg (.CLK(clk), .D(cr_in0), .RESET_B(rst_n), .Q(capture[2]), .Q_N());
  sg13g2_dfrbp_1 vq_in_reg (.CLK(clk), .D(vq_in0), .RESET_B(rst_n), .Q(capture[3]), .Q_N(scan_out));
endmodule
