// 32-bit event counter, added in two halves with a registered carry
//
// The low half takes the increment and the carry out of it is registered and
// added to the high half in the next cycle. The count in any cycle is
// {high, low} + carry * 2**16, which the register read resolves.
module hj_event_counter
  import hj_spine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [15:0] high,
  output logic [15:0] low,
  output logic        carry
);

  logic [16:0] low_sum;

  assign low_sum = 17'(prefix_sum(SUM_BITS'(low), SUM_BITS'(increment), 1'b0));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      high <= '0;
      low <= '0;
      carry <= 1'b0;
    end else begin
      high <= 16'(prefix_sum(SUM_BITS'(high), '0, carry));
      low <= low_sum[15:0];
      carry <= low_sum[16];
    end
  end

endmodule
