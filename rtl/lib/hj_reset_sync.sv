// Reset synchronizer: asserts at once, releases on the second clock edge.
// released is the first stage: high once the reset pin has been high at a
// clock edge, and low at once when the pin falls.
module hj_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n,
  output logic released
);

  hj_sync u_release_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .d      (1'b1),
    .q      (rst_n),
    .first_q(released)
  );

endmodule
