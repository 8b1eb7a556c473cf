// Reset synchronizer: asynchronous assertion, release on the third rising edge.
// In test mode the raw reset is passed through so that scan shifting never resets a chain.
module prd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  prd_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
