module ebs_top (clk, rst_n);
  input clk;
  input rst_n;
  wire trunk;
  wire west;
  wire east;
  wire hub_clock;
  wire hub_leaf;
  wire [3:0] spread_out;
  wire [3:0] spread_in;

  // clock tree
  sg13g2_buf_8 htree_root (.A(clk), .X(trunk));
  sg13g2_buf_8 htree_west (.A(trunk), .X(west));
  sg13g2_buf_8 htree_east (.A(trunk), .X(east));
  sg13g2_buf_4 hub_root (.A(trunk), .X(hub_clock));
  sg13g2_buf_4 hub_leaf_buf (.A(hub_clock), .X(hub_leaf));

  // tiles
  ebs_tile u_tile0 (.clk(west), .rst_n(rst_n), .xs_in0(spread_in[0]), .xs_out0(spread_out[0]));
  ebs_tile u_tile1 (.clk(east), .rst_n(rst_n), .xs_in0(spread_in[1]), .xs_out0(spread_out[1]));
  ebs_tile u_tile2 (.clk(west), .rst_n(rst_n), .xs_in0(spread_in[2]), .xs_out0(spread_out[2]));
  ebs_tile u_tile3 (.clk(east), .rst_n(rst_n), .xs_in0(spread_in[3]), .xs_out0(spread_out[3]));

  // hub registers
  sg13g2_dfrbp_1 u_spread_hub0 (.CLK(hub_leaf), .D(spread_out[0]), .RESET_B(rst_n), .Q(spread_in[1]), .Q_N());
  sg13g2_dfrbp_1 u_spread_hub1 (.CLK(hub_leaf), .D(spread_out[1]), .RESET_B(rst_n), .Q(spread_in[2]), .Q_N());
  sg13g2_dfrbp_1 u_spread_hub2 (.CLK(hub_leaf), .D(spread_out[2]), .RESET_B(rst_n), .Q(spread_in[3]), .Q_N());
  sg13g2_dfrbp_1 u_spread_hub3 (.CLK(hub_leaf), .D(spread_out[3]), .RESET_B(rst_n), .Q(spread_in[0]), .Q_N());
endmodule
