// Four-state reset simulation of hj_slice alone
`timescale 1ns / 1ps

module hj_slice_reset_tb;

  import hj_pkg::*;

  localparam realtime CLK_PERIOD = 0.9375;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // Inputs, all low
  logic                     rst_n;
  logic                     rec_valid = 1'b0;
  logic                     rec_kind = 1'b0;
  logic [KEY_BITS-1:0]      rec_key = '0;
  logic [ROW_BITS-1:0]      rec_row = '0;
  logic [7:0]               rec_set = '0;
  logic                     rec_flush = 1'b0;
  logic                     cfg_clear = 1'b0;
  logic [7:0]               cfg_batch_age = '0;
  logic                     gat_credit = 1'b0;
  logic                     rd_valid = 1'b0;
  logic [SLOT_BITS-1:0]     rd_slot = '0;
  logic                     rd_beat = 1'b0;
  logic [BEAT_BITS-1:0]     rd_data = '0;
  logic [1:0]               rd_resp = '0;
  logic                     rel_pull = 1'b0;
  logic                     scan_en = 1'b0;
  logic [3:0]               scan_in = '0;

  // Outputs
  logic                     res_valid;
  logic [2:0]               res_count;
  logic                     gat_valid;
  logic [ROW_BITS-1:0]      gat_row;
  logic [SLOT_BITS-1:0]     gat_slot;
  logic                     rel_avail;
  logic                     rel_valid;
  logic [ROW_DATA_BITS-1:0] rel_data;
  logic [ROW_BITS-1:0]      rel_probe;
  logic [1:0]               rel_index;
  logic [1:0]               rel_resp;
  logic                     rel_last;
  logic                     crd_pair;
  logic                     evt_set_full;
  logic                     evt_beat_drop;
  logic [3:0]               scan_out;

  hj_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rec_valid    (rec_valid),
    .rec_kind     (rec_kind),
    .rec_key      (rec_key),
    .rec_row      (rec_row),
    .rec_set      (rec_set),
    .rec_flush    (rec_flush),
    .cfg_clear    (cfg_clear),
    .cfg_batch_age(cfg_batch_age),
    .res_valid    (res_valid),
    .res_count    (res_count),
    .gat_valid    (gat_valid),
    .gat_row      (gat_row),
    .gat_slot     (gat_slot),
    .gat_credit   (gat_credit),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_beat      (rd_beat),
    .rd_data      (rd_data),
    .rd_resp      (rd_resp),
    .rel_avail    (rel_avail),
    .rel_pull     (rel_pull),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_probe    (rel_probe),
    .rel_index    (rel_index),
    .rel_resp     (rel_resp),
    .rel_last     (rel_last),
    .crd_pair     (crd_pair),
    .evt_set_full (evt_set_full),
    .evt_beat_drop(evt_beat_drop),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Check windows
  // No slice output has a required value during reset, so only the time at
  // which it became known is reported for that part.
  logic reset_seen = 1'b0;
  logic released;
  logic idle = 1'b0;
  logic report = 1'b0;
  logic no_hold = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assign released = reset_seen && rst_n === 1'b1;

  // Reset sequence
  // The slice reset is synchronous, so it is driven like a register output
  // of the spine, just after a clock edge.
  realtime release_time;

  initial begin
    #0.1;
    rst_n = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_time = $realtime;

    repeat (SETTLE_CYCLES) @(posedge clk);
    idle = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("rst_n rose at %0.3f ns", release_time);
    report = 1'b1;
    #1;
    finish_run();
  end

  // Watched outputs
  // Every output is zero while it is not valid, because the spine ORs the
  // release buses of the slices, so the fields are checked as well.
  localparam int WATCHES = 16;
  logic [WATCHES-1:0] failed;

  hj_reset_watch #(.NAME("res_valid"), .IDLE_CHECK(1)) u_watch_res_valid (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(res_valid), .failed(failed[0]));
  hj_reset_watch #(.NAME("gat_valid"), .IDLE_CHECK(1)) u_watch_gat_valid (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(gat_valid), .failed(failed[1]));
  hj_reset_watch #(.NAME("rel_avail"), .IDLE_CHECK(1)) u_watch_rel_avail (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_avail), .failed(failed[2]));
  hj_reset_watch #(.NAME("rel_valid"), .IDLE_CHECK(1)) u_watch_rel_valid (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_valid), .failed(failed[3]));
  hj_reset_watch #(.NAME("rel_last"), .IDLE_CHECK(1)) u_watch_rel_last (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_last), .failed(failed[4]));
  hj_reset_watch #(.NAME("crd_pair"), .IDLE_CHECK(1)) u_watch_crd_pair (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(crd_pair), .failed(failed[5]));
  hj_reset_watch #(.NAME("evt_set_full"), .IDLE_CHECK(1)) u_watch_evt_set_full (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(evt_set_full), .failed(failed[6]));
  hj_reset_watch #(.NAME("evt_beat_drop"), .IDLE_CHECK(1)) u_watch_evt_beat_drop (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(evt_beat_drop), .failed(failed[7]));
  hj_reset_watch #(.NAME("res_count"), .WIDTH(3), .IDLE_CHECK(1)) u_watch_res_count (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(res_count), .failed(failed[8]));
  hj_reset_watch #(.NAME("gat_row"), .WIDTH(ROW_BITS), .IDLE_CHECK(1)) u_watch_gat_row (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(gat_row), .failed(failed[9]));
  hj_reset_watch #(.NAME("gat_slot"), .WIDTH(SLOT_BITS), .IDLE_CHECK(1)) u_watch_gat_slot (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(gat_slot), .failed(failed[10]));
  hj_reset_watch #(.NAME("rel_data"), .WIDTH(ROW_DATA_BITS), .IDLE_CHECK(1)) u_watch_rel_data (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_data), .failed(failed[11]));
  hj_reset_watch #(.NAME("rel_probe"), .WIDTH(ROW_BITS), .IDLE_CHECK(1)) u_watch_rel_probe (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_probe), .failed(failed[12]));
  hj_reset_watch #(.NAME("rel_index"), .WIDTH(2), .IDLE_CHECK(1)) u_watch_rel_index (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_index), .failed(failed[13]));
  hj_reset_watch #(.NAME("rel_resp"), .WIDTH(2), .IDLE_CHECK(1)) u_watch_rel_resp (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(rel_resp), .failed(failed[14]));

  // Scan outputs carry data only in shift mode, so only their being known is checked
  hj_reset_watch #(.NAME("scan_out"), .WIDTH(4)) u_watch_scan_out (
    .sample_clk(clk), .hold(no_hold), .released(released), .idle(idle), .report(report),
    .value(scan_out), .failed(failed[15]));

  // Verdict
  task automatic finish_run();
    int count;
    count = 0;
    for (int i = 0; i < WATCHES; i++) begin
      if (failed[i] !== 1'b0) begin
        count++;
      end
    end
    if (count == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL, failing outputs: %0d", count);
    end
    $finish;
  endtask

endmodule
