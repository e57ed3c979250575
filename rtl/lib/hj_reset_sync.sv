// Reset synchronizer: asserts at once, releases on the second clock edge
module hj_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  hj_sync u_release_sync (
    .clk   (clk),
    .arst_n(arst_n),
    .d     (1'b1),
    .q     (rst_n)
  );

endmodule
