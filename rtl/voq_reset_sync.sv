// Reset synchronizer

module voq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_sync;

  // Assert and release through two flops
  voq_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst_sync)
  );

  // Let the tester drive the reset directly
  assign rst = test_mode ? ~rst_n : rst_sync;

endmodule
