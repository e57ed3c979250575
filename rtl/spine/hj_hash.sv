// Key hash over two pipeline stages, with the record carried alongside
//
// The slice and set are product[31:21] of key * 32'h9E3779B1 (mod 2**32).
// The multiplier is written in non-adjacent form, +1 -2**4 -2**6 +2**9
// -2**11 -2**15 -2**19 +2**22 -2**25 +2**29 +2**31, so the product is the sum
// of eleven shifted keys, six of them negated. The first stage reduces them
// with five levels of carry-save adders to two words, and the second stage
// adds those two with a prefix adder.
module hj_hash
  import hj_pkg::*;
  import hj_spine_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [KEY_BITS-1:0]   in_key,
  input  logic [SIDE_BITS-1:0]  in_side,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [KEY_BITS-1:0]   out_key,
  output logic [SIDE_BITS-1:0]  out_side,
  output logic [SLICE_BITS-1:0] out_slice,
  output logic [7:0]            out_set,

  output logic                  busy
);

  typedef logic [KEY_BITS-1:0] word_t;

  // A negated term is added as its complement, and the six missing ones are
  // added as a constant.
  localparam word_t NEGATION_ONES = word_t'(6);

  function automatic word_t carry_save_sum(input word_t a, input word_t b, input word_t c);
    return a ^ b ^ c;
  endfunction

  function automatic word_t carry_save_carry(input word_t a, input word_t b, input word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic stage1_valid;
  logic stage2_valid;
  logic stage1_enable;
  logic stage2_enable;

  assign stage2_enable = !stage2_valid || out_ready;
  assign stage1_enable = !stage1_valid || stage2_enable;
  assign in_ready = stage1_enable;

  // Stage 1: eleven terms and the constant down to two words
  word_t term [12];

  assign term[0] = in_key;
  assign term[1] = ~(in_key << 4);
  assign term[2] = ~(in_key << 6);
  assign term[3] = in_key << 9;
  assign term[4] = ~(in_key << 11);
  assign term[5] = ~(in_key << 15);
  assign term[6] = ~(in_key << 19);
  assign term[7] = in_key << 22;
  assign term[8] = ~(in_key << 25);
  assign term[9] = in_key << 29;
  assign term[10] = in_key << 31;
  assign term[11] = NEGATION_ONES;

  // Twelve words to eight, six, four, three and two
  word_t level1 [8];
  word_t level2 [6];
  word_t level3 [4];
  word_t level4 [3];
  word_t level5 [2];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    assign level1[2 * i] = carry_save_sum(term[3 * i], term[3 * i + 1], term[3 * i + 2]);
    assign level1[2 * i + 1] = carry_save_carry(term[3 * i], term[3 * i + 1], term[3 * i + 2]);
  end

  assign level2[0] = carry_save_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_save_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = carry_save_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = carry_save_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = carry_save_sum(level2[3], level2[4], level2[5]);
  assign level3[3] = carry_save_carry(level2[3], level2[4], level2[5]);

  assign level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);

  word_t                sum_q;
  word_t                carry_q;
  logic [KEY_BITS-1:0]  stage1_key;
  logic [SIDE_BITS-1:0] stage1_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_enable) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_enable) begin
      sum_q <= level5[0];
      carry_q <= level5[1];
      stage1_key <= in_key;
      stage1_side <= in_side;
    end
  end

  // Stage 2: final add
  logic [SLICE_BITS+7:0] product_top;

  assign product_top = (SLICE_BITS + 8)'(prefix_sum(SUM_BITS'(sum_q), SUM_BITS'(carry_q), 1'b0) >> (KEY_BITS - SLICE_BITS - 8));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_enable) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_enable) begin
      out_slice <= product_top[SLICE_BITS+7:8];
      out_set <= product_top[7:0];
      out_key <= stage1_key;
      out_side <= stage1_side;
    end
  end

  assign out_valid = stage2_valid;
  assign busy = stage1_valid || stage2_valid;

endmodule
