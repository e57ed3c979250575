// Port registers on the spine-facing edge of the slice
module hj_slice_ports (
  input  logic         clk,
  input  logic         rst_n,

  // Pins from the spine
  input  logic         rec_valid,
  input  logic         rec_kind,
  input  logic [31:0]  rec_key,
  input  logic [27:0]  rec_row,
  input  logic [7:0]   rec_set,
  input  logic         rec_flush,
  input  logic         cfg_clear,
  input  logic [7:0]   cfg_batch_age,
  input  logic         gat_credit,
  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic         rd_beat,
  input  logic [255:0] rd_data,
  input  logic [1:0]   rd_resp,
  input  logic         rel_pull,

  // Pins to the spine
  output logic         res_valid,
  output logic [2:0]   res_count,
  output logic         gat_valid,
  output logic [27:0]  gat_row,
  output logic [5:0]   gat_slot,
  output logic         rel_avail,
  output logic         rel_valid,
  output logic [511:0] rel_data,
  output logic [27:0]  rel_probe,
  output logic [1:0]   rel_index,
  output logic [1:0]   rel_resp,
  output logic         rel_last,
  output logic         crd_pair,
  output logic         evt_set_full,
  output logic         evt_beat_drop,

  // Registered inputs
  output logic         reset,
  output logic         rec_valid_q,
  output logic         rec_kind_q,
  output logic [31:0]  rec_key_q,
  output logic [27:0]  rec_row_q,
  output logic [7:0]   rec_set_q,
  output logic         rec_flush_q,
  output logic         clear_q,
  output logic [7:0]   batch_age_q,
  output logic         gat_credit_q,
  output logic         rd_valid_q,
  output logic [5:0]   rd_slot_q,
  output logic         rd_beat_q,
  output logic [255:0] rd_data_q,
  output logic [1:0]   rd_resp_q,
  output logic         rel_pull_q,

  // Output values for the next cycle
  input  logic         res_valid_next,
  input  logic [2:0]   res_count_next,
  input  logic         gat_valid_next,
  input  logic [27:0]  gat_row_next,
  input  logic [5:0]   gat_slot_next,
  input  logic         rel_avail_next,
  input  logic         rel_valid_next,
  input  logic [511:0] rel_data_next,
  input  logic [27:0]  rel_probe_next,
  input  logic [1:0]   rel_index_next,
  input  logic [1:0]   rel_resp_next,
  input  logic         rel_last_next,
  input  logic         crd_pair_next,
  input  logic         evt_set_full_next,
  input  logic         evt_beat_drop_next
);

  // Reset register
  // The reset input is registered once more here, so that the one reset
  // net that fans out inside the slice starts at a flop. The input
  // registers below have no reset: the spine holds its valid lines low
  // during reset, and a record at the pins in the first cycle after the
  // reset pin rises reaches the pipeline after this register has dropped.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Input registers
  always_ff @(posedge clk) begin
    rec_valid_q  <= rec_valid;
    rec_kind_q   <= rec_kind;
    rec_key_q    <= rec_key;
    rec_row_q    <= rec_row;
    rec_set_q    <= rec_set;
    rec_flush_q  <= rec_flush;
    clear_q      <= cfg_clear;
    batch_age_q  <= cfg_batch_age;
    gat_credit_q <= gat_credit;
    rd_valid_q   <= rd_valid;
    rd_slot_q    <= rd_slot;
    rd_beat_q    <= rd_beat;
    rd_data_q    <= rd_data;
    rd_resp_q    <= rd_resp;
    rel_pull_q   <= rel_pull;
  end

  // Output strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid     <= 1'b0;
      gat_valid     <= 1'b0;
      rel_avail     <= 1'b0;
      rel_valid     <= 1'b0;
      crd_pair      <= 1'b0;
      evt_set_full  <= 1'b0;
      evt_beat_drop <= 1'b0;
    end else begin
      res_valid     <= res_valid_next;
      gat_valid     <= gat_valid_next;
      rel_avail     <= rel_avail_next;
      rel_valid     <= rel_valid_next;
      crd_pair      <= crd_pair_next;
      evt_set_full  <= evt_set_full_next;
      evt_beat_drop <= evt_beat_drop_next;
    end
  end

  // Output fields, zero while not valid
  // The spine ORs the release buses of all slices, so the release fields
  // must be zero in every cycle without a row.
  always_ff @(posedge clk) begin
    res_count <= res_valid_next ? res_count_next : 3'd0;
    gat_row   <= gat_valid_next ? gat_row_next : 28'd0;
    gat_slot  <= gat_valid_next ? gat_slot_next : 6'd0;
    rel_data  <= rel_valid_next ? rel_data_next : 512'd0;
    rel_probe <= rel_valid_next ? rel_probe_next : 28'd0;
    rel_index <= rel_valid_next ? rel_index_next : 2'd0;
    rel_resp  <= rel_valid_next ? rel_resp_next : 2'd0;
    rel_last  <= rel_valid_next ? rel_last_next : 1'b0;
  end

endmodule
