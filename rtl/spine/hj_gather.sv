// Sungazer-HJ gather subsystem: spine logic and the eight slice partitions
module hj_gather
  import hj_pkg::*;
  import hj_spine_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  // Probe and build records
  input  logic [63:0]          s_axis_probe_tdata,
  input  logic                 s_axis_probe_tvalid,
  output logic                 s_axis_probe_tready,
  input  logic                 s_axis_probe_tlast,

  // Joined rows
  output logic [JOIN_BITS-1:0] m_axis_join_tdata,
  output logic                 m_axis_join_tvalid,
  input  logic                 m_axis_join_tready,
  output logic                 m_axis_join_tlast,

  // Read port 0, slices 0 to 3
  output logic [39:0]          m0_axi_araddr,
  output logic [8:0]           m0_axi_arid,
  output logic [7:0]           m0_axi_arlen,
  output logic [2:0]           m0_axi_arsize,
  output logic [1:0]           m0_axi_arburst,
  output logic                 m0_axi_arvalid,
  input  logic                 m0_axi_arready,
  input  logic [255:0]         m0_axi_rdata,
  input  logic [8:0]           m0_axi_rid,
  input  logic [1:0]           m0_axi_rresp,
  input  logic                 m0_axi_rlast,
  input  logic                 m0_axi_rvalid,
  output logic                 m0_axi_rready,

  // Read port 1, slices 4 to 7
  output logic [39:0]          m1_axi_araddr,
  output logic [8:0]           m1_axi_arid,
  output logic [7:0]           m1_axi_arlen,
  output logic [2:0]           m1_axi_arsize,
  output logic [1:0]           m1_axi_arburst,
  output logic                 m1_axi_arvalid,
  input  logic                 m1_axi_arready,
  input  logic [255:0]         m1_axi_rdata,
  input  logic [8:0]           m1_axi_rid,
  input  logic [1:0]           m1_axi_rresp,
  input  logic                 m1_axi_rlast,
  input  logic                 m1_axi_rvalid,
  output logic                 m1_axi_rready,

  // AHB-Lite registers
  // Every access is a whole word, so hsize, haddr[1:0] and htrans[0] are
  // not read.
  input  logic                 ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic [2:0]           ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 ahb_hwrite,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // Scan
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // Resets
  logic              core_rst_n;
  logic              fabric_rst_n;
  logic              pair_rst_n;
  logic              running;

  logic              fabric_released;

  hj_reset_sync u_core_reset_sync (
    .clk     (clk),
    .arst_n  (rst_n),
    .rst_n   (core_rst_n),
    .released()
  );

  hj_reset_sync u_fabric_reset_sync (
    .clk     (hclk),
    .arst_n  (hresetn),
    .rst_n   (fabric_rst_n),
    .released(fabric_released)
  );

  hj_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pair_rst_n (pair_rst_n),
    .running    (running)
  );

  // The port registers reset on the next clock edge, so the handshake
  // outputs are also gated with the core reset, which drops them at once.
  // Each group of ports has a reset synchronizer of its own beside its pins,
  // since the core reset's net reaches every synchronous reset of the spine
  // and is too slow for an output. Each releases two edges after rst_n rises
  // (three if it resolves late), long before its port's register can rise.
  logic       stream_tready;
  logic [1:0] port_arvalid;
  logic [1:0] port_rready;
  logic       join_tvalid;
  logic [3:0] port_rst_n;

  for (genvar g = 0; g < 4; g++) begin : g_port_reset
    hj_reset_sync u_port_reset_sync (
      .clk     (clk),
      .arst_n  (rst_n),
      .rst_n   (port_rst_n[g]),
      .released()
    );
  end

  assign s_axis_probe_tready = stream_tready && port_rst_n[2];
  assign m0_axi_arvalid = port_arvalid[0] && port_rst_n[0];
  assign m1_axi_arvalid = port_arvalid[1] && port_rst_n[1];
  assign m0_axi_rready = port_rready[0] && port_rst_n[0];
  assign m1_axi_rready = port_rready[1] && port_rst_n[1];
  assign m_axis_join_tvalid = join_tvalid && port_rst_n[3];

  // Slice ports
  logic [3:0]                        slice_rst_n;
  logic [3:0]                        rec_kind;
  logic [3:0][KEY_BITS-1:0]          rec_key;
  logic [3:0][ROW_BITS-1:0]          rec_row;
  logic [3:0][7:0]                   rec_set;
  logic [3:0]                        rec_flush;
  logic [3:0]                        cfg_clear;
  logic [3:0][7:0]                   cfg_batch_age;
  logic [SLICES-1:0]                 rec_valid;
  logic [SLICES-1:0]                 res_valid;
  logic [SLICES-1:0][2:0]            res_count;
  logic [SLICES-1:0]                 gat_valid;
  logic [SLICES-1:0][ROW_BITS-1:0]   gat_row;
  logic [SLICES-1:0][SLOT_BITS-1:0]  gat_slot;
  logic [SLICES-1:0]                 gat_credit;
  logic [SLICES-1:0]                 rd_valid;
  logic [1:0][SLOT_BITS-1:0]         rd_slot;
  logic [1:0]                        rd_beat;
  logic [1:0][BEAT_BITS-1:0]         rd_data;
  logic [1:0][1:0]                   rd_resp;
  logic [SLICES-1:0]                 rel_avail;
  logic [SLICES-1:0]                 rel_pull;
  // The join merger knows when a pulled row arrives, so rel_valid is not read.
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0]                 rel_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLICES-1:0][ROW_DATA_BITS-1:0] rel_data;
  logic [SLICES-1:0][ROW_BITS-1:0]   rel_probe;
  logic [SLICES-1:0][1:0]            rel_index;
  logic [SLICES-1:0][1:0]            rel_resp;
  logic [SLICES-1:0]                 rel_last;
  logic [SLICES-1:0]                 crd_pair;
  logic [SLICES-1:0]                 evt_set_full;
  logic [SLICES-1:0]                 evt_beat_drop;
  logic [SLICES-1:0][3:0]            slice_scan_in;
  logic [SLICES-1:0][3:0]            slice_scan_out;

  // Record path
  logic                  stream_valid;
  logic                  stream_ready;
  item_e                 stream_item;
  logic [KEY_BITS-1:0]   stream_key;
  logic [ROW_BITS-1:0]   stream_row;
  logic                  stream_last;
  logic                  stream_busy;
  logic                  clear_request;

  hj_stream_in u_stream_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .running      (running),
    .s_tdata      (s_axis_probe_tdata),
    .s_tvalid     (s_axis_probe_tvalid),
    .s_tready     (stream_tready),
    .s_tlast      (s_axis_probe_tlast),
    .clear_request(clear_request),
    .out_valid    (stream_valid),
    .out_ready    (stream_ready),
    .out_item     (stream_item),
    .out_key      (stream_key),
    .out_row      (stream_row),
    .out_last     (stream_last),
    .busy         (stream_busy)
  );

  localparam int SIDE_BITS = ROW_BITS + 3;

  logic                  head_valid;
  logic                  head_ready;
  logic [KEY_BITS-1:0]   head_key;
  logic [SIDE_BITS-1:0]  head_side;
  logic [SLICE_BITS-1:0] head_slice;
  logic [7:0]            head_set;
  logic                  hash_busy;

  hj_hash #(
    .SIDE_BITS(SIDE_BITS)
  ) u_hash (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (stream_valid),
    .in_ready (stream_ready),
    .in_key   (stream_key),
    .in_side  ({stream_item, stream_row, stream_last}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_key  (head_key),
    .out_side (head_side),
    .out_slice(head_slice),
    .out_set  (head_set),
    .busy     (hash_busy)
  );

  logic                  next_kind;
  logic [KEY_BITS-1:0]   next_key;
  logic [ROW_BITS-1:0]   next_row;
  logic [7:0]            next_set;
  logic                  next_flush;
  logic                  next_clear;
  logic                  queue_valid;
  logic [SLICE_BITS-1:0] queue_slice;
  logic [1:0]            queue_count;
  logic                  queue_pop;
  logic                  evt_probe;
  logic                  evt_build;
  logic                  evt_kind_drop;
  logic                  dispatch_busy;

  hj_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .running      (running),
    .scan_en      (scan_en),
    .in_valid     (head_valid),
    .in_ready     (head_ready),
    .in_item      (item_e'(head_side[SIDE_BITS-1 -: 2])),
    .in_key       (head_key),
    .in_row       (head_side[ROW_BITS:1]),
    .in_last      (head_side[0]),
    .in_slice     (head_slice),
    .in_set       (head_set),
    .rec_valid    (rec_valid),
    .next_kind    (next_kind),
    .next_key     (next_key),
    .next_row     (next_row),
    .next_set     (next_set),
    .next_flush   (next_flush),
    .next_clear   (next_clear),
    .res_valid    (res_valid),
    .res_count    (res_count),
    .crd_pair     (crd_pair),
    .pulled       (rel_pull),
    .queue_valid  (queue_valid),
    .queue_slice  (queue_slice),
    .queue_count  (queue_count),
    .queue_pop    (queue_pop),
    .evt_probe    (evt_probe),
    .evt_build    (evt_build),
    .evt_kind_drop(evt_kind_drop),
    .busy         (dispatch_busy)
  );

  // Read ports
  logic [39:6] gather_base;
  logic        base_written;
  logic [1:0]  evt_port_beat_drop;
  logic [1:0]  evt_resp_error;
  logic [1:0]  read_busy;

  hj_read_port #(
    .PORT(1'b0)
  ) u_read_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .running       (running),
    .gather_base   (gather_base),
    .base_written  (base_written),
    .gat_valid     (gat_valid[3:0]),
    .gat_row       (gat_row[3:0]),
    .gat_slot      (gat_slot[3:0]),
    .gat_credit    (gat_credit[3:0]),
    .rd_valid      (rd_valid[3:0]),
    .rd_slot       (rd_slot[0]),
    .rd_beat       (rd_beat[0]),
    .rd_data       (rd_data[0]),
    .rd_resp       (rd_resp[0]),
    .araddr        (m0_axi_araddr),
    .arid          (m0_axi_arid),
    .arlen         (m0_axi_arlen),
    .arsize        (m0_axi_arsize),
    .arburst       (m0_axi_arburst),
    .arvalid       (port_arvalid[0]),
    .arready       (m0_axi_arready),
    .rdata         (m0_axi_rdata),
    .rid           (m0_axi_rid),
    .rresp         (m0_axi_rresp),
    .rlast         (m0_axi_rlast),
    .rvalid        (m0_axi_rvalid),
    .rready        (port_rready[0]),
    .evt_beat_drop (evt_port_beat_drop[0]),
    .evt_resp_error(evt_resp_error[0]),
    .busy          (read_busy[0])
  );

  hj_read_port #(
    .PORT(1'b1)
  ) u_read_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .running       (running),
    .gather_base   (gather_base),
    .base_written  (base_written),
    .gat_valid     (gat_valid[7:4]),
    .gat_row       (gat_row[7:4]),
    .gat_slot      (gat_slot[7:4]),
    .gat_credit    (gat_credit[7:4]),
    .rd_valid      (rd_valid[7:4]),
    .rd_slot       (rd_slot[1]),
    .rd_beat       (rd_beat[1]),
    .rd_data       (rd_data[1]),
    .rd_resp       (rd_resp[1]),
    .araddr        (m1_axi_araddr),
    .arid          (m1_axi_arid),
    .arlen         (m1_axi_arlen),
    .arsize        (m1_axi_arsize),
    .arburst       (m1_axi_arburst),
    .arvalid       (port_arvalid[1]),
    .arready       (m1_axi_arready),
    .rdata         (m1_axi_rdata),
    .rid           (m1_axi_rid),
    .rresp         (m1_axi_rresp),
    .rlast         (m1_axi_rlast),
    .rvalid        (m1_axi_rvalid),
    .rready        (port_rready[1]),
    .evt_beat_drop (evt_port_beat_drop[1]),
    .evt_resp_error(evt_resp_error[1]),
    .busy          (read_busy[1])
  );

`ifndef SYNTHESIS
  // Gather return. A beat taken at a read port's pins is at its slice's rd_
  // pins exactly RETURN_LATENCY cycles later, so the slice's port register
  // holds it at the next edge, and the slice's own check follows it into
  // the reorder buffer. A beat whose rid names the other port reaches no
  // slice.
  localparam int RETURN_LATENCY = 1;

  logic              return_reset_seen;
  logic [1:0]        return_beat;
  logic [1:0][8:0]   return_id;
  logic [1:0]        return_last;
  logic [1:0][1:0]   return_resp;
  logic [1:0][255:0] return_data;

  hj_reset_seen u_return_reset_seen (.clk(clk), .reset(!core_rst_n), .seen(return_reset_seen));

  assign return_beat = {m1_axi_rvalid && m1_axi_rready, m0_axi_rvalid && m0_axi_rready};
  assign return_id = {m1_axi_rid, m0_axi_rid};
  assign return_last = {m1_axi_rlast, m0_axi_rlast};
  assign return_resp = {m1_axi_rresp, m0_axi_rresp};
  assign return_data = {m1_axi_rdata, m0_axi_rdata};

  for (genvar p = 0; p < 2; p++) begin : g_return_check
    logic own;

    assign own = return_beat[p] && return_id[p][8] == 1'(p);

    for (genvar s = 0; s < 4; s++) begin : g_slice
      assert property (@(posedge clk) disable iff (!core_rst_n || !return_reset_seen)
        rd_valid[4 * p + s] == $past(own && return_id[p][7:6] == 2'(s), RETURN_LATENCY));
    end

    assert property (@(posedge clk) disable iff (!core_rst_n || !return_reset_seen)
      !$past(own, RETURN_LATENCY) || (rd_slot[p] == $past(return_id[p][5:0], RETURN_LATENCY) &&
                                      rd_beat[p] == $past(return_last[p], RETURN_LATENCY) &&
                                      rd_resp[p] == $past(return_resp[p], RETURN_LATENCY) &&
                                      rd_data[p] == $past(return_data[p], RETURN_LATENCY)));
  end
`endif

  // Joined rows
  logic evt_row;
  logic join_busy;

  hj_join_out u_join_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .running    (running),
    .scan_en    (scan_en),
    .queue_valid(queue_valid),
    .queue_slice(queue_slice),
    .queue_count(queue_count),
    .queue_pop  (queue_pop),
    .rel_avail  (rel_avail),
    .rel_pull   (rel_pull),
    .rel_data   (rel_data),
    .rel_probe  (rel_probe),
    .rel_index  (rel_index),
    .rel_resp   (rel_resp),
    .rel_last   (rel_last),
    .m_tdata    (m_axis_join_tdata),
    .m_tvalid   (join_tvalid),
    .m_tready   (m_axis_join_tready),
    .m_tlast    (m_axis_join_tlast),
    .evt_row    (evt_row),
    .busy       (join_busy)
  );

  // Registers
  logic [7:0]        batch_age;
  logic              bridge_req;
  logic [9:0]        bridge_address;
  logic              bridge_write;
  logic [31:0]       bridge_write_data;
  logic              bridge_ack;
  logic [31:0]       bridge_read_data;

  hj_ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hreset_n       (fabric_rst_n),
    .hreset_released(fabric_released),
    .core_reset_n   (rst_n),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr[11:2]),
    .htrans      (ahb_htrans[1]),
    .hwrite      (ahb_hwrite),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .req         (bridge_req),
    .address     (bridge_address),
    .write       (bridge_write),
    .write_data  (bridge_write_data),
    .ack         (bridge_ack),
    .read_data   (bridge_read_data)
  );

  hj_reg_bridge u_reg_bridge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req               (bridge_req),
    .address           (bridge_address),
    .write             (bridge_write),
    .write_data        (bridge_write_data),
    .ack               (bridge_ack),
    .read_data         (bridge_read_data),
    .clear_request     (clear_request),
    .gather_base       (gather_base),
    .batch_age         (batch_age),
    .base_written      (base_written),
    .evt_probe         (evt_probe),
    .evt_build         (evt_build),
    .evt_kind_drop     (evt_kind_drop),
    .evt_set_full      (evt_set_full),
    .evt_beat_drop     (evt_beat_drop),
    .evt_port_beat_drop(evt_port_beat_drop),
    .evt_resp_error    (evt_resp_error),
    .evt_row           (evt_row),
    .running           (running),
    .busy              (stream_busy || hash_busy || dispatch_busy || (read_busy != 2'd0) || join_busy)
  );

  // Pair port registers
  logic [PAIR_PORT_BITS-1:0] pair_next;

  assign pair_next = {pair_rst_n, next_kind, next_key, next_row, next_set, next_flush, next_clear, batch_age};

  for (genvar p = 0; p < 4; p++) begin : g_pair
    hj_pair_ports u_pair_ports (
      .clk          (clk),
      .next_inverted(~pair_next),
      .value        ({slice_rst_n[p], rec_kind[p], rec_key[p], rec_row[p], rec_set[p], rec_flush[p], cfg_clear[p],
                      cfg_batch_age[p]})
    );
  end

  // Scan: slice chain g = 4 * s + k joins top chain (7 * g) / 32, in order
  // of g. Chain 7 holds the hclk flops, which are stitched after synthesis.
  localparam int SLICE_CHAINS = 4 * SLICES;
  localparam int CLK_CHAINS = 7;

  logic [SLICE_CHAINS-1:0] chain_in;
  logic [SLICE_CHAINS-1:0] chain_out;

  function automatic int top_chain(input int g);
    return (g * CLK_CHAINS) / SLICE_CHAINS;
  endfunction

  for (genvar g = 0; g < SLICE_CHAINS; g++) begin : g_scan
    assign slice_scan_in[g / 4][g % 4] = chain_in[g];
    assign chain_out[g] = slice_scan_out[g / 4][g % 4];

    if (g == 0 || top_chain(g) != top_chain(g - 1)) begin : g_first
      assign chain_in[g] = scan_in[top_chain(g)];
    end else begin : g_next
      assign chain_in[g] = chain_out[g - 1];
    end

    if (g == SLICE_CHAINS - 1 || top_chain(g) != top_chain(g + 1)) begin : g_last
      assign scan_out[top_chain(g)] = chain_out[g];
    end
  end

  assign scan_out[7] = 1'b0;

  // Slices
  hj_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .rec_valid    (rec_valid[0]),
    .rec_kind     (rec_kind[0]),
    .rec_key      (rec_key[0]),
    .rec_row      (rec_row[0]),
    .rec_set      (rec_set[0]),
    .rec_flush    (rec_flush[0]),
    .cfg_clear    (cfg_clear[0]),
    .cfg_batch_age(cfg_batch_age[0]),
    .res_valid    (res_valid[0]),
    .res_count    (res_count[0]),
    .gat_valid    (gat_valid[0]),
    .gat_row      (gat_row[0]),
    .gat_slot     (gat_slot[0]),
    .gat_credit   (gat_credit[0]),
    .rd_valid     (rd_valid[0]),
    .rd_slot      (rd_slot[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[0]),
    .rd_resp      (rd_resp[0]),
    .rel_avail    (rel_avail[0]),
    .rel_pull     (rel_pull[0]),
    .rel_valid    (rel_valid[0]),
    .rel_data     (rel_data[0]),
    .rel_probe    (rel_probe[0]),
    .rel_index    (rel_index[0]),
    .rel_resp     (rel_resp[0]),
    .rel_last     (rel_last[0]),
    .crd_pair     (crd_pair[0]),
    .evt_set_full (evt_set_full[0]),
    .evt_beat_drop(evt_beat_drop[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  hj_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .rec_valid    (rec_valid[1]),
    .rec_kind     (rec_kind[0]),
    .rec_key      (rec_key[0]),
    .rec_row      (rec_row[0]),
    .rec_set      (rec_set[0]),
    .rec_flush    (rec_flush[0]),
    .cfg_clear    (cfg_clear[0]),
    .cfg_batch_age(cfg_batch_age[0]),
    .res_valid    (res_valid[1]),
    .res_count    (res_count[1]),
    .gat_valid    (gat_valid[1]),
    .gat_row      (gat_row[1]),
    .gat_slot     (gat_slot[1]),
    .gat_credit   (gat_credit[1]),
    .rd_valid     (rd_valid[1]),
    .rd_slot      (rd_slot[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[0]),
    .rd_resp      (rd_resp[0]),
    .rel_avail    (rel_avail[1]),
    .rel_pull     (rel_pull[1]),
    .rel_valid    (rel_valid[1]),
    .rel_data     (rel_data[1]),
    .rel_probe    (rel_probe[1]),
    .rel_index    (rel_index[1]),
    .rel_resp     (rel_resp[1]),
    .rel_last     (rel_last[1]),
    .crd_pair     (crd_pair[1]),
    .evt_set_full (evt_set_full[1]),
    .evt_beat_drop(evt_beat_drop[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  hj_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .rec_valid    (rec_valid[2]),
    .rec_kind     (rec_kind[1]),
    .rec_key      (rec_key[1]),
    .rec_row      (rec_row[1]),
    .rec_set      (rec_set[1]),
    .rec_flush    (rec_flush[1]),
    .cfg_clear    (cfg_clear[1]),
    .cfg_batch_age(cfg_batch_age[1]),
    .res_valid    (res_valid[2]),
    .res_count    (res_count[2]),
    .gat_valid    (gat_valid[2]),
    .gat_row      (gat_row[2]),
    .gat_slot     (gat_slot[2]),
    .gat_credit   (gat_credit[2]),
    .rd_valid     (rd_valid[2]),
    .rd_slot      (rd_slot[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[0]),
    .rd_resp      (rd_resp[0]),
    .rel_avail    (rel_avail[2]),
    .rel_pull     (rel_pull[2]),
    .rel_valid    (rel_valid[2]),
    .rel_data     (rel_data[2]),
    .rel_probe    (rel_probe[2]),
    .rel_index    (rel_index[2]),
    .rel_resp     (rel_resp[2]),
    .rel_last     (rel_last[2]),
    .crd_pair     (crd_pair[2]),
    .evt_set_full (evt_set_full[2]),
    .evt_beat_drop(evt_beat_drop[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  hj_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .rec_valid    (rec_valid[3]),
    .rec_kind     (rec_kind[1]),
    .rec_key      (rec_key[1]),
    .rec_row      (rec_row[1]),
    .rec_set      (rec_set[1]),
    .rec_flush    (rec_flush[1]),
    .cfg_clear    (cfg_clear[1]),
    .cfg_batch_age(cfg_batch_age[1]),
    .res_valid    (res_valid[3]),
    .res_count    (res_count[3]),
    .gat_valid    (gat_valid[3]),
    .gat_row      (gat_row[3]),
    .gat_slot     (gat_slot[3]),
    .gat_credit   (gat_credit[3]),
    .rd_valid     (rd_valid[3]),
    .rd_slot      (rd_slot[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[0]),
    .rd_resp      (rd_resp[0]),
    .rel_avail    (rel_avail[3]),
    .rel_pull     (rel_pull[3]),
    .rel_valid    (rel_valid[3]),
    .rel_data     (rel_data[3]),
    .rel_probe    (rel_probe[3]),
    .rel_index    (rel_index[3]),
    .rel_resp     (rel_resp[3]),
    .rel_last     (rel_last[3]),
    .crd_pair     (crd_pair[3]),
    .evt_set_full (evt_set_full[3]),
    .evt_beat_drop(evt_beat_drop[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

  hj_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .rec_valid    (rec_valid[4]),
    .rec_kind     (rec_kind[2]),
    .rec_key      (rec_key[2]),
    .rec_row      (rec_row[2]),
    .rec_set      (rec_set[2]),
    .rec_flush    (rec_flush[2]),
    .cfg_clear    (cfg_clear[2]),
    .cfg_batch_age(cfg_batch_age[2]),
    .res_valid    (res_valid[4]),
    .res_count    (res_count[4]),
    .gat_valid    (gat_valid[4]),
    .gat_row      (gat_row[4]),
    .gat_slot     (gat_slot[4]),
    .gat_credit   (gat_credit[4]),
    .rd_valid     (rd_valid[4]),
    .rd_slot      (rd_slot[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[1]),
    .rd_resp      (rd_resp[1]),
    .rel_avail    (rel_avail[4]),
    .rel_pull     (rel_pull[4]),
    .rel_valid    (rel_valid[4]),
    .rel_data     (rel_data[4]),
    .rel_probe    (rel_probe[4]),
    .rel_index    (rel_index[4]),
    .rel_resp     (rel_resp[4]),
    .rel_last     (rel_last[4]),
    .crd_pair     (crd_pair[4]),
    .evt_set_full (evt_set_full[4]),
    .evt_beat_drop(evt_beat_drop[4]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[4]),
    .scan_out     (slice_scan_out[4])
  );

  hj_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .rec_valid    (rec_valid[5]),
    .rec_kind     (rec_kind[2]),
    .rec_key      (rec_key[2]),
    .rec_row      (rec_row[2]),
    .rec_set      (rec_set[2]),
    .rec_flush    (rec_flush[2]),
    .cfg_clear    (cfg_clear[2]),
    .cfg_batch_age(cfg_batch_age[2]),
    .res_valid    (res_valid[5]),
    .res_count    (res_count[5]),
    .gat_valid    (gat_valid[5]),
    .gat_row      (gat_row[5]),
    .gat_slot     (gat_slot[5]),
    .gat_credit   (gat_credit[5]),
    .rd_valid     (rd_valid[5]),
    .rd_slot      (rd_slot[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[1]),
    .rd_resp      (rd_resp[1]),
    .rel_avail    (rel_avail[5]),
    .rel_pull     (rel_pull[5]),
    .rel_valid    (rel_valid[5]),
    .rel_data     (rel_data[5]),
    .rel_probe    (rel_probe[5]),
    .rel_index    (rel_index[5]),
    .rel_resp     (rel_resp[5]),
    .rel_last     (rel_last[5]),
    .crd_pair     (crd_pair[5]),
    .evt_set_full (evt_set_full[5]),
    .evt_beat_drop(evt_beat_drop[5]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[5]),
    .scan_out     (slice_scan_out[5])
  );

  hj_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .rec_valid    (rec_valid[6]),
    .rec_kind     (rec_kind[3]),
    .rec_key      (rec_key[3]),
    .rec_row      (rec_row[3]),
    .rec_set      (rec_set[3]),
    .rec_flush    (rec_flush[3]),
    .cfg_clear    (cfg_clear[3]),
    .cfg_batch_age(cfg_batch_age[3]),
    .res_valid    (res_valid[6]),
    .res_count    (res_count[6]),
    .gat_valid    (gat_valid[6]),
    .gat_row      (gat_row[6]),
    .gat_slot     (gat_slot[6]),
    .gat_credit   (gat_credit[6]),
    .rd_valid     (rd_valid[6]),
    .rd_slot      (rd_slot[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[1]),
    .rd_resp      (rd_resp[1]),
    .rel_avail    (rel_avail[6]),
    .rel_pull     (rel_pull[6]),
    .rel_valid    (rel_valid[6]),
    .rel_data     (rel_data[6]),
    .rel_probe    (rel_probe[6]),
    .rel_index    (rel_index[6]),
    .rel_resp     (rel_resp[6]),
    .rel_last     (rel_last[6]),
    .crd_pair     (crd_pair[6]),
    .evt_set_full (evt_set_full[6]),
    .evt_beat_drop(evt_beat_drop[6]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[6]),
    .scan_out     (slice_scan_out[6])
  );

  hj_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .rec_valid    (rec_valid[7]),
    .rec_kind     (rec_kind[3]),
    .rec_key      (rec_key[3]),
    .rec_row      (rec_row[3]),
    .rec_set      (rec_set[3]),
    .rec_flush    (rec_flush[3]),
    .cfg_clear    (cfg_clear[3]),
    .cfg_batch_age(cfg_batch_age[3]),
    .res_valid    (res_valid[7]),
    .res_count    (res_count[7]),
    .gat_valid    (gat_valid[7]),
    .gat_row      (gat_row[7]),
    .gat_slot     (gat_slot[7]),
    .gat_credit   (gat_credit[7]),
    .rd_valid     (rd_valid[7]),
    .rd_slot      (rd_slot[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[1]),
    .rd_resp      (rd_resp[1]),
    .rel_avail    (rel_avail[7]),
    .rel_pull     (rel_pull[7]),
    .rel_valid    (rel_valid[7]),
    .rel_data     (rel_data[7]),
    .rel_probe    (rel_probe[7]),
    .rel_index    (rel_index[7]),
    .rel_resp     (rel_resp[7]),
    .rel_last     (rel_last[7]),
    .crd_pair     (crd_pair[7]),
    .evt_set_full (evt_set_full[7]),
    .evt_beat_drop(evt_beat_drop[7]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[7]),
    .scan_out     (slice_scan_out[7])
  );

endmodule
