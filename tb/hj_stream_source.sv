// Record source for s_axis_probe
module hj_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  import hj_ref_model::*;

  typedef struct {
    logic [63:0] data;
    bit          last;
  } record_t;

  // Knobs, set by the bench top
  int unsigned valid_per_256 = 256;

  record_t     records[$];
  bit          presenting;
  record_t     presented;
  int unsigned accepted = 0;
  int unsigned stall_cycles = 0;
  int unsigned last_accept_cycle = 0;
  int unsigned accept_cycles[$];
  bit          log_accepts = 0;
  bit          reset_before = 0;
  int unsigned edges_out_of_reset = 0;

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
    presenting = 0;
    presented.data = '0;
    presented.last = 0;
  end

  function automatic void send(logic [3:0] kind, logic [31:0] key, logic [27:0] row, bit last = 0);
    record_t record;
    record.data = {kind, row, key};
    record.last = last;
    records.push_back(record);
  endfunction

  // Drop every record, the presented one too
  function automatic void flush();
    records.delete();
    presenting = 0;
  endfunction

  function automatic bit empty();
    return records.size() == 0 && !presenting;
  endfunction

  always @(posedge clk) begin
    if (reset_before && tready !== 1'b0)
      fail("s_axis_probe_tready not low during core reset");
    reset_before = !rst_n;

    // The slices leave the reset at the fourth edge after rst_n rises at the
    // earliest, and no record may be taken before that
    if (rst_n && edges_out_of_reset < 4 && tready !== 1'b0)
      fail($sformatf("s_axis_probe_tready high %0d edges after the core reset", edges_out_of_reset + 1));
    edges_out_of_reset = rst_n ? edges_out_of_reset + 1 : 0;

    // A record counts only while the core is out of reset
    if (presenting && tready === 1'b1 && rst_n) begin
      accept(presented.data, presented.last);
      accepted++;
      last_accept_cycle = cycle;
      if (log_accepts)
        accept_cycles.push_back(cycle);
      presenting = 0;
    end else if (presenting) begin
      stall_cycles++;
    end
    if (tready !== 1'b0 && tready !== 1'b1 && rst_n)
      fail("s_axis_probe_tready unknown");

    // The record on the bus stays until it is taken
    if (!presenting && records.size() != 0 && $urandom_range(255) < valid_per_256) begin
      presented = records.pop_front();
      presenting = 1;
    end
    tvalid <= presenting;
    tdata <= presenting ? presented.data : {$urandom(), $urandom()};
    tlast <= presenting ? presented.last : 1'($urandom);
  end

endmodule
