// Pair path in front of the merge buffer: the pair queue, the open batch
// and the bitonic sorter. A batch closes when it is full, behind the last
// pair of a flushed record, or when its oldest pair has waited the batch
// age. A closed batch moves into the sorter as a whole, and the queue
// holds its pairs meanwhile.
module hj_batch_sort
  import hj_pkg::*;
#(
  localparam int ITEM_BITS = 1 + ROW_BITS + SLOT_BITS
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic [7:0]                              batch_age_q,

  // Pairs at I4
  input  logic [2:0]                              pair_count,
  input  logic [MAX_MATCHES-1:0][ROW_BITS-1:0]    pair_row,
  input  logic [SLOT_BITS-1:0]                    pair_slot,
  input  logic                                    pair_flush,
  output logic                                    crd_pair_next,

  // Sorted run, held until the merge buffer has taken it
  output logic                                    run_valid,
  output logic [SORT_BATCH-1:0][ITEM_BITS-1:0]    run_items,
  input  logic                                    run_release
);

  localparam int PAIR_BITS = ROW_BITS + SLOT_BITS;
  localparam int FILL_BITS = $clog2(SORT_BATCH + 1);

  // Pair queue
  logic                  pop_ready;
  logic                  pop_valid;
  logic [PAIR_BITS-1:0]  pop_pair;
  logic                  pop_close;
  logic                  direct_close;

  hj_pair_queue u_pair_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_count   (pair_count),
    .push_row     (pair_row),
    .push_slot    (pair_slot),
    .push_flush   (pair_flush),
    .pop_ready    (pop_ready),
    .pop_valid    (pop_valid),
    .pop_pair     (pop_pair),
    .pop_close    (pop_close),
    .direct_close (direct_close)
  );

  // Open batch
  logic [PAIR_BITS-1:0]  batch_pair [SORT_BATCH];
  logic [FILL_BITS-1:0]  fill;
  logic                  closed;
  logic [7:0]            age;
  logic                  enter;
  logic                  close_now;
  logic                  hand_off;
  logic                  sorter_ready;

  assign pop_ready     = !closed;
  assign enter         = pop_valid && !closed;
  assign crd_pair_next = enter;
  assign hand_off      = closed && sorter_ready;

  always_comb begin
    close_now = 1'b0;
    if (enter && (fill == FILL_BITS'(SORT_BATCH - 1) || pop_close)) begin
      close_now = 1'b1;
    end
    if (direct_close && (fill != '0 || enter)) begin
      close_now = 1'b1;
    end
    if (fill != '0 && age >= batch_age_q) begin
      close_now = 1'b1;
    end
  end

  for (genvar place = 0; place < SORT_BATCH; place++) begin : g_place
    logic                 place_clk;
    logic [PAIR_BITS-1:0] stored;

    hj_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (enter && fill == FILL_BITS'(place)),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= pop_pair;
    end

    assign batch_pair[place] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset || hand_off) begin
      fill   <= '0;
      closed <= 1'b0;
      age    <= '0;
    end else begin
      fill <= fill + FILL_BITS'(enter);
      if (close_now) begin
        closed <= 1'b1;
      end
      if (fill != '0 && !closed) begin
        age <= age + 8'd1;
      end
    end
  end

  // Sorter
  logic [SORT_BATCH-1:0][ITEM_BITS-1:0] sorter_items;

  for (genvar place = 0; place < SORT_BATCH; place++) begin : g_item
    assign sorter_items[place] = {fill <= FILL_BITS'(place), batch_pair[place]};
  end

  hj_bitonic_sorter #(
    .ITEMS     (SORT_BATCH),
    .ITEM_BITS (ITEM_BITS)
  ) u_sorter (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (closed),
    .in_items    (sorter_items),
    .in_ready    (sorter_ready),
    .out_valid   (run_valid),
    .out_items   (run_items),
    .out_release (run_release)
  );

endmodule
