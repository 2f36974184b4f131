module ebs_top (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire [1:0] spread_out;
  wire [1:0] spread_in;
  wire [3:0] deliver_out;
  wire [3:0] deliver_in;
  wire [1:0] credit_out;
  wire [1:0] credit_in;
  wire [1:0] status_out;
  wire [1:0] status_in;
  wire [1:0] chain;
  wire select;

  // tiles
  ebs_tile u_tile0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(chain[0]),
    .xs_out0(spread_out[0]), .xs_in0(spread_in[0]), .xd_out0(deliver_out[1:0]), .xd_in0(deliver_in[1:0]),
    .cr_out0(credit_out[0]), .cr_in0(credit_in[0]), .vq_out0(status_out[0]), .vq_in0(status_in[0]));
  ebs_tile u_tile1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(chain[0]), .scan_out(chain[1]),
    .xs_out0(spread_out[1]), .xs_in0(spread_in[1]), .xd_out0(deliver_out[3:2]), .xd_in0(deliver_in[3:2]),
    .cr_out0(credit_out[1]), .cr_in0(credit_in[1]), .vq_out0(status_out[1]), .vq_in0(status_in[1]));

  // hub: one multiplexer and one register a path
  sg13g2_dfrbp_1 select_reg (.CLK(clk), .D(select), .RESET_B(rst_n), .Q(), .Q_N(select));
  wire [1:0] spread_mux;
  sg13g2_mux2_1 spread_mux0 (.A0(spread_out[0]), .A1(spread_out[1]), .S(select), .X(spread_mux[0]));
  sg13g2_mux2_1 spread_mux1 (.A0(spread_out[1]), .A1(spread_out[0]), .S(select), .X(spread_mux[1]));
  sg13g2_sdfrbp_1 spread_hub0 (.CLK(clk), .D(spread_mux[0]), .RESET_B(rst_n), .SCD(chain[1]), .SCE(scan_en), .Q(spread_in[1]), .Q_N());
  sg13g2_sdfrbp_1 spread_hub1 (.CLK(clk), .D(spread_mux[1]), .RESET_B(rst_n), .SCD(spread_in[1]), .SCE(scan_en), .Q(spread_in[0]), .Q_N(scan_out));
  sg13g2_dfrbp_1 deliver_hub0 (.CLK(clk), .D(deliver_out[0]), .RESET_B(rst_n), .Q(deliver_in[2]), .Q_N());
  sg13g2_dfrbp_1 deliver_hub1 (.CLK(clk), .D(deliver_out[1]), .RESET_B(rst_n), .Q(deliver_in[3]), .Q_N());
  sg13g2_dfrbp_1 deliver_hub2 (.CLK(clk), .D(deliver_out[2]), .RESET_B(rst_n), .Q(deliver_in[0]), .Q_N());
  sg13g2_dfrbp_1 deliver_hub3 (.CLK(clk), .D(deliver_out[3]), .RESET_B(rst_n), .Q(deliver_in[1]), .Q_N());
  sg13g2_dfrbp_1 credit_hub0 (.CLK(clk), .D(credit_out[1]), .RESET_B(rst_n), .Q(credit_in[0]), .Q_N());
  sg13g2_dfrbp_1 credit_hub1 (.CLK(clk), .D(credit_out[0]), .RESET_B(rst_n), .Q(credit_in[1]), .Q_N());
  sg13g2_dfrbp_1 status_hub0 (.CLK(clk), .D(status_out[1]), .RESET_B(rst_n), .Q(status_in[0]), .Q_N());
  sg13g2_dfrbp_1 status_hub1 (.CLK(clk), .D(status_out[0]), .RESET_B(rst_n), .Q(status_in[1]), .Q_N());
endmodule
