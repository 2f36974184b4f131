module ebs_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic core_reset_pclk_n
);

  logic core_sync_n;
  logic apb_sync_n;
  logic copy_sync_n;

  // core reset
  ebs_sync u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_sync_n)
  );

  // apb reset
  ebs_sync u_apb_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(1'b1),
    .q(apb_sync_n)
  );

  // pclk copy of the core reset, released after the core reset
  ebs_sync u_copy_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_sync_n),
    .q(copy_sync_n)
  );

  // test mode drives every reset from its pin
  assign core_rst_n = test_mode ? rst_n : core_sync_n;
  assign apb_rst_n = test_mode ? presetn : apb_sync_n;
  assign core_reset_pclk_n = test_mode ? rst_n : copy_sync_n;

endmodule
