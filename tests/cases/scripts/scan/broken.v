module scan_block (clk, rst_n, scan_en, test_mode, scan_in, scan_out, write_enable, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input write_enable;
  input data_in;
  output data_out;
  wire clk_leaf;
  wire gated_clk;
  wire [2:0] chain0;
  wire chain0_buffered;
  wire [1:0] chain1;
  wire not_scan_en;
  wire memory_enable;
  wire [15:0] read_data;

  // clock tree and gate
  sg13g2_buf_4 clkbuf_leaf (.A(clk), .X(clk_leaf));
  sg13g2_slgcp_1 clock_gate (.CLK(clk_leaf), .GATE(write_enable), .SCE(scan_en), .GCLK(gated_clk));

  // chain 0, with an inverted hop
  sg13g2_sdfrbp_1 chain0_reg0 (.CLK(clk_leaf), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0[0]), .Q_N());
  sg13g2_buf_2 chain0_buf (.A(chain0[0]), .X(chain0_buffered));
  sg13g2_sdfrbp_1 chain0_reg1 (.CLK(clk_leaf), .D(data_in), .RESET_B(rst_n), .SCD(chain0_buffered), .SCE(scan_en), .Q(chain0[1]), .Q_N());
  sg13g2_sdfrbp_1 chain0_reg2 (.CLK(clk_leaf), .D(data_in), .RESET_B(rst_n), .SCD(chain0[1]), .SCE(scan_en), .Q(), .Q_N(chain0[2]));
  assign scan_out[0] = chain0[2];

  // chain 1, behind the clock gate
  sg13g2_sdfrbp_1 chain1_reg0 (.CLK(gated_clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1[0]), .Q_N());
  sg13g2_sdfrbpq_1 chain1_reg1 (.CLK(gated_clk), .D(data_in), .RESET_B(rst_n), .SCD(1'b0), .SCE(scan_en), .Q(chain1[1]));
  sg13g2_buf_1 chain1_out (.A(chain1[1]), .X(scan_out[1]));

  // memory, held off while shifting
  sg13g2_inv_1 scan_guard (.A(scan_en), .Y(not_scan_en));
  sg13g2_and2_1 memory_guard (.A(write_enable), .B(not_scan_en), .X(memory_enable));
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (.A_CLK(clk_leaf), .A_MEN(memory_enable), .A_WEN(memory_enable), .A_REN(1'b0),
    .A_ADDR({chain0[1], chain1[1], 6'b0}), .A_DIN({16{data_in}}), .A_DLY(1'b1), .A_DOUT(), .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'b0), .A_BIST_DIN(16'b0), .A_BIST_BM(16'b0),
    .B_CLK(clk_leaf), .B_MEN(1'b0), .B_WEN(1'b0), .B_REN(1'b0), .B_ADDR(8'b0), .B_DIN(16'b0), .B_DLY(1'b1),
    .B_DOUT(read_data), .B_BM(16'b0), .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR(8'b0), .B_BIST_DIN(16'b0), .B_BIST_BM(16'b0));
  assign data_out = read_data[0];
endmodule
