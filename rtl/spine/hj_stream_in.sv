// Probe stream input: skid buffer, kind decode, clear insertion
//
// The port is taken into a two-entry skid buffer whose tready comes from a
// flop, and each record is decoded into a probe, build or drop item. A table
// clear from the register block is sent down the same stream as an item of
// its own, so it reaches the slices in record order. It enters the skid
// buffer in a cycle in which tready is held low, in place of a record.
module hj_stream_in
  import hj_pkg::*;
  import hj_spine_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                running,

  input  logic [63:0]         s_tdata,
  input  logic                s_tvalid,
  output logic                s_tready,
  input  logic                s_tlast,

  input  logic                clear_request,

  output logic                out_valid,
  input  logic                out_ready,
  output item_e               out_item,
  output logic [KEY_BITS-1:0] out_key,
  output logic [ROW_BITS-1:0] out_row,
  output logic                out_last,

  output logic                busy
);

  typedef struct packed {
    item_e               item;
    logic [KEY_BITS-1:0] key;
    logic [ROW_BITS-1:0] row;
    logic                last;
  } entry_t;

  // Kind decode
  entry_t port_entry;

  always_comb begin
    port_entry.key = s_tdata[31:0];
    port_entry.row = s_tdata[59:32];
    port_entry.last = s_tlast;
    case (s_tdata[63:60])
      KIND_PROBE: port_entry.item = ITEM_PROBE;
      KIND_BUILD: port_entry.item = ITEM_BUILD;
      default:    port_entry.item = ITEM_DROP;
    endcase
  end

  // Skid buffer
  logic   ready_q;
  logic   main_valid;
  entry_t main_entry;
  logic   skid_valid;
  entry_t skid_entry;
  logic   clear_pending;

  logic   accept;
  logic   insert_clear;
  logic   incoming;
  entry_t incoming_entry;
  logic   main_pop;
  logic   main_free;
  logic   skid_valid_next;
  logic   clear_pending_next;

  // A pending clear holds tready low for a cycle and takes the place of a
  // record at the tail, behind every record accepted so far.
  assign accept = s_tvalid && ready_q;
  assign insert_clear = clear_pending && !ready_q && !skid_valid;
  assign incoming = accept || insert_clear;
  assign main_pop = out_ready && main_valid;
  assign main_free = main_pop || !main_valid;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || incoming);
  assign clear_pending_next = clear_request || (clear_pending && !insert_clear);

  always_comb begin
    incoming_entry = port_entry;
    if (insert_clear) begin
      incoming_entry.item = ITEM_CLEAR;
      incoming_entry.last = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || incoming;
      end
      skid_valid <= skid_valid_next;
      ready_q <= running && !skid_valid_next && !clear_pending_next;
      clear_pending <= clear_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_entry <= skid_valid ? skid_entry : incoming_entry;
    end
    if (!main_free && incoming) begin
      skid_entry <= incoming_entry;
    end
  end

  assign s_tready = ready_q;

  assign out_valid = main_valid;
  assign out_item = main_entry.item;
  assign out_key = main_entry.key;
  assign out_row = main_entry.row;
  assign out_last = main_entry.last;

  assign busy = main_valid || skid_valid || clear_pending;

endmodule
