// Record dispatch, slot and pair credits, result return and the order queue
//
// The head record leaves for its slice when that slice holds four slot and
// four pair credits (a build record needs none), so records reach the slices
// in stream order. Each slice answers a probe exactly RESULT_LATENCY cycles
// after its rec_valid, and since at most one record leaves per cycle, at most
// one result comes back per cycle, in stream order. A probe with matches is
// appended to the order queue as {slice, count - 1}, and the unused credits of
// every probe go back to its slice.
module hj_dispatch
  import hj_pkg::*;
  import hj_spine_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          running,
  input  logic                          scan_en,

  // Head of the hash pipeline
  input  logic                          in_valid,
  output logic                          in_ready,
  input  item_e                         in_item,
  input  logic [KEY_BITS-1:0]           in_key,
  input  logic [ROW_BITS-1:0]           in_row,
  input  logic                          in_last,
  input  logic [SLICE_BITS-1:0]         in_slice,
  input  logic [7:0]                    in_set,

  // Slice record and result ports
  output logic [SLICES-1:0]             rec_valid,
  output logic                          next_kind,
  output logic [KEY_BITS-1:0]           next_key,
  output logic [ROW_BITS-1:0]           next_row,
  output logic [7:0]                    next_set,
  output logic                          next_flush,
  output logic                          next_clear,
  input  logic [SLICES-1:0]             res_valid,
  input  logic [SLICES-1:0][2:0]        res_count,
  input  logic [SLICES-1:0]             crd_pair,

  // Rows pulled by the join merger
  input  logic [SLICES-1:0]             pulled,

  // Order queue head
  output logic                          queue_valid,
  output logic [SLICE_BITS-1:0]         queue_slice,
  output logic [1:0]                    queue_count,
  input  logic                          queue_pop,

  output logic                          evt_probe,
  output logic                          evt_build,
  output logic                          evt_kind_drop,
  output logic                          busy
);

  localparam int SLOT_CREDIT_BITS = 7;
  localparam int PAIR_CREDIT_BITS = 5;
  localparam int SETTLE_CYCLES = 15;

  // Credit check at the head
  logic [SLICES-1:0][SLOT_CREDIT_BITS-1:0] slot_credit;
  logic [SLICES-1:0][PAIR_CREDIT_BITS-1:0] pair_credit;
  logic [SLICES-1:0]                       credit_ok;
  logic                                    head_is_probe;
  logic                                    dispatch;
  logic                                    dispatch_probe;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_ok
    assign credit_ok[s] = (slot_credit[s] >= SLOT_CREDIT_BITS'(MAX_MATCHES))
                       && (pair_credit[s] >= PAIR_CREDIT_BITS'(MAX_MATCHES));
  end

  assign head_is_probe = in_item == ITEM_PROBE;
  assign in_ready = !head_is_probe || credit_ok[in_slice];
  assign dispatch = in_valid && in_ready;
  assign dispatch_probe = dispatch && head_is_probe;

  // Record toward the slices. rec_valid is registered here, and the rest in
  // each pair's port registers in the same cycle. The record is zero when
  // nothing is dispatched, so that the slice inputs are low in reset.
  logic send;

  assign send = dispatch && rst_n;
  assign next_kind = send && in_item == ITEM_BUILD;
  assign next_key = send ? in_key : '0;
  assign next_row = send ? in_row : '0;
  assign next_set = send ? in_set : '0;
  assign next_flush = send && in_last;
  assign next_clear = send && in_item == ITEM_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      evt_probe <= 1'b0;
      evt_build <= 1'b0;
      evt_kind_drop <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rec_valid[s] <= dispatch && (in_item == ITEM_PROBE || in_item == ITEM_BUILD) && in_slice == SLICE_BITS'(s);
      end
      evt_probe <= dispatch_probe;
      evt_build <= dispatch && in_item == ITEM_BUILD;
      evt_kind_drop <= dispatch && in_item == ITEM_DROP;
    end
  end

  // Result and pair credit capture
  logic [SLICES-1:0]      res_valid_q;
  logic [SLICES-1:0][2:0] res_count_q;
  logic [SLICES-1:0]      crd_pair_q;

  always_ff @(posedge clk) begin
    res_valid_q <= res_valid;
    res_count_q <= res_count;
    crd_pair_q <= crd_pair;
  end

  // One result per cycle at most
  logic                  result_any;
  logic [SLICE_BITS-1:0] result_slice;
  logic [2:0]            result_count;

  always_comb begin
    result_any = 1'b0;
    result_slice = '0;
    result_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (res_valid_q[s] && running) begin
        result_any = 1'b1;
        result_slice = result_slice | SLICE_BITS'(s);
        result_count = result_count | res_count_q[s];
      end
    end
  end

  logic                  result_valid_q;
  logic [SLICE_BITS-1:0] result_slice_q;
  logic [2:0]            result_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_any;
    end
  end

  always_ff @(posedge clk) begin
    result_slice_q <= result_slice;
    result_count_q <= result_count;
  end

  // Credit counters
  logic [2:0] unused_credits;

  assign unused_credits = 3'(MAX_MATCHES) - result_count_q;

  // The returns are added first and the take selects between two results at
  // the end, because it comes late from the credit check at the head.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic                        take;
    logic                        give;
    logic [2:0]                  result_return;
    logic                        pull_return;
    logic                        pair_return;
    logic [SLOT_CREDIT_BITS-1:0] slot_kept;
    logic [SLOT_CREDIT_BITS-1:0] slot_taken;
    logic [PAIR_CREDIT_BITS-1:0] pair_kept;
    logic [PAIR_CREDIT_BITS-1:0] pair_taken;

    assign take = dispatch_probe && in_slice == SLICE_BITS'(s);
    assign give = result_valid_q && result_slice_q == SLICE_BITS'(s);
    assign result_return = give ? unused_credits : 3'd0;
    assign pull_return = pulled[s] && running;
    assign pair_return = crd_pair_q[s] && running;

    assign slot_kept = slot_credit[s] + SLOT_CREDIT_BITS'(result_return) + SLOT_CREDIT_BITS'(pull_return);
    assign slot_taken = slot_kept - SLOT_CREDIT_BITS'(MAX_MATCHES);
    assign pair_kept = pair_credit[s] + PAIR_CREDIT_BITS'(result_return) + PAIR_CREDIT_BITS'(pair_return);
    assign pair_taken = pair_kept - PAIR_CREDIT_BITS'(MAX_MATCHES);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_credit[s] <= SLOT_CREDIT_BITS'(SLOTS);
        pair_credit[s] <= PAIR_CREDIT_BITS'(PAIR_QUEUE_DEPTH);
      end else begin
        slot_credit[s] <= take ? slot_taken : slot_kept;
        pair_credit[s] <= take ? pair_taken : pair_kept;
      end
    end
  end

  // Order queue
  logic                  queue_busy;
  logic                  queue_push;
  logic [SLICE_BITS+1:0] queue_data;

  assign queue_push = result_valid_q && result_count_q != 3'd0;

  hj_order_queue u_order_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data({result_slice_q, 2'(result_count_q - 3'd1)}),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .pop      (queue_pop),
    .busy     (queue_busy)
  );

  assign queue_slice = queue_data[SLICE_BITS+1:2];
  assign queue_count = queue_data[1:0];

  // Busy tracking
  logic [3:0] settle_count;
  logic       credits_out;

  // A build record holds no credit, so every record counts as in flight for
  // SETTLE_CYCLES after it leaves. That covers the slice pipeline and the
  // event counters behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (dispatch) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  always_comb begin
    credits_out = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (slot_credit[s] != SLOT_CREDIT_BITS'(SLOTS) || pair_credit[s] != PAIR_CREDIT_BITS'(PAIR_QUEUE_DEPTH)) begin
        credits_out = 1'b1;
      end
    end
  end

  assign busy = settle_count != 4'd0 || credits_out || result_valid_q || queue_busy;

endmodule
