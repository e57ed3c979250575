// Order queue: 512 entries of {slice, count - 1} in flops, with a prefetched head
//
// A push is registered before it is written, so the data that fans out to
// all 512 entries leaves a flop. The read takes two registered steps, a
// 32-way select inside each group of entries and then a 16-way select of the
// group, and a four-entry head buffer covers both reads in flight, so the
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
  localparam int MEMBER_BITS = 5;
  localparam int MEMBERS = 1 << MEMBER_BITS;
  localparam int GROUP_BITS = POINTER_BITS - MEMBER_BITS;
  localparam int GROUPS = 1 << GROUP_BITS;
  localparam int HEAD_DEPTH = 4;

  // Push register
  logic             push_q;
  logic [WIDTH-1:0] push_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= push_data;
  end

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
      .enable   (push_q && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_inverted <= ~push_data_q;
    end

    assign entries[i] = ~stored_inverted;
  end

  // Read control
  logic             group_valid;
  logic             read_valid;
  logic [2:0]       head_count;
  logic             read_start;

  assign read_start = stored_any && (head_count + {2'b0, group_valid} + {2'b0, read_valid} < 3'(HEAD_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      group_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (push_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 1'b1;
      end
      group_valid <= read_start;
      read_valid <= group_valid;
    end
  end

  // Member select within each group
  logic [WIDTH-1:0]      group_data [GROUPS];
  logic [GROUP_BITS-1:0] group_select;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] members [MEMBERS];

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      assign members[m] = entries[g * MEMBERS + m];
    end

    always_ff @(posedge clk) begin
      group_data[g] <= members[read_pointer[MEMBER_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    group_select <= read_pointer[POINTER_BITS-1:MEMBER_BITS];
  end

  // Group select
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= group_data[group_select];
  end

  // Head buffer, entry 0 is the head
  logic [WIDTH-1:0] head_entries [HEAD_DEPTH];
  logic [2:0]       fill_index;

  assign fill_index = head_count - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
    end else begin
      head_count <= head_count + {2'b0, read_valid} - {2'b0, pop};
    end
  end

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic [WIDTH-1:0] entry;
    logic [WIDTH-1:0] shifted;

    if (i < HEAD_DEPTH - 1) begin : g_shift
      assign shifted = head_entries[i + 1];
    end else begin : g_last
      assign shifted = entry;
    end

    always_ff @(posedge clk) begin
      if (read_valid && fill_index == 3'(i)) begin
        entry <= read_data;
      end else if (pop) begin
        entry <= shifted;
      end
    end

    assign head_entries[i] = entry;
  end

  assign head_valid = head_count != 3'd0;
  assign head_data = head_entries[0];

  assign busy = push_q || stored_any || group_valid || read_valid || head_valid;

endmodule
