// Reorder buffer of the slice. Every match gets a slot in probe order, the
// two halves of its payload land in two 64 x 256 macros addressed by slot,
// and completed slots are granted to the spine in order and read out when
// pulled. A pull has priority over a read beat, and a beat that meets a
// pull waits in a write buffer of four beats, which cannot overflow because
// grants stop while buffered beats and unpulled grants number four.
module hj_rob
  import hj_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Allocation at I4
  input  logic [2:0]                alloc_count,
  input  logic [ROW_BITS-1:0]       alloc_probe,
  output logic [SLOT_BITS-1:0]      alloc_slot,

  // Read beats
  input  logic                      rd_valid_q,
  input  logic [SLOT_BITS-1:0]      rd_slot_q,
  input  logic                      rd_beat_q,
  input  logic [BEAT_BITS-1:0]      rd_data_q,
  input  logic [1:0]                rd_resp_q,
  output logic                      evt_beat_drop_next,

  // Release
  input  logic                      rel_pull_q,
  output logic                      rel_avail_next,
  output logic                      rel_valid_next,
  output logic [ROW_DATA_BITS-1:0]  rel_data_next,
  output logic [ROW_BITS-1:0]       rel_probe_next,
  output logic [1:0]                rel_index_next,
  output logic [1:0]                rel_resp_next,
  output logic                      rel_last_next
);

  localparam int META_BITS = ROW_BITS + 3;

  // Slot state
  logic [SLOTS-1:0]                 busy;
  logic [SLOTS-1:0]                 got_first;
  logic [SLOTS-1:0]                 got_second;
  logic [SLOTS-1:0][1:0]            resp;
  logic [SLOTS-1:0][META_BITS-1:0]  meta;

  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS-1:0] grant_pointer;
  logic [SLOT_BITS-1:0] head;
  logic [SLOTS-1:0]     head_select;
  logic [2:0]           outstanding;

  assign alloc_slot = tail;

  // Allocation
  // Slot tail + i takes match i. Slots with equal low address bits share
  // their match index, so the write data needs only four variants.
  logic [SLOTS-1:0]              tail_select;
  logic [SLOTS-1:0]              alloc_enable;
  logic [3:0][META_BITS-1:0]     alloc_meta;
  logic [1:0]                    last_index;

  assign tail_select = SLOTS'(1) << tail;
  assign last_index  = alloc_count[1:0] - 2'd1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_alloc
    logic [MAX_MATCHES-1:0] hit;
    for (genvar index = 0; index < MAX_MATCHES; index++) begin : g_hit
      assign hit[index] = tail_select[(slot - index + SLOTS) % SLOTS] && alloc_count > 3'(index);
    end
    assign alloc_enable[slot] = |hit;
  end

  for (genvar low = 0; low < 4; low++) begin : g_alloc_meta
    logic [1:0] index;
    assign index = 2'(low) - tail[1:0];
    assign alloc_meta[low] = {alloc_probe, index, index == last_index};
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_meta
    logic                 meta_clk;
    logic [META_BITS-1:0] stored;

    hj_clock_gate u_meta_gate (
      .clk       (clk),
      .enable    (alloc_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      stored <= alloc_meta[slot % 4];
    end

    assign meta[slot] = stored;
  end

  // Beat acceptance
  logic accept;
  logic slot_busy;
  logic slot_got;

  assign slot_busy          = busy[rd_slot_q];
  assign slot_got           = rd_beat_q ? got_second[rd_slot_q] : got_first[rd_slot_q];
  assign accept             = rd_valid_q && slot_busy && !slot_got;
  assign evt_beat_drop_next = rd_valid_q && !accept;

  // Write buffer
  localparam int ENTRIES = WRITE_BUFFER_DEPTH;

  logic [ENTRIES-1:0]                 buffer_valid;
  logic [ENTRIES-1:0]                 buffer_beat;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]  buffer_slot;
  logic [ENTRIES-1:0][BEAT_BITS-1:0]  buffer_data;

  logic                     direct;
  logic                     push;
  logic [ENTRIES-1:0]       free_select;
  logic [ENTRIES-1:0]       push_select;
  logic [ENTRIES-1:0]       drain_select;
  logic                     drain;
  logic                     drain_beat;
  logic [SLOT_BITS-1:0]     drain_slot;
  logic [BEAT_BITS-1:0]     drain_data;
  logic [2:0]               buffer_count;

  assign direct = accept && !rel_pull_q;
  assign push   = accept && rel_pull_q;

  // The lowest buffered beat is written when no pull holds the macros and
  // no incoming beat targets its macro. The choice uses only flops, so the
  // wide write data select stays short, and an incoming beat that is then
  // dropped only delays the drain by a cycle.
  always_comb begin
    free_select  = '0;
    drain_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!buffer_valid[entry]) begin
        free_select = '0;
        free_select[entry] = 1'b1;
      end
      if (buffer_valid[entry]) begin
        drain_select = '0;
        drain_select[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    drain_beat   = 1'b0;
    drain_slot   = '0;
    drain_data   = '0;
    buffer_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (drain_select[entry]) begin
        drain_beat = drain_beat | buffer_beat[entry];
        drain_slot = drain_slot | buffer_slot[entry];
        drain_data = drain_data | buffer_data[entry];
      end
      buffer_count = buffer_count + {2'b00, buffer_valid[entry]};
    end
  end

  assign drain       = (|buffer_valid) && !rel_pull_q && !(rd_valid_q && rd_beat_q == drain_beat);
  assign push_select = push ? free_select : '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_buffer
    logic                 buffer_clk;
    logic                 beat;
    logic [SLOT_BITS-1:0] slot;
    logic [BEAT_BITS-1:0] data;

    hj_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (push_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      beat <= rd_beat_q;
      slot <= rd_slot_q;
      data <= rd_data_q;
    end

    assign buffer_beat[entry] = beat;
    assign buffer_slot[entry] = slot;
    assign buffer_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid | push_select) & ~(drain ? drain_select : '0);
    end
  end

  // Payload macros: macro 0 holds bytes 0 to 31, macro 1 bytes 32 to 63
  logic [1:0]                  macro_enable;
  logic [1:0][SLOT_BITS-1:0]   macro_address;
  logic [1:0][BEAT_BITS-1:0]   macro_write_data;
  logic [1:0][BEAT_BITS-1:0]   macro_read_data;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    logic incoming_here;
    logic drain_here;

    assign incoming_here = rd_valid_q && rd_beat_q == half[0];
    assign drain_here    = drain && drain_beat == half[0];

    assign macro_enable[half]     = rel_pull_q || (direct && incoming_here) || drain_here;
    assign macro_address[half]    = rel_pull_q ? head : (incoming_here ? rd_slot_q : drain_slot);
    assign macro_write_data[half] = incoming_here ? rd_data_q : drain_data;

    hj_sram_64x256 u_payload (
      .clk          (clk),
      .chip_enable  (macro_enable[half]),
      .write_enable (!rel_pull_q),
      .address      (macro_address[half]),
      .write_data   (macro_write_data[half]),
      .read_data    (macro_read_data[half])
    );
  end

  // Grants
  logic waiting_in_buffer;
  logic complete;
  logic grant;

  always_comb begin
    waiting_in_buffer = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (buffer_valid[entry] && buffer_slot[entry] == grant_pointer) begin
        waiting_in_buffer = 1'b1;
      end
    end
  end

  assign complete = busy[grant_pointer] && got_first[grant_pointer] && got_second[grant_pointer] &&
                    !waiting_in_buffer;
  assign grant    = complete && ({1'b0, buffer_count} + {1'b0, outstanding} < 4'(ENTRIES));

  assign rel_avail_next = grant;

  // Slot flags and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= '0;
      tail          <= '0;
      grant_pointer <= '0;
      head          <= '0;
      head_select   <= SLOTS'(1);
      outstanding   <= '0;
    end else begin
      busy          <= (busy | alloc_enable) & ~(rel_pull_q ? head_select : '0);
      tail          <= tail + SLOT_BITS'(alloc_count);
      grant_pointer <= grant_pointer + SLOT_BITS'(grant);
      head          <= head + SLOT_BITS'(rel_pull_q);
      if (rel_pull_q) begin
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      outstanding   <= outstanding + 3'(grant) - 3'(rel_pull_q);
    end
  end

  // Each slot decides on its own flags, without the wide slot select
  // that the acceptance above needs.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_flags
    logic       here;
    logic       take_first;
    logic       take_second;
    logic       first;
    logic       second;
    logic [1:0] response;

    assign here        = rd_valid_q && rd_slot_q == SLOT_BITS'(slot) && busy[slot];
    assign take_first  = here && !rd_beat_q && !first;
    assign take_second = here && rd_beat_q && !second;

    always_ff @(posedge clk) begin
      if (alloc_enable[slot]) begin
        first    <= 1'b0;
        second   <= 1'b0;
        response <= 2'd0;
      end else begin
        if (take_first) begin
          first <= 1'b1;
        end
        if (take_second) begin
          second <= 1'b1;
        end
        if ((take_first || take_second) && rd_resp_q > response) begin
          response <= rd_resp_q;
        end
      end
    end

    assign got_first[slot]  = first;
    assign got_second[slot] = second;
    assign resp[slot]       = response;
  end

  // Release pipeline: the macros answer one cycle after the pull
  logic                  pull_q2;
  logic [META_BITS-1:0]  pull_meta;
  logic [1:0]            pull_resp;

  always_ff @(posedge clk) begin
    if (reset) begin
      pull_q2 <= 1'b0;
    end else begin
      pull_q2 <= rel_pull_q;
    end
  end

  // The slot fields are read through the one-hot head, which keeps the
  // select fanout of the wide read low.
  logic [META_BITS-1:0] head_meta;
  logic [1:0]           head_resp;

  always_comb begin
    head_meta = '0;
    head_resp = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_meta = head_meta | (head_select[slot] ? meta[slot] : '0);
      head_resp = head_resp | (head_select[slot] ? resp[slot] : '0);
    end
  end

  always_ff @(posedge clk) begin
    pull_meta <= head_meta;
    pull_resp <= head_resp;
  end

  assign rel_valid_next = pull_q2;
  assign rel_data_next  = {macro_read_data[1], macro_read_data[0]};
  assign rel_probe_next = pull_meta[META_BITS-1 -: ROW_BITS];
  assign rel_index_next = pull_meta[2:1];
  assign rel_resp_next  = pull_resp;
  assign rel_last_next  = pull_meta[0];

  // Checks
`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !push || !(&buffer_valid));

  // A beat registered from the pins in the last cycle, for a slot that
  // waits for it, is written to its macro now unless a pull holds them.
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(accept && !rel_pull_q) || (macro_enable[rd_beat_q] && macro_address[rd_beat_q] == rd_slot_q &&
                                 macro_write_data[rd_beat_q] == rd_data_q));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !rel_pull_q || outstanding != 3'd0);

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (alloc_enable & busy) == '0);
`endif

endmodule
