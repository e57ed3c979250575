// Bench top for the power activity dump: the workload run with a VCD over part of its sustained window
module hj_activity_tb;

  import hj_ref_model::*;

  hj_gather_tb bench ();

  string       dump_file = "activity.vcd";
  int unsigned skip_rows = 256;
  int unsigned dump_cycles = 2000;

  // The dump opens once the first throughput window has delivered skip_rows
  // rows, so that the pipelines are full. Verilator ignores $dumpoff and the
  // scope of $dumpvars, so the run ends with the dump, and tb/activity.vlt
  // picks the scopes. The full run and its checks belong to make bench.
  initial begin
    int unsigned first_row;
    realtime     start;
    string       test;
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("skip_rows=%d", skip_rows));
    void'($value$plusargs("dump_cycles=%d", dump_cycles));
    if (!$value$plusargs("test=%s", test) || test != "workload")
      fail("the activity dump runs +test=workload only");
    wait (bench.sink.window_rows >= skip_rows);
    @(negedge bench.clk);
    first_row = bench.sink.window_rows;
    start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    repeat (dump_cycles) @(negedge bench.clk);

    // The window must still be open, with rows owed, at the end
    $display("ACTIVITY start_ns %0.4f", start);
    $display("ACTIVITY end_ns %0.4f", $realtime);
    $display("ACTIVITY cycles %0d", dump_cycles);
    $display("ACTIVITY rows %0d", bench.sink.window_rows - first_row);
    if (bench.sink.window_rows < first_row || expected_rows.size() == 0)
      fail("the throughput window closed inside the dump");
    if (failures == 0)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL: %0d failures", failures);
    $finish;
  end

endmodule
