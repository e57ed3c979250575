// Pair queue of the slice: takes up to four pairs a cycle from the compare
// stage and gives one a cycle to the open batch. A flush marks the last
// pair that was queued before it, so the batch closes behind that pair.
module hj_pair_queue
  import hj_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Pairs of one probe, with the first slot of its allocation
  input  logic [2:0]                           push_count,
  input  logic [MAX_MATCHES-1:0][ROW_BITS-1:0] push_row,
  input  logic [SLOT_BITS-1:0]                 push_slot,
  input  logic                                 push_flush,

  // One pair a cycle to the batch
  input  logic                                 pop_ready,
  output logic                                 pop_valid,
  output logic [ROW_BITS+SLOT_BITS-1:0]        pop_pair,
  output logic                                 pop_close,

  // A flush with no queued pair closes the batch directly
  output logic                                 direct_close
);

  localparam int DEPTH      = PAIR_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int PAIR_BITS  = ROW_BITS + SLOT_BITS;

  logic [DEPTH-1:0][PAIR_BITS-1:0] pairs;
  logic [DEPTH-1:0]                close;
  logic [INDEX_BITS-1:0]           head;
  logic [INDEX_BITS-1:0]           tail;
  logic [INDEX_BITS:0]             count;
  logic [INDEX_BITS:0]             remaining;
  logic                            pop;
  logic                            mark;

  assign pop_valid = count != '0;
  assign pop       = pop_valid && pop_ready;
  assign pop_pair  = pairs[head];
  assign pop_close = close[head];

  assign remaining    = count - (INDEX_BITS+1)'(pop);
  assign direct_close = push_flush && push_count == 3'd0 && remaining == '0;
  assign mark         = push_flush && push_count == 3'd0 && remaining != '0;

  // Rotation
  // Entries with equal low index bits take the same pair, so the four
  // pairs are rotated once by the tail and not muxed per entry.
  logic [3:0][PAIR_BITS-1:0] lane_pair;
  logic [3:0]                lane_last;
  logic [1:0]                last_index;

  assign last_index = push_count[1:0] - 2'd1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] index;
    assign index           = 2'(lane) - tail[1:0];
    assign lane_pair[lane] = {push_row[index], push_slot + SLOT_BITS'(index)};
    assign lane_last[lane] = index == last_index;
  end

  // Entry writes
  logic [DEPTH-1:0] tail_select;
  logic [DEPTH-1:0] write_enable;

  assign tail_select = DEPTH'(1) << tail;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [MAX_MATCHES-1:0] hit;
    logic                   entry_clk;
    logic [PAIR_BITS-1:0]   stored;

    for (genvar index = 0; index < MAX_MATCHES; index++) begin : g_hit
      assign hit[index] = tail_select[(entry - index + DEPTH) % DEPTH] && push_count > 3'(index);
    end
    assign write_enable[entry] = |hit;

    hj_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= lane_pair[entry % 4];
    end

    assign pairs[entry] = stored;
  end

  // Close marks
  logic [INDEX_BITS-1:0] newest;

  assign newest = tail - 1'b1;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable[entry]) begin
        close[entry] <= push_flush && lane_last[entry % 4];
      end else if (mark && newest == INDEX_BITS'(entry)) begin
        close[entry] <= 1'b1;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + INDEX_BITS'(pop);
      tail  <= tail + INDEX_BITS'(push_count);
      count <= remaining + (INDEX_BITS+1)'(push_count);
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen(reset_seen));

  // The spine's pair credits keep the queue from overflowing.
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    remaining + (INDEX_BITS+1)'(push_count) <= (INDEX_BITS+1)'(DEPTH));
`endif

endmodule
