// Merge buffer and merger of the slice. Sorted runs are written one pair a
// cycle into a 256-entry single-port SRAM, one after another. The merger
// takes the two oldest runs (or a lone run once it has waited the batch
// age), merges them to the end with the lower build page first, and sends
// each pair out as a gather request while the spine has a free entry for
// it. Merger reads have priority over run writes.
module hj_merge
  import hj_pkg::*;
#(
  localparam int ITEM_BITS = 1 + ROW_BITS + SLOT_BITS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [7:0]                            batch_age_q,

  // Sorted run from the sorter
  input  logic                                  run_valid,
  input  logic [SORT_BATCH-1:0][ITEM_BITS-1:0]  run_items,
  output logic                                  run_release,

  // Gather requests
  input  logic                                  gat_credit_q,
  output logic                                  gat_valid_next,
  output logic [ROW_BITS-1:0]                   gat_row_next,
  output logic [SLOT_BITS-1:0]                  gat_slot_next
);

  localparam int PAIR_BITS   = ROW_BITS + SLOT_BITS;
  localparam int INDEX_BITS  = $clog2(SORT_BATCH);
  localparam int RUNS        = 8;
  localparam int RUN_BITS    = $clog2(RUNS);
  localparam int PAGE_MSB    = PAIR_BITS - 1;
  localparam int PAGE_LSB_AT = SLOT_BITS + PAGE_LSB;

  // Merge buffer
  logic        buffer_enable;
  logic        buffer_write;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] buffer_read_data;
  // verilator lint_on UNUSEDSIGNAL

  hj_sram_256x64 u_buffer (
    .clk          (clk),
    .chip_enable  (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data)
  );

  // Run queue: end address of every run written and not yet merged
  // The writer waits while eight runs are queued. With the two runs under
  // merge and the one being written, at most 11 batches (176 entries at 16
  // pairs a batch) are held, so the buffer needs no fill check.
  logic [7:0]          run_end [RUNS];
  logic [RUN_BITS-1:0] run_head;
  logic [RUN_BITS-1:0] run_tail;
  logic [RUN_BITS:0]   run_count;
  logic                run_push;
  logic [1:0]          run_pop;

  // Run writer
  logic [INDEX_BITS-1:0] write_index;
  logic [7:0]            write_pointer;
  logic                  write_request;
  logic                  write_go;
  logic                  last_item;
  logic                  read_go;
  logic                  read_claim;

  logic [SORT_BATCH-1:0]                run_empty;
  logic [SORT_BATCH-1:0][PAIR_BITS-1:0] run_pair;

  for (genvar place = 0; place < SORT_BATCH; place++) begin : g_run
    assign run_empty[place] = run_items[place][ITEM_BITS-1];
    assign run_pair[place]  = run_items[place][PAIR_BITS-1:0];
  end

  assign last_item     = write_index == INDEX_BITS'(SORT_BATCH - 1) || run_empty[write_index + 1'b1];
  assign write_request = run_valid && run_count != (RUN_BITS+1)'(RUNS);
  assign write_go      = write_request && !read_claim;
  assign run_release   = write_go && last_item;
  assign run_push      = run_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index   <= '0;
      write_pointer <= '0;
    end else if (write_go) begin
      write_index   <= last_item ? '0 : write_index + 1'b1;
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_push) begin
      run_end[run_tail] <= write_pointer + 8'd1;
    end
  end

  // Merger state
  logic                  merging;
  logic [7:0]            base;
  logic [7:0]            lone_age;
  logic [7:0]            pointer_a;
  logic [7:0]            end_a;
  logic [7:0]            pointer_b;
  logic [7:0]            end_b;
  logic [PAIR_BITS-1:0]  head_a;
  logic [PAIR_BITS-1:0]  head_b;
  logic                  valid_a;
  logic                  valid_b;
  logic                  pending_a;
  logic                  pending_b;
  logic [1:0]            credits;

  logic start;
  logic start_two;
  logic done_a;
  logic done_b;
  logic emit;
  logic take_a;
  logic fill_a;
  logic fill_b;
  logic read_a;
  logic read_b;
  logic finish;

  assign start_two = run_count >= (RUN_BITS+1)'(2);
  assign start     = !merging && (start_two || (run_count == (RUN_BITS+1)'(1) && lone_age >= batch_age_q));
  assign run_pop   = start ? (start_two ? 2'd2 : 2'd1) : 2'd0;

  assign done_a = !valid_a && !pending_a && pointer_a == end_a;
  assign done_b = !valid_b && !pending_b && pointer_b == end_b;
  assign finish = merging && done_a && done_b;

  // Ties go to run A, the older one.
  assign take_a = valid_a && (!valid_b || head_a[PAGE_MSB:PAGE_LSB_AT] <= head_b[PAGE_MSB:PAGE_LSB_AT]);
  assign emit   = merging && (valid_a || done_a) && (valid_b || done_b) && (valid_a || valid_b) &&
                  credits != 2'd0;

  // A head is refilled in the cycle in which it leaves, so the merger
  // sends one request every two cycles.
  assign fill_a = merging && !valid_a && !pending_a && pointer_a != end_a;
  assign fill_b = merging && !valid_b && !pending_b && pointer_b != end_b && !fill_a;
  assign read_a = fill_a || (emit && take_a && pointer_a != end_a);
  assign read_b = fill_b || (emit && !take_a && pointer_b != end_b);
  assign read_go = read_a || read_b;

  // The writer yields whenever the merger may read. This is decided
  // before the page compare, so that the compare does not reach the run
  // queue and the sorter stall. A sent pair whose run is exhausted leaves
  // the buffer idle for that cycle.
  assign read_claim = fill_a || fill_b || emit;

  always_ff @(posedge clk) begin
    if (reset) begin
      merging   <= 1'b0;
      base      <= '0;
      lone_age  <= '0;
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      credits   <= 2'(GATHER_ENTRIES);
    end else begin
      if (start) begin
        merging <= 1'b1;
        base    <= start_two ? run_end[run_head + 1'b1] : run_end[run_head];
      end else if (finish) begin
        merging <= 1'b0;
      end

      if (merging || run_count != (RUN_BITS+1)'(1)) begin
        lone_age <= '0;
      end else begin
        lone_age <= lone_age + 8'd1;
      end

      pending_a <= read_a;
      pending_b <= read_b;

      if (pending_a) begin
        valid_a <= 1'b1;
      end else if (emit && take_a) begin
        valid_a <= 1'b0;
      end
      if (pending_b) begin
        valid_b <= 1'b1;
      end else if (emit && !take_a) begin
        valid_b <= 1'b0;
      end

      credits <= credits - 2'(emit) + 2'(gat_credit_q);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pointer_a <= base;
      end_a     <= run_end[run_head];
      pointer_b <= run_end[run_head];
      end_b     <= start_two ? run_end[run_head + 1'b1] : run_end[run_head];
    end else begin
      pointer_a <= pointer_a + 8'(read_a);
      pointer_b <= pointer_b + 8'(read_b);
    end
    if (pending_a) begin
      head_a <= buffer_read_data[PAIR_BITS-1:0];
    end
    if (pending_b) begin
      head_b <= buffer_read_data[PAIR_BITS-1:0];
    end
  end

  // Run queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      run_head  <= '0;
      run_tail  <= '0;
      run_count <= '0;
    end else begin
      run_head  <= run_head + RUN_BITS'(run_pop);
      run_tail  <= run_tail + RUN_BITS'(run_push);
      run_count <= run_count + (RUN_BITS+1)'(run_push) - (RUN_BITS+1)'(run_pop);
    end
  end

  // Buffer port
  assign buffer_enable     = read_go || write_go;
  assign buffer_write      = !read_go;
  assign buffer_address    = read_go ? (read_a ? pointer_a : pointer_b) : write_pointer;
  assign buffer_write_data = {{(64 - PAIR_BITS){1'b0}}, run_pair[write_index]};

  // Requests
  assign gat_valid_next = emit;
  assign gat_row_next   = take_a ? head_a[PAIR_BITS-1 -: ROW_BITS] : head_b[PAIR_BITS-1 -: ROW_BITS];
  assign gat_slot_next  = take_a ? head_a[SLOT_BITS-1:0] : head_b[SLOT_BITS-1:0];

  // Checks
`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(read_a && read_b));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    credits <= 2'(GATHER_ENTRIES));
`endif

endmodule
