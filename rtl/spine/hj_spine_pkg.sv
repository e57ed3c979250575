// Record stream items inside the spine
package hj_spine_pkg;

  // Unknown kinds travel as ITEM_DROP so that their tlast still flushes in
  // stream order, and a table clear takes a slot of its own.
  typedef enum logic [1:0] {
    ITEM_PROBE = 2'd0,
    ITEM_BUILD = 2'd1,
    ITEM_DROP  = 2'd2,
    ITEM_CLEAR = 2'd3
  } item_e;

  // Release bus of one slice: last, resp, index, probe row ID, payload
  localparam int RELEASE_BITS = 1 + 2 + 2 + hj_pkg::ROW_BITS + hj_pkg::ROW_DATA_BITS;

  // Pair port registers: slice reset, record kind, key, row ID, set, flush,
  // table clear and BATCH_AGE
  localparam int PAIR_PORT_BITS = 1 + 1 + hj_pkg::KEY_BITS + hj_pkg::ROW_BITS + 8 + 1 + 1 + 8;

  // Parallel-prefix (Kogge-Stone) sum, so that wide adders do not depend on
  // how synthesis maps a carry chain. Narrower operands are zero-extended and
  // the unused logic is removed by synthesis.
  localparam int SUM_BITS = 40;

  function automatic logic [SUM_BITS-1:0] prefix_sum(input logic [SUM_BITS-1:0] a,
                                                     input logic [SUM_BITS-1:0] b,
                                                     input logic carry_in);
    logic [SUM_BITS-1:0] generate_bits;
    logic [SUM_BITS-1:0] propagate_bits;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < SUM_BITS; distance = distance * 2) begin
      for (int i = SUM_BITS - 1; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return a ^ b ^ {generate_bits[SUM_BITS-2:0], carry_in};
  endfunction

endpackage
