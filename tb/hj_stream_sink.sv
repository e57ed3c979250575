// Joined-row sink for m_axis_join
module hj_stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [543:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  import hj_ref_model::*;

  // Knobs, set by the bench top
  int unsigned ready_per_256 = 256;
  bit          hold_low = 0;

  int unsigned rows = 0;
  int unsigned last_row_cycle = 0;
  int unsigned window_rows = 0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;
  bit          reset_before = 0;
  logic        last_tvalid = 0;
  logic        last_tready = 0;
  logic [543:0] last_tdata = '0;
  logic        last_tlast = 0;
  int unsigned idle_cycles = 0;

  initial tready = 0;

  // Start a new throughput window
  function automatic void open_window();
    window_rows = 0;
    window_first = 0;
    window_last = 0;
  endfunction

  function automatic real window_rate();
    if (window_rows == 0)
      return 0.0;
    return real'(window_rows) / real'(window_last - window_first + 1);
  endfunction

  always @(posedge clk) begin
    if (reset_before && tvalid !== 1'b0)
      fail("m_axis_join_tvalid not low during core reset");
    reset_before = !rst_n;

    if (rst_n) begin
      if (tvalid !== 1'b0 && tvalid !== 1'b1)
        fail("m_axis_join_tvalid unknown");
      if (last_tvalid && !last_tready && rst_n) begin
        if (tvalid !== 1'b1)
          fail("m_axis_join_tvalid dropped before tready");
        else if (tdata !== last_tdata || tlast !== last_tlast)
          fail("joined row changed before tready");
      end
      if (tvalid === 1'b1 && tready) begin
        check_row(tdata, tlast);
        last_row_cycle = cycle;
        rows++;
        if (window_rows == 0)
          window_first = cycle;
        window_last = cycle;
        window_rows++;
        idle_cycles = 0;
      end else if (expected_rows.size() == 0) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
      last_tvalid = (tvalid === 1'b1);
      last_tready = tready;
      last_tdata = tdata;
      last_tlast = tlast;
    end else begin
      last_tvalid = 0;
      last_tready = 0;
      idle_cycles = 0;
    end

    tready <= !hold_low && $urandom_range(255) < ready_per_256;
  end

endmodule
