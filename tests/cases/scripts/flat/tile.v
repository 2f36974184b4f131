module ebs_tile (clk, rst_n, xs_in0, xs_out0);
  input clk;
  input rst_n;
  input xs_in0;
  output xs_out0;
  wire clk_root;
  wire clk_leaf;
  wire in_q;
  wire middle;
  wire out_q;

  sg13g2_buf_4 clkbuf_root (.A(clk), .X(clk_root));
  sg13g2_buf_4 clkbuf_leaf (.A(clk_root), .X(clk_leaf));
  sg13g2_dfrbp_1 xs_in_reg (.CLK(clk_leaf), .D(xs_in0), .RESET_B(rst_n), .Q(in_q), .Q_N());
  sg13g2_inv_1 ingress_logic (.A(in_q), .Y(middle));
  sg13g2_dfrbp_1 xs_out_reg (.CLK(clk_leaf), .D(middle), .RESET_B(rst_n), .Q(out_q), .Q_N());
  sg13g2_buf_2 xs_out_buf (.A(out_q), .X(xs_out0));
  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (.A_CLK(clk_root), .B_CLK(clk_root));
endmodule
