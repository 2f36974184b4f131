module ebs_sram_256x16 (
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [15:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_address,
  output logic [15:0] read_data
);

  // shift patterns must never reach the array
  logic write_select;
  logic read_select;
  assign write_select = write_enable & ~scan_en;
  assign read_select = read_enable & ~scan_en;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_select),
    .A_WEN(write_select),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(read_select),
    .B_WEN(1'b0),
    .B_REN(read_select),
    .B_ADDR(read_address),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // the logic never reads and writes one address in a cycle
  always_ff @(posedge clk) begin
    if (write_select && read_select) begin
      assert (write_address != read_address)
        else $error("ebs_sram_256x16: read and write of address %0d in one cycle", write_address);
    end
  end

endmodule
