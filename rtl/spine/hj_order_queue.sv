// Order queue: 512 entries of {slice, count - 1} in flops, with a prefetched head
//
// Entries are written at the tail and read into a register, from which they
// move into a three-entry head buffer. The read is started from registered
// counts alone, so the 512-way read mux is the only logic on its path and the
// head still advances once per cycle.
module hj_order_queue
  import hj_pkg::*;
#(
  parameter int WIDTH = SLICE_BITS + 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic             busy
);

  localparam int DEPTH = ORDER_QUEUE_DEPTH;
  localparam int POINTER_BITS = 9;
  localparam int HEAD_DEPTH = 3;

  // Storage
  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic                    stored_any;

  assign stored_any = write_pointer != read_pointer;

  // Each entry loads through a clock gate of its own, which costs less than
  // a load multiplexer on each of its flops. Entries hold the data inverted,
  // because the scan flops have only an inverted output, so the read
  // multiplexer needs no inverter on each flop.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_inverted;

    hj_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_inverted <= ~push_data;
    end

    assign entries[i] = ~stored_inverted;
  end

  // Read register
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic [1:0]       head_count;
  logic             read_start;

  assign read_start = stored_any && (head_count + {1'b0, read_valid} < 2'(HEAD_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_valid <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= entries[read_pointer[POINTER_BITS-1:0]];
  end

  // Head buffer, entry 0 is the head
  logic [WIDTH-1:0] head_entries [HEAD_DEPTH];
  logic [1:0]       fill_index;

  assign fill_index = head_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
    end else begin
      head_count <= head_count + {1'b0, read_valid} - {1'b0, pop};
    end
  end

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic [WIDTH-1:0] shifted;

    if (i < HEAD_DEPTH - 1) begin : g_shift
      assign shifted = head_entries[i + 1];
    end else begin : g_last
      assign shifted = head_entries[i];
    end

    always_ff @(posedge clk) begin
      if (read_valid && fill_index == 2'(i)) begin
        head_entries[i] <= read_data;
      end else if (pop) begin
        head_entries[i] <= shifted;
      end
    end
  end

  assign head_valid = head_count != 2'd0;
  assign head_data = head_entries[0];

  assign busy = stored_any || read_valid || head_valid;

endmodule
