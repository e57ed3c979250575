// Join merger: pulls rows in probe order and sends them on m_axis_join
//
// The merger takes the order queue head {slice, count} and pulls that many
// rows from that slice, one a cycle, while the slice has granted them. A row
// reaches the output register PULL_LATENCY cycles after its pull decision,
// or waits in a FIFO and then a skid entry while m_tready is low. Pulls stop
// while CAPACITY (PULL_LATENCY + 1) rows are pulled and not yet sent, so a
// steady stream still pulls every cycle. The FIFO fills only while the
// output register and the skid entry both hold a row, so it never holds
// more than CAPACITY - 2 rows, which is its depth.
module hj_join_out
  import hj_pkg::*;
  import hj_spine_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            running,
  input  logic                            scan_en,

  // Order queue head
  input  logic                            queue_valid,
  input  logic [SLICE_BITS-1:0]           queue_slice,
  input  logic [1:0]                      queue_count,
  output logic                            queue_pop,

  // Slice release ports
  input  logic [SLICES-1:0]               rel_avail,
  output logic [SLICES-1:0]               rel_pull,
  input  logic [SLICES-1:0][ROW_DATA_BITS-1:0] rel_data,
  input  logic [SLICES-1:0][ROW_BITS-1:0] rel_probe,
  input  logic [SLICES-1:0][1:0]          rel_index,
  input  logic [SLICES-1:0][1:0]          rel_resp,
  input  logic [SLICES-1:0]               rel_last,

  // Joined rows
  output logic [JOIN_BITS-1:0]            m_tdata,
  output logic                            m_tvalid,
  input  logic                            m_tready,
  output logic                            m_tlast,

  output logic                            evt_row,
  output logic                            busy
);

  // From the pull decision: rel_pull register, slice, output register
  localparam int PULL_LATENCY = 1 + RELEASE_LATENCY + 1;
  localparam int CAPACITY = PULL_LATENCY + 1;
  localparam int FIFO_DEPTH = CAPACITY - 2;

  typedef struct packed {
    logic                     last;
    logic [1:0]               resp;
    logic [1:0]               index;
    logic [ROW_BITS-1:0]      probe;
    logic [ROW_DATA_BITS-1:0] data;
  } row_t;

  // Grants per slice
  logic [SLICES-1:0]      avail_q;
  logic [SLICES-1:0][2:0] granted;
  logic [SLICES-1:0]      pull_now;

  always_ff @(posedge clk) begin
    avail_q <= rel_avail;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_granted
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted[s] <= '0;
      end else begin
        granted[s] <= granted[s] + {2'b0, avail_q[s] && running} - {2'b0, pull_now[s]};
      end
    end
  end

  // Pull decision. The count of rows pulled and not sent (held) sees each
  // transfer a cycle late, through sent, so room subtracts the last one.
  logic                  current_valid;
  logic [SLICE_BITS-1:0] current_slice;
  logic [1:0]            current_left;
  logic [2:0]            held;
  logic                  sent;
  logic                  room;
  logic                  pull;
  logic                  last_pull;
  logic                  current_free;

  assign room = sent ? held != 3'(CAPACITY + 1) : held != 3'(CAPACITY);
  assign pull = current_valid && granted[current_slice] != 3'd0 && room;
  assign last_pull = pull && current_left == 2'd0;
  assign current_free = !current_valid || last_pull;
  assign queue_pop = current_free && queue_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_pull
    assign pull_now[s] = pull && current_slice == SLICE_BITS'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      rel_pull <= '0;
      held <= '0;
    end else begin
      if (current_free) begin
        current_valid <= queue_valid;
      end
      rel_pull <= pull_now;
      held <= held + {2'b0, pull} - {2'b0, sent};
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      current_slice <= queue_slice;
      current_left <= queue_count;
    end else if (pull) begin
      current_left <= current_left - 2'd1;
    end
  end

  // Release bus
  //
  // One bus runs from pair 0 through pair 1 and one from pair 3 through
  // pair 2, and the two meet at the output buffer. Pairs 1 and 2 OR their
  // slices into the passing bus in a module of their own, which keeps each
  // pair's gates apart and lets the floorplan place them at its latitude.
  logic [SLICES-1:0][RELEASE_BITS-1:0] slice_bus;
  logic [3:0][RELEASE_BITS-1:0]        pair_bus;
  row_t                                bus_row;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_bus
    assign slice_bus[s] = {rel_last[s], rel_resp[s], rel_index[s], rel_probe[s], rel_data[s]};
  end

  assign pair_bus[0] = slice_bus[0] | slice_bus[1];
  assign pair_bus[3] = slice_bus[6] | slice_bus[7];

  hj_release_pair u_release_pair1 (
    .west    (slice_bus[2]),
    .east    (slice_bus[3]),
    .upstream(pair_bus[0]),
    .bus     (pair_bus[1])
  );

  hj_release_pair u_release_pair2 (
    .west    (slice_bus[4]),
    .east    (slice_bus[5]),
    .upstream(pair_bus[3]),
    .bus     (pair_bus[2])
  );

  assign bus_row = pair_bus[1] | pair_bus[2];

  // Row arrival. A pulled row is on the bus exactly RELEASE_LATENCY cycles
  // after rel_pull, so the output buffer takes its arrival from a local copy
  // of the pulls. The slices' rel_valid would come over the same long wires
  // as the row and is not read.
  logic [RELEASE_LATENCY-1:0] arriving;
  logic                       bus_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= '0;
    end else begin
      arriving <= {arriving[RELEASE_LATENCY-2:0], rel_pull != '0};
    end
  end

  assign bus_valid = arriving[RELEASE_LATENCY-1];

  // FIFO. A row that finds the FIFO empty and the skid entry free goes
  // straight on as the head, and the others are written at write_select.
  // Every row is held inverted, because the scan flops have only an
  // inverted output, and the multiplexers and ports then take it without an
  // inverter on every bit.
  row_t                  entry_inverted [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] write_select;
  logic [FIFO_DEPTH-1:0] head_select;
  logic                  head_from_bus;
  logic [2:0]            fifo_count;
  logic                  fifo_empty;
  logic                  head_valid;
  logic                  take;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic                  skid_valid;

  assign fifo_empty = fifo_count == 3'd0;
  assign head_valid = !fifo_empty || bus_valid;
  assign take = head_valid && !skid_valid;
  assign fifo_pop = take && !fifo_empty;
  assign fifo_push = bus_valid && !(take && fifo_empty);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;

    hj_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (fifo_push && write_select[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    row_t stored_inverted;

    always_ff @(posedge entry_clk) begin
      stored_inverted <= ~bus_row;
    end

    assign entry_inverted[i] = stored_inverted;
  end

  // Head. The entry select is one-hot and registered, and is zero while
  // the FIFO is empty, so the entries need one AND-OR. The bus is picked
  // last, so that the long release wires meet only one multiplexer.
  row_t entries_inverted;
  row_t head_inverted;

  always_comb begin
    entries_inverted = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      entries_inverted = entries_inverted | (head_select[i] ? entry_inverted[i] : '0);
    end
  end

  assign head_inverted = head_from_bus ? ~bus_row : entries_inverted;

  // FIFO pointers
  logic [2:0]            count_next;
  logic [FIFO_DEPTH-1:0] write_rotated;
  logic [FIFO_DEPTH-1:0] head_rotated;

  assign count_next = fifo_count + {2'b0, fifo_push} - {2'b0, fifo_pop};
  assign write_rotated = {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
  assign head_rotated = {head_select[FIFO_DEPTH-2:0], head_select[FIFO_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_select <= FIFO_DEPTH'(1);
      head_select <= '0;
      head_from_bus <= 1'b1;
    end else begin
      fifo_count <= count_next;
      if (fifo_push) begin
        write_select <= write_rotated;
      end
      head_from_bus <= count_next == 3'd0;
      if (count_next == 3'd0) begin
        head_select <= '0;
      end else if (fifo_empty) begin
        head_select <= write_select;
      end else if (fifo_pop) begin
        head_select <= head_rotated;
      end
    end
  end

  // Skid entry. The head moves on whenever the skid entry is free, so the
  // FIFO never sees m_tready, and the skid entry keeps it when the output
  // register was held.
  logic skid_clk;
  row_t skid_inverted;

  hj_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_inverted <= head_inverted;
  end

  // Output register. It must hold its row in a cycle with m_tready low, so
  // m_tready reaches its gate enables through one OR. Besides that, m_tready
  // reaches only out_valid, skid_valid, bypass and sent. The register takes
  // the bus (bypass) while the skid entry and the FIFO are empty.
  //
  // The register has one gate per OUT_GATE_BITS bits, not one for the whole
  // row. A single gate stood at the top of its own 545-flop tree, about
  // 190 ps ahead of the other flops, and m_tready missed its enable setup.
  // Gates this small are placed with the leaf buffers and see the clock
  // near the mean.
  localparam int OUT_GATE_BITS = 35;
  localparam int OUT_GATES = ($bits(row_t) + OUT_GATE_BITS - 1) / OUT_GATE_BITS;

  logic out_valid;
  logic out_load;
  logic row_ready;
  logic skid_next;
  logic bypass;
  row_t out_row_next;
  row_t out_row_inverted;
  row_t out_row;

  assign out_load = m_tready || !out_valid;
  assign row_ready = skid_valid || head_valid;
  assign skid_next = row_ready && out_valid && !m_tready;
  assign out_row_next = bypass ? ~bus_row : (skid_valid ? skid_inverted : entries_inverted);

  for (genvar g = 0; g < OUT_GATES; g++) begin : g_out
    localparam int LOW = g * OUT_GATE_BITS;
    localparam int HIGH = (LOW + OUT_GATE_BITS < $bits(row_t) ? LOW + OUT_GATE_BITS : $bits(row_t)) - 1;

    logic              gated_clk;
    logic [HIGH:LOW]   stored;

    hj_clock_gate u_gate (
      .clk      (clk),
      .enable   (out_load),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= out_row_next[HIGH:LOW];
    end

    assign out_row_inverted[HIGH:LOW] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      bypass <= 1'b1;
      sent <= 1'b0;
    end else begin
      out_valid <= row_ready || (out_valid && !m_tready);
      skid_valid <= skid_next;
      bypass <= !skid_next && count_next == 3'd0;
      sent <= out_valid && m_tready;
    end
  end

  assign out_row = ~out_row_inverted;

  assign m_tdata = {out_row.resp, out_row.index, out_row.probe, out_row.data};
  assign m_tlast = out_row.last;
  assign m_tvalid = out_valid;
  assign evt_row = sent;
  assign busy = current_valid || held != {2'b0, sent};

`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(!rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fifo_push || fifo_pop || fifo_count != 3'(FIFO_DEPTH));
`endif

endmodule
