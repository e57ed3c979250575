// Slice reset pipeline and the spine's running flag
module hj_reset_pipe
  import hj_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              pair_rst_n,
  output logic              running
);

  // The spine starts to drive and read the slice ports START_DELAY cycles
  // after the core reset ends, six cycles after slice_rst_n rises. That
  // leaves the slice room to register rst_n more than once before use.
  localparam int START_DELAY = 8;

  // Equal depth for all eight slices. The second stage is in each pair's
  // port registers.
  always_ff @(posedge clk) begin
    pair_rst_n <= rst_n;
  end

  logic [2:0] start_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      running <= 1'b0;
    end else if (!running) begin
      start_count <= start_count + 3'd1;
      running <= start_count == 3'(START_DELAY - 1);
    end
  end

endmodule
