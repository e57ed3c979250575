// Two-flop synchronizer, kept out of the scan chains
module hj_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q,
  output logic first_q
);

  // Kept, so that synthesis never joins two synchronizers of the same input
  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  // A data synchronizer ties arst_n high, and synthesis then drops the reset.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;
  assign first_q = stage1_q;

endmodule
