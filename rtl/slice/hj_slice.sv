// Slice partition: key table, reorder buffer, sort and merge of gathers.
// Records from the spine go through the key table to the reorder buffer
// and the pair path, pairs leave as gather requests in build-page order,
// and read beats come back into the reorder buffer, which releases rows
// in probe order when the spine pulls them.
module hj_slice
  import hj_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Records
  input  logic                      rec_valid,
  input  logic                      rec_kind,
  input  logic [KEY_BITS-1:0]       rec_key,
  input  logic [ROW_BITS-1:0]       rec_row,
  input  logic [7:0]                rec_set,
  input  logic                      rec_flush,
  input  logic                      cfg_clear,
  input  logic [7:0]                cfg_batch_age,

  // Results
  output logic                      res_valid,
  output logic [2:0]                res_count,

  // Gather requests
  output logic                      gat_valid,
  output logic [ROW_BITS-1:0]       gat_row,
  output logic [SLOT_BITS-1:0]      gat_slot,
  input  logic                      gat_credit,

  // Read beats
  input  logic                      rd_valid,
  input  logic [SLOT_BITS-1:0]      rd_slot,
  input  logic                      rd_beat,
  input  logic [BEAT_BITS-1:0]      rd_data,
  input  logic [1:0]                rd_resp,

  // Release
  output logic                      rel_avail,
  input  logic                      rel_pull,
  output logic                      rel_valid,
  output logic [ROW_DATA_BITS-1:0]  rel_data,
  output logic [ROW_BITS-1:0]       rel_probe,
  output logic [1:0]                rel_index,
  output logic [1:0]                rel_resp,
  output logic                      rel_last,

  // Credits and events
  output logic                      crd_pair,
  output logic                      evt_set_full,
  output logic                      evt_beat_drop,

  // Scan
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                scan_out
);

  localparam int ITEM_BITS = 1 + ROW_BITS + SLOT_BITS;

  // The chains are stitched after synthesis, when scan flops replace the
  // flops, so the RTL leaves scan_in open and scan_out low.
  assign scan_out = '0;

  // Port registers
  logic                      reset;
  logic                      rec_valid_q;
  logic                      rec_kind_q;
  logic [KEY_BITS-1:0]       rec_key_q;
  logic [ROW_BITS-1:0]       rec_row_q;
  logic [7:0]                rec_set_q;
  logic                      rec_flush_q;
  logic                      clear_q;
  logic [7:0]                batch_age_q;
  logic                      gat_credit_q;
  logic                      rd_valid_q;
  logic [SLOT_BITS-1:0]      rd_slot_q;
  logic                      rd_beat_q;
  logic [BEAT_BITS-1:0]      rd_data_q;
  logic [1:0]                rd_resp_q;
  logic                      rel_pull_q;

  logic                      res_valid_next;
  logic [2:0]                res_count_next;
  logic                      gat_valid_next;
  logic [ROW_BITS-1:0]       gat_row_next;
  logic [SLOT_BITS-1:0]      gat_slot_next;
  logic                      rel_avail_next;
  logic                      rel_valid_next;
  logic [ROW_DATA_BITS-1:0]  rel_data_next;
  logic [ROW_BITS-1:0]       rel_probe_next;
  logic [1:0]                rel_index_next;
  logic [1:0]                rel_resp_next;
  logic                      rel_last_next;
  logic                      crd_pair_next;
  logic                      evt_set_full_next;
  logic                      evt_beat_drop_next;

  hj_slice_ports u_ports (
    .clk                (clk),
    .rst_n              (rst_n),
    .rec_valid          (rec_valid),
    .rec_kind           (rec_kind),
    .rec_key            (rec_key),
    .rec_row            (rec_row),
    .rec_set            (rec_set),
    .rec_flush          (rec_flush),
    .cfg_clear          (cfg_clear),
    .cfg_batch_age      (cfg_batch_age),
    .gat_credit         (gat_credit),
    .rd_valid           (rd_valid),
    .rd_slot            (rd_slot),
    .rd_beat            (rd_beat),
    .rd_data            (rd_data),
    .rd_resp            (rd_resp),
    .rel_pull           (rel_pull),
    .res_valid          (res_valid),
    .res_count          (res_count),
    .gat_valid          (gat_valid),
    .gat_row            (gat_row),
    .gat_slot           (gat_slot),
    .rel_avail          (rel_avail),
    .rel_valid          (rel_valid),
    .rel_data           (rel_data),
    .rel_probe          (rel_probe),
    .rel_index          (rel_index),
    .rel_resp           (rel_resp),
    .rel_last           (rel_last),
    .crd_pair           (crd_pair),
    .evt_set_full       (evt_set_full),
    .evt_beat_drop      (evt_beat_drop),
    .reset              (reset),
    .rec_valid_q        (rec_valid_q),
    .rec_kind_q         (rec_kind_q),
    .rec_key_q          (rec_key_q),
    .rec_row_q          (rec_row_q),
    .rec_set_q          (rec_set_q),
    .rec_flush_q        (rec_flush_q),
    .clear_q            (clear_q),
    .batch_age_q        (batch_age_q),
    .gat_credit_q       (gat_credit_q),
    .rd_valid_q         (rd_valid_q),
    .rd_slot_q          (rd_slot_q),
    .rd_beat_q          (rd_beat_q),
    .rd_data_q          (rd_data_q),
    .rd_resp_q          (rd_resp_q),
    .rel_pull_q         (rel_pull_q),
    .res_valid_next     (res_valid_next),
    .res_count_next     (res_count_next),
    .gat_valid_next     (gat_valid_next),
    .gat_row_next       (gat_row_next),
    .gat_slot_next      (gat_slot_next),
    .rel_avail_next     (rel_avail_next),
    .rel_valid_next     (rel_valid_next),
    .rel_data_next      (rel_data_next),
    .rel_probe_next     (rel_probe_next),
    .rel_index_next     (rel_index_next),
    .rel_resp_next      (rel_resp_next),
    .rel_last_next      (rel_last_next),
    .crd_pair_next      (crd_pair_next),
    .evt_set_full_next  (evt_set_full_next),
    .evt_beat_drop_next (evt_beat_drop_next)
  );

  // Key table
  logic [2:0]                           match_count;
  logic [MAX_MATCHES-1:0][ROW_BITS-1:0] match_build;
  logic [ROW_BITS-1:0]                  match_probe;
  logic                                 match_flush;

  hj_key_table u_key_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rec_valid_q       (rec_valid_q),
    .rec_kind_q        (rec_kind_q),
    .rec_key_q         (rec_key_q),
    .rec_row_q         (rec_row_q),
    .rec_set_q         (rec_set_q),
    .rec_flush_q       (rec_flush_q),
    .clear_q           (clear_q),
    .res_valid_next    (res_valid_next),
    .res_count_next    (res_count_next),
    .evt_set_full_next (evt_set_full_next),
    .match_count       (match_count),
    .match_build       (match_build),
    .match_probe       (match_probe),
    .match_flush       (match_flush)
  );

  // Reorder buffer
  logic [SLOT_BITS-1:0] alloc_slot;

  hj_rob u_rob (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .alloc_count        (match_count),
    .alloc_probe        (match_probe),
    .alloc_slot         (alloc_slot),
    .rd_valid_q         (rd_valid_q),
    .rd_slot_q          (rd_slot_q),
    .rd_beat_q          (rd_beat_q),
    .rd_data_q          (rd_data_q),
    .rd_resp_q          (rd_resp_q),
    .evt_beat_drop_next (evt_beat_drop_next),
    .rel_pull_q         (rel_pull_q),
    .rel_avail_next     (rel_avail_next),
    .rel_valid_next     (rel_valid_next),
    .rel_data_next      (rel_data_next),
    .rel_probe_next     (rel_probe_next),
    .rel_index_next     (rel_index_next),
    .rel_resp_next      (rel_resp_next),
    .rel_last_next      (rel_last_next)
  );

  // Pair queue, batches and sorter
  logic                                 run_valid;
  logic [SORT_BATCH-1:0][ITEM_BITS-1:0] run_items;
  logic                                 run_release;

  hj_batch_sort u_batch_sort (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .batch_age_q   (batch_age_q),
    .pair_count    (match_count),
    .pair_row      (match_build),
    .pair_slot     (alloc_slot),
    .pair_flush    (match_flush),
    .crd_pair_next (crd_pair_next),
    .run_valid     (run_valid),
    .run_items     (run_items),
    .run_release   (run_release)
  );

  // Merge buffer, merger and gather requests
  hj_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .batch_age_q    (batch_age_q),
    .run_valid      (run_valid),
    .run_items      (run_items),
    .run_release    (run_release),
    .gat_credit_q   (gat_credit_q),
    .gat_valid_next (gat_valid_next),
    .gat_row_next   (gat_row_next),
    .gat_slot_next  (gat_slot_next)
  );

`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen(reset_seen));

  // Fixed latencies at the pins
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    res_valid == $past(rec_valid && rec_kind == KIND_PROBE[0], RESULT_LATENCY));

  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    rel_valid == $past(rel_pull, RELEASE_LATENCY));
`endif

endmodule
