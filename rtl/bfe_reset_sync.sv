// Reset synchronizer
module bfe_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic synced_n;

  // synchronize assertion and release alike, so that every receiving flop sees a synchronous reset
  bfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // take the reset from its pin in test mode
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
