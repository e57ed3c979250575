// Join merger: pulls rows in probe order and sends them on m_axis_join
//
// The merger takes the order queue head {slice, count} and pulls that many
// rows from that slice, one per cycle, as long as the slice has granted them.
// The next head is taken in the cycle of the last pull, so a change of slice
// costs no cycle. Only one slice is pulled per cycle, so the release buses
// are ORed, pair by pair toward the middle, into the output buffer. A row
// reaches the output register PULL_LATENCY cycles after its pull decision,
// and the buffer holds one row more than that, so pulls stop only when the
// output is held back.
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
  localparam int FIFO_DEPTH = CAPACITY - 1;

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

  // Pull decision
  logic                  current_valid;
  logic [SLICE_BITS-1:0] current_slice;
  logic [1:0]            current_left;
  logic [2:0]            outstanding;
  logic                  room;
  logic                  pull;
  logic                  last_pull;
  logic                  current_free;

  assign room = outstanding != 3'(CAPACITY);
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
    end else begin
      if (current_free) begin
        current_valid <= queue_valid;
      end
      rel_pull <= pull_now;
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

  // Output buffer: output register and a FIFO behind it
  row_t                    out_row;
  logic                    out_valid;
  logic                    out_load;
  logic                    pop;
  row_t                    fifo_row [FIFO_DEPTH];
  logic [2:0]              write_index;
  logic [2:0]              read_index;
  logic [2:0]              fifo_count;
  logic                    fifo_empty;
  logic                    fifo_push;
  logic                    fifo_pop;

  assign pop = out_valid && m_tready;
  assign out_load = !out_valid || m_tready;
  assign fifo_empty = fifo_count == 3'd0;
  assign fifo_pop = out_load && !fifo_empty;
  assign fifo_push = bus_valid && !(out_load && fifo_empty);

  // The row is written at write_index whether or not it goes straight to the
  // output register, which keeps m_tready off the FIFO's write enables. Each
  // entry is 546 bits wide, so it loads through a clock gate. The entries and
  // the output register hold the row inverted, because the scan flops have
  // only an inverted output, and the multiplexers and ports then take it
  // without an inverter on every bit.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;

    hj_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (bus_valid && write_index == 3'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    row_t stored_inverted;

    always_ff @(posedge entry_clk) begin
      stored_inverted <= ~bus_row;
    end

    assign fifo_row[i] = ~stored_inverted;
  end

  // m_tready arrives late, so every count below is formed for both of its
  // values and m_tready only selects.
  logic [2:0] write_index_next;
  logic [2:0] read_index_next;
  logic [2:0] count_if_load;
  logic [2:0] count_if_held;
  logic [2:0] outstanding_if_pop;
  logic [2:0] outstanding_if_held;

  assign write_index_next = (write_index == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
  assign read_index_next = (read_index == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
  assign count_if_load = fifo_empty ? 3'd0 : fifo_count + {2'b0, bus_valid} - 3'd1;
  assign count_if_held = fifo_count + {2'b0, bus_valid};
  assign outstanding_if_pop = outstanding + {2'b0, pull} - 3'd1;
  assign outstanding_if_held = outstanding + {2'b0, pull};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
      out_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (fifo_push) begin
        write_index <= write_index_next;
      end
      if (fifo_pop) begin
        read_index <= read_index_next;
      end
      fifo_count <= out_load ? count_if_load : count_if_held;
      if (out_load) begin
        out_valid <= !fifo_empty || bus_valid;
      end
      outstanding <= pop ? outstanding_if_pop : outstanding_if_held;
    end
  end

  // The output register loads through a clock gate, so that m_tready, which
  // comes late from the east pins, drives one gate instead of 546 enables.
  logic out_clk;

  hj_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  row_t out_row_inverted;

  always_ff @(posedge out_clk) begin
    out_row_inverted <= ~(fifo_empty ? bus_row : fifo_row[read_index]);
  end

  assign out_row = ~out_row_inverted;

  assign m_tdata = {out_row.resp, out_row.index, out_row.probe, out_row.data};
  assign m_tlast = out_row.last;
  assign m_tvalid = out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_row <= 1'b0;
    end else begin
      evt_row <= pop;
    end
  end

  assign busy = current_valid || outstanding != 3'd0;

endmodule
