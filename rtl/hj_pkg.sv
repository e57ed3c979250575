// Sizes and latencies shared by the spine and the slice
package hj_pkg;

  // Record kinds on s_axis_probe_tdata[63:60]
  localparam logic [3:0] KIND_PROBE = 4'd0;
  localparam logic [3:0] KIND_BUILD = 4'd1;

  // Hash: slice from product bits 31:29, set from bits 28:21
  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

  localparam int SLICES = 8;
  localparam int SLICE_BITS = 3;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int KEY_BITS = 32;
  localparam int ROW_BITS = 28;

  // Reorder slots and pair credits per slice
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int PAIR_QUEUE_DEPTH = 16;
  localparam int MAX_MATCHES = 4;

  // Sort batch: 4 brings the slice nearest its estimate at the first synthesis
  localparam int SORT_BATCH = 4;

  // Build page: row ID bits 27:7 (8 KiB of 64-byte payloads)
  localparam int PAGE_LSB = 7;

  // Gather request entries held by the spine for each slice
  localparam int GATHER_ENTRIES = 2;

  // Fixed slice latencies, counted from the cycle in which the input is at
  // the slice pin to the cycle in which the output is at the slice pin
  localparam int RESULT_LATENCY = 4;
  localparam int RELEASE_LATENCY = 3;

  // Write buffer in front of the ROB macros, and grants ahead of pulls
  localparam int WRITE_BUFFER_DEPTH = 4;

  // Order queue and batch age
  localparam int ORDER_QUEUE_DEPTH = 512;
  localparam logic [7:0] BATCH_AGE_RESET = 8'd48;

  // Payload and joined row
  localparam int BEAT_BITS = 256;
  localparam int ROW_DATA_BITS = 512;
  localparam int JOIN_BITS = 544;

endpackage
