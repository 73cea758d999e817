// Reset synchronizer

module wfq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Assert and release on clock edges, so that the reset is a timed path
  // into flops that all have a synchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= ~arst_n;
    stage2 <= stage1;
  end

  // Bypass in test mode, so that the tester drives the reset directly
  assign rst = test_mode ? ~arst_n : stage2;

endmodule
