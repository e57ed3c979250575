// Release bus OR of one slice pair and the bus from the pair beyond it
//
// Synthesis keeps this module as a black box of its own, so that the two
// slices of a pair and the incoming bus are ORed at the pair's latitude and
// are not merged with the gates of other pairs.
module hj_release_pair
  import hj_spine_pkg::*;
(
  input  logic [RELEASE_BITS-1:0] west,
  input  logic [RELEASE_BITS-1:0] east,
  input  logic [RELEASE_BITS-1:0] upstream,
  output logic [RELEASE_BITS-1:0] bus
);

  assign bus = west | east | upstream;

endmodule
