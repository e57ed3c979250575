// Flag for the checks, set once the reset has been high for four cycles
module hj_reset_seen (
  input  logic clk,
  input  logic reset,
  output logic seen
);

  // In the top's gate-level runs the slice's reset register and the two
  // spine stages in front of it start at any value, which can give a short
  // false pulse before the real reset. So the checks wait for four cycles
  // of reset, which no start state can fake.
  logic [3:0] history = '0;
  logic       seen_q = 1'b0;

  always_ff @(posedge clk) begin
    history <= {history[2:0], reset};
    if (&history) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
