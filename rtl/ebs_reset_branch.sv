module ebs_reset_branch (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic branch_rst_n
);

  logic sync_n;

  // release, resynchronized next to the branch's registers
  ebs_sync u_release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(sync_n)
  );

  // test mode drives the branch from the core reset, which then follows its pin
  assign branch_rst_n = test_mode ? rst_n : sync_n;

endmodule
