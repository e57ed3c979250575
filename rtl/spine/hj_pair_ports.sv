// Record, configuration and reset registers toward one slice pair
//
// Each pair has its own copy, so that no register drives all eight slices
// over the length of the die. Synthesis keeps every copy as a module of its
// own, because copies with the same input would otherwise be merged. The
// copy holds its value inverted and takes it inverted, which lets the scan
// flops' inverted output drive the slice pins without an inverter.
module hj_pair_ports
  import hj_spine_pkg::*;
(
  input  logic                      clk,
  input  logic [PAIR_PORT_BITS-1:0] next_inverted,
  output logic [PAIR_PORT_BITS-1:0] value
);

  logic [PAIR_PORT_BITS-1:0] stored;

  always_ff @(posedge clk) begin
    stored <= next_inverted;
  end

  assign value = ~stored;

endmodule
