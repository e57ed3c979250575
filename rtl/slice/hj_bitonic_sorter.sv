// Pipelined bitonic sorting network with one compare-exchange layer per
// stage. Items sort by {invalid, build page}, so empty places of a short
// batch end up last. The whole pipeline stalls while the sorted batch at
// its end is still being written out.
module hj_bitonic_sorter
  import hj_pkg::*;
#(
  parameter int ITEMS     = SORT_BATCH,
  parameter int ITEM_BITS = 1 + ROW_BITS + SLOT_BITS
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic [ITEMS-1:0][ITEM_BITS-1:0] in_items,
  output logic                            in_ready,

  output logic                            out_valid,
  output logic [ITEMS-1:0][ITEM_BITS-1:0] out_items,
  input  logic                            out_release
);

  localparam int LEVELS = $clog2(ITEMS);
  localparam int STAGES = LEVELS * (LEVELS + 1) / 2;

  // Sort key: the invalid flag above row bits 27:7
  localparam int KEY_LSB = SLOT_BITS + PAGE_LSB;
  localparam int KEY_MSB = ITEM_BITS - 1;

  logic [ITEMS-1:0][ITEM_BITS-1:0] stage_items [STAGES+1];
  logic [STAGES:1]                  stage_full;
  logic [STAGES:0]                  stage_valid;
  logic                             advance;

  assign stage_items[0] = in_items;
  assign stage_valid    = {stage_full, in_valid};
  assign advance        = !(stage_valid[STAGES] && !out_release);
  assign in_ready       = advance;
  assign out_valid      = stage_valid[STAGES];
  assign out_items      = stage_items[STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_full <= '0;
    end else if (advance) begin
      stage_full <= stage_valid[STAGES-1:0];
    end
  end

  // Stage (size 2^p, stride 2^q) for p = 1 .. LEVELS and q = p-1 .. 0
  for (genvar p = 1; p <= LEVELS; p++) begin : g_size
    for (genvar r = 0; r < p; r++) begin : g_stride
      localparam int STAGE  = p * (p - 1) / 2 + r;
      localparam int SIZE   = 1 << p;
      localparam int STRIDE = 1 << (p - 1 - r);

      logic [ITEMS-1:0][ITEM_BITS-1:0] exchanged;
      logic [ITEMS-1:0][ITEM_BITS-1:0] stored;
      logic                            stage_clk;

      for (genvar i = 0; i < ITEMS; i++) begin : g_pair
        if ((i & STRIDE) == 0) begin : g_exchange
          localparam int J = i + STRIDE;
          localparam bit ASCENDING = (i & SIZE) == 0;

          logic [KEY_MSB-KEY_LSB:0] key_i;
          logic [KEY_MSB-KEY_LSB:0] key_j;
          logic                     swap;

          assign key_i = stage_items[STAGE][i][KEY_MSB:KEY_LSB];
          assign key_j = stage_items[STAGE][J][KEY_MSB:KEY_LSB];

          // The flags are compared first, so that unknown data in empty
          // places does not reach the order of valid items in simulation.
          always_comb begin
            if (key_i[KEY_MSB-KEY_LSB] != key_j[KEY_MSB-KEY_LSB]) begin
              swap = ASCENDING ? key_i[KEY_MSB-KEY_LSB] : key_j[KEY_MSB-KEY_LSB];
            end else begin
              swap = ASCENDING ? key_i > key_j : key_j > key_i;
            end
          end

          assign exchanged[i] = swap ? stage_items[STAGE][J] : stage_items[STAGE][i];
          assign exchanged[J] = swap ? stage_items[STAGE][i] : stage_items[STAGE][J];
        end
      end

      hj_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_valid[STAGE] && advance),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stored <= exchanged;
      end

      assign stage_items[STAGE+1] = stored;
    end
  end

endmodule
