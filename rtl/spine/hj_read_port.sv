// AXI4 read port for four slices: gather arbitration and read data return
//
// Each slice sends gather requests into two entries of its own, and gets a
// gat_credit pulse back when an entry is taken. A round-robin arbiter moves
// one request per cycle into an issue register, and the burst (two 32-byte
// beats, INCR) takes its address from GATHER_BASE when it is presented. Read
// beats are registered once and steered by rid to the slice that asked for
// them. A beat whose rid names a slice of the other port is dropped and
// counted.
module hj_read_port
  import hj_pkg::*;
  import hj_spine_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 running,
  input  logic [39:6]                          gather_base,
  input  logic                                 base_written,

  // Slice gather and read data ports
  input  logic [3:0]                           gat_valid,
  input  logic [3:0][ROW_BITS-1:0]             gat_row,
  input  logic [3:0][SLOT_BITS-1:0]            gat_slot,
  output logic [3:0]                           gat_credit,
  output logic [3:0]                           rd_valid,
  output logic [SLOT_BITS-1:0]                 rd_slot,
  output logic                                 rd_beat,
  output logic [BEAT_BITS-1:0]                 rd_data,
  output logic [1:0]                           rd_resp,

  // AXI4 read channels
  output logic [39:0]                          araddr,
  output logic [SLICE_BITS+SLOT_BITS-1:0]      arid,
  output logic [7:0]                           arlen,
  output logic [2:0]                           arsize,
  output logic [1:0]                           arburst,
  output logic                                 arvalid,
  input  logic                                 arready,
  input  logic [BEAT_BITS-1:0]                 rdata,
  input  logic [SLICE_BITS+SLOT_BITS-1:0]      rid,
  input  logic [1:0]                           rresp,
  input  logic                                 rlast,
  input  logic                                 rvalid,
  output logic                                 rready,

  output logic                                 evt_beat_drop,
  output logic                                 evt_resp_error,
  output logic                                 busy
);

  typedef struct packed {
    logic [ROW_BITS-1:0]  row;
    logic [SLOT_BITS-1:0] slot;
  } request_t;

  // The burst address is added in two halves, split at this bit of the row
  localparam int LOW_BITS = 14;
  localparam int HIGH_BITS = 34 - LOW_BITS;

  // Request capture
  logic [3:0] gat_valid_q;
  request_t   gat_request_q [4];

  always_ff @(posedge clk) begin
    gat_valid_q <= gat_valid;
    for (int s = 0; s < 4; s++) begin
      gat_request_q[s] <= {gat_row[s], gat_slot[s]};
    end
  end

  // Two entries per slice, the head is the oldest
  logic [3:0] grant;
  logic       issue;
  logic [3:0]          head_valid;
  request_t            head_request [4];
  logic [LOW_BITS-1:0] head_low_row [4];

  for (genvar s = 0; s < 4; s++) begin : g_entries
    logic     push;
    logic     take;
    logic     tail_valid;
    request_t head;
    request_t tail;

    assign push = gat_valid_q[s] && running;
    assign take = grant[s] && issue;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        tail_valid <= 1'b0;
      end else if (take) begin
        head_valid[s] <= tail_valid || push;
        tail_valid <= 1'b0;
      end else if (push) begin
        head_valid[s] <= 1'b1;
        tail_valid <= head_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        head <= tail_valid ? tail : gat_request_q[s];
      end else if (push) begin
        if (head_valid[s]) begin
          tail <= gat_request_q[s];
        end else begin
          head <= gat_request_q[s];
        end
      end
    end

    assign head_request[s] = head;
    assign head_low_row[s] = head.row[LOW_BITS-1:0];
  end

  // Round-robin arbiter
  logic [3:0] request;
  logic [1:0] last_grant;
  logic [1:0] grant_index;

  assign request = head_valid;

  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last_grant + 2'(step))]) begin
        grant = '0;
        grant[2'(last_grant + 2'(step))] = 1'b1;
        grant_index = 2'(last_grant + 2'(step));
      end
    end
  end

  // Local copy of GATHER_BASE
  // The base register sits between the two ports and reached each address
  // sum over some 250 um of wire, so every port keeps a copy beside its
  // adders. Bursts are therefore held for two cycles after a write of the
  // base, while the copy and then the low sum take the new value. The keep
  // attribute stops synthesis from merging the two ports' copies.
  (* keep *) logic [39:6] base;
  logic        base_settling;

  always_ff @(posedge clk) begin
    base <= gather_base;
    base_settling <= base_written;
  end

  // Issue register between the arbiter and the address channel. The low half
  // of the address is added again in every cycle that the request waits
  // here, so that it always follows the current GATHER_BASE.
  logic                  address_free;
  logic                  issue_free;
  logic                  issue_valid;
  logic [1:0]            issue_slice;
  request_t              issue_request;
  request_t              next_request;
  logic [LOW_BITS:0]     low_sum;
  logic [LOW_BITS:0]     low_sum_q;
  logic                  present;
  logic                  skid_valid;

  assign address_free = !arvalid || arready;
  assign present = issue_valid && !skid_valid && !base_written && !base_settling;
  assign issue_free = !issue_valid || present;
  assign issue = issue_free && (request != 4'd0) && running;

  // The low sums of every head entry and of the held request are formed in
  // parallel, and the arbiter and the late issue decision only pick one.
  request_t                   granted_request;
  logic [LOW_BITS:0]          head_low_sum [4];
  logic [LOW_BITS:0]          granted_low_sum;
  logic [LOW_BITS:0]          held_low_sum;

  for (genvar s = 0; s < 4; s++) begin : g_head_sum
    assign head_low_sum[s] = (LOW_BITS + 1)'(prefix_sum(SUM_BITS'(base[LOW_BITS+5:6]),
                                                        SUM_BITS'(head_low_row[s]), 1'b0));
  end

  assign granted_request = head_request[grant_index];
  assign granted_low_sum = head_low_sum[grant_index];
  assign held_low_sum = (LOW_BITS + 1)'(prefix_sum(SUM_BITS'(base[LOW_BITS+5:6]),
                                                   SUM_BITS'(issue_request.row[LOW_BITS-1:0]), 1'b0));
  assign next_request = issue ? granted_request : issue_request;
  assign low_sum = issue ? granted_low_sum : held_low_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      last_grant <= 2'd3;
      gat_credit <= '0;
    end else begin
      if (issue_free) begin
        issue_valid <= issue;
      end
      if (issue) begin
        last_grant <= grant_index;
      end
      gat_credit <= issue ? grant : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_slice <= grant_index;
    end
    issue_request <= next_request;
    low_sum_q <= low_sum;
  end

  // Address channel
  logic [HIGH_BITS-1:0]            high_sum;
  logic [39:6]                     present_address;
  logic [SLICE_BITS+SLOT_BITS-1:0] present_id;

  assign high_sum = HIGH_BITS'(prefix_sum(SUM_BITS'(base[39:LOW_BITS+6]),
                                          SUM_BITS'(issue_request.row[ROW_BITS-1:LOW_BITS]), low_sum_q[LOW_BITS]));
  assign present_address = {high_sum, low_sum_q[LOW_BITS-1:0]};
  assign present_id = {PORT, issue_slice, issue_request.slot};

  // A burst that meets a held address register waits in a skid register, so
  // that arready reaches only the address register and not the arbiter. The
  // skid register holds the row, and the base is added when the burst is
  // presented, so that a waiting burst follows the current GATHER_BASE too.
  logic [ROW_BITS-1:0]             skid_row;
  logic [SLICE_BITS+SLOT_BITS-1:0] skid_id;
  logic [39:6]                     skid_address;

  assign skid_address = 34'(prefix_sum(SUM_BITS'(base), SUM_BITS'(skid_row), 1'b0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (address_free) begin
        arvalid <= skid_valid || present;
      end
      skid_valid <= !address_free && (skid_valid || present);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_row <= issue_request.row;
      skid_id <= present_id;
    end
  end

  always_ff @(posedge clk) begin
    if (address_free) begin
      araddr <= {skid_valid ? skid_address : present_address, 6'd0};
      arid <= skid_valid ? skid_id : present_id;
    end
  end

  // The burst shape is fixed at two 32-byte beats, INCR.
  assign arlen = 8'd1;
  assign arsize = 3'd5;
  assign arburst = 2'd1;

  // Read data return
  logic beat;
  logic own_beat;

  assign beat = rvalid && rready;
  assign own_beat = rid[SLICE_BITS+SLOT_BITS-1] == PORT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready <= 1'b0;
      rd_valid <= '0;
      evt_beat_drop <= 1'b0;
      evt_resp_error <= 1'b0;
    end else begin
      rready <= running;
      for (int s = 0; s < 4; s++) begin
        rd_valid[s] <= beat && own_beat && rid[SLOT_BITS +: 2] == 2'(s);
      end
      evt_beat_drop <= beat && !own_beat;
      evt_resp_error <= beat && rresp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= rid[SLOT_BITS-1:0];
    rd_beat <= rlast;
    rd_data <= rdata;
    rd_resp <= rresp;
  end

  assign busy = arvalid || skid_valid || issue_valid || (request != 4'd0);

`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(!rst_n), .seen(reset_seen));

  // A slice holds at most two credits, so a push never meets a take while
  // both entries are full. The entries rely on it and empty the tail on
  // every take.
  for (genvar s = 0; s < 4; s++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(g_entries[s].take && g_entries[s].push && g_entries[s].tail_valid));
  end
`endif

endmodule
