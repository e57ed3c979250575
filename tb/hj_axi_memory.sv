// AXI4 read memory controller model for one gather port
module hj_axi_memory #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic [8:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [8:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import hj_ref_model::*;

  typedef struct {
    logic [8:0]  id;
    logic [39:0] address;
    int unsigned ready_cycle;
    bit          sent[2];
  } burst_t;

  // Knobs, set by the bench top
  int unsigned latency_min = 20;
  int unsigned latency_max = 40;
  int unsigned arready_per_256 = 256;
  int unsigned arready_low_from = 0;
  int unsigned arready_low_until = 0;
  int unsigned rvalid_per_256 = 256;
  int          order_mode = 0;
  int unsigned group_size = 32;
  int unsigned group_wait = 40;
  int unsigned stray_per_256 = 0;
  int unsigned duplicate_per_256 = 0;
  int unsigned reverse_per_256 = 0;
  logic [1:0]  stray_resp = 2'd0;
  bit          hold_slice[8];
  bit          log_requests = 0;

  burst_t      bursts[$];
  int          group[$];
  bit          group_second;
  int unsigned requests = 0;
  int unsigned strays_queued = 0;
  int unsigned most_outstanding = 0;
  logic [39:0] request_log[$];

  // Beat on the R channel and what it belongs to
  bit          beat_valid;
  logic [8:0]  beat_id;
  logic [255:0] beat_payload;
  logic [1:0]  beat_response;
  bit          beat_is_stray;
  int          beat_burst;
  bit          beat_kind;
  logic [8:0]  stray_queue_id[$];
  bit          stray_queue_kind[$];

  int unsigned cycles_out_of_reset = 0;
  bit          reset_before = 0;
  logic        last_arvalid;
  logic        last_arready;
  logic [39:0] last_araddr;
  logic [8:0]  last_arid;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    group_second = 0;
    beat_valid = 0;
    beat_id = '0;
    beat_payload = '0;
    beat_response = '0;
    beat_is_stray = 0;
    beat_burst = -1;
    beat_kind = 0;
    last_arvalid = 0;
    last_arready = 0;
    last_araddr = '0;
    last_arid = '0;
  end

  function automatic bit chance(int unsigned per_256);
    return ($urandom_range(255) < per_256);
  endfunction

  function automatic int outstanding();
    return bursts.size();
  endfunction

  function automatic bit id_outstanding(logic [8:0] id);
    foreach (bursts[i])
      if (bursts[i].id == id)
        return 1;
    return 0;
  endfunction

  // A beat for a slice of the other port, or for a slot that waits for nothing
  function automatic void queue_stray(bit own_port);
    logic [8:0] id;
    id[5:0] = 6'($urandom_range(63));
    id[7:6] = 2'($urandom_range(3));
    id[8] = own_port ? 1'(PORT) : 1'(!PORT);
    stray_queue_id.push_back(id);
    stray_queue_kind.push_back(1'($urandom_range(1)));
    strays_queued++;
  endfunction

  function automatic void present_beat(int index, bit kind);
    beat_valid = 1;
    beat_id = bursts[index].id;
    beat_payload = beat_data(bursts[index].address, kind);
    beat_response = beat_resp(bursts[index].address, kind);
    beat_is_stray = 0;
    beat_burst = index;
    beat_kind = kind;
  endfunction

  function automatic void present_stray(logic [8:0] id, bit kind);
    beat_valid = 1;
    beat_id = id;
    beat_payload = {8{$urandom()}};
    beat_response = stray_resp;
    beat_is_stray = 1;
    beat_burst = -1;
    beat_kind = kind;
  endfunction

  function automatic bit is_ready(int index);
    return bursts[index].ready_cycle <= cycle && !hold_slice[bursts[index].id[8:6]];
  endfunction

  function automatic int outstanding_for(int slice);
    int count = 0;
    foreach (bursts[i])
      if (bursts[i].id[8:6] == 3'(slice))
        count++;
    return count;
  endfunction

  function automatic bit next_kind(int index);
    if (bursts[index].sent[0])
      return 1;
    if (bursts[index].sent[1])
      return 0;
    return chance(reverse_per_256);
  endfunction

  // Pick the next legal beat, or none
  function automatic bit choose_beat();
    int candidates[$];
    if (order_mode == IN_ORDER) begin
      foreach (bursts[i])
        if (is_ready(i)) begin
          present_beat(i, next_kind(i));
          return 1;
        end
      return 0;
    end

    if (order_mode == RANDOM_ORDER) begin
      foreach (bursts[i])
        if (is_ready(i))
          candidates.push_back(i);
      if (candidates.size() == 0)
        return 0;
      begin
        int pick = candidates[$urandom_range(candidates.size() - 1)];
        present_beat(pick, next_kind(pick));
      end
      return 1;
    end

    // Every first beat of a group goes out before any second beat
    if (group.size() == 0) begin
      int ready = 0;
      int unsigned oldest = cycle;
      foreach (bursts[i])
        if (is_ready(i)) begin
          ready++;
          if (bursts[i].ready_cycle < oldest)
            oldest = bursts[i].ready_cycle;
        end
      if (ready == 0)
        return 0;
      if (ready < group_size && cycle - oldest < group_wait)
        return 0;
      foreach (bursts[i])
        if (is_ready(i) && group.size() < group_size)
          group.push_back(i);
      group.shuffle();
      group_second = 0;
    end
    foreach (group[g]) begin
      int index = group[g];
      if (!bursts[index].sent[group_second]) begin
        present_beat(index, group_second);
        return 1;
      end
    end
    return 0;
  endfunction

  // Retire a finished burst and renumber the group
  function automatic void retire(int index);
    int kept[$];
    bursts.delete(index);
    foreach (group[g])
      if (group[g] != index)
        kept.push_back(group[g] > index ? group[g] - 1 : group[g]);
    group = kept;
  endfunction

  function automatic void group_progress();
    bit all_first = 1;
    if (group.size() == 0)
      return;
    foreach (group[g])
      if (!bursts[group[g]].sent[0])
        all_first = 0;
    if (all_first)
      group_second = 1;
    if (group_second) begin
      bit all_done = 1;
      foreach (group[g])
        if (!bursts[group[g]].sent[1])
          all_done = 0;
      if (all_done)
        group.delete();
    end
  endfunction

  always @(posedge clk) begin
    // Outputs must be low from the first edge after the reset began
    if (reset_before) begin
      if (arvalid !== 1'b0)
        fail($sformatf("port %0d: arvalid not low during core reset", PORT));
      if (rready !== 1'b0)
        fail($sformatf("port %0d: rready not low during core reset", PORT));
    end
    reset_before = !rst_n;

    // Two synchronizer edges, at least one edge of the slice reset pipeline,
    // and the slices leave the reset on the next edge, so the handshake
    // outputs stay low through the fourth edge after rst_n rises
    if (rst_n && cycles_out_of_reset < 4) begin
      if (arvalid !== 1'b0)
        fail($sformatf("port %0d: arvalid high %0d edges after the core reset", PORT, cycles_out_of_reset + 1));
      if (rready !== 1'b0)
        fail($sformatf("port %0d: rready high %0d edges after the core reset", PORT, cycles_out_of_reset + 1));
    end

    if (!rst_n) begin
      // The memory controller shares the core reset
      cycles_out_of_reset = 0;
      bursts.delete();
      group.delete();
      stray_queue_id.delete();
      stray_queue_kind.delete();
      beat_valid = 0;
      last_arvalid = 0;
      last_arready = 0;
      arready <= 0;
    end else begin
      cycles_out_of_reset++;

      // Read address channel
      if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1)
        fail($sformatf("port %0d: burst shape arlen %0d arsize %0d arburst %0d", PORT, arlen, arsize, arburst));
      if (last_arvalid && !last_arready) begin
        if (arvalid !== 1'b1)
          fail($sformatf("port %0d: arvalid dropped before arready", PORT));
        else if (araddr !== last_araddr || arid !== last_arid)
          fail($sformatf("port %0d: request changed before arready", PORT));
      end
      if (arvalid !== 1'b0 && arvalid !== 1'b1)
        fail($sformatf("port %0d: arvalid unknown", PORT));
      if (arvalid === 1'b1 && arready) begin
        burst_t burst;
        if (arid[8] !== 1'(PORT))
          fail($sformatf("port %0d: arid %h names a slice of the other port", PORT, arid));
        if (araddr[5:0] !== 6'd0)
          fail($sformatf("port %0d: araddr %h is not 64-byte aligned", PORT, araddr));
        if (id_outstanding(arid))
          fail($sformatf("port %0d: arid %h already outstanding", PORT, arid));
        if (!take_gather(arid[8:6], araddr))
          fail($sformatf("port %0d: request for slice %0d address %h was not owed (duplicate or wrong address)",
                         PORT, arid[8:6], araddr));
        burst.id = arid;
        burst.address = araddr;
        burst.ready_cycle = cycle + latency_min + $urandom_range(latency_max - latency_min);
        burst.sent[0] = 0;
        burst.sent[1] = 0;
        bursts.push_back(burst);
        if (log_requests)
          request_log.push_back(araddr);
        requests++;
        if (bursts.size() > most_outstanding)
          most_outstanding = bursts.size();
      end
      last_arvalid = (arvalid === 1'b1);
      last_arready = arready;
      last_araddr = araddr;
      last_arid = arid;

      // Read data channel
      if (cycles_out_of_reset > 32 && rready !== 1'b1)
        fail($sformatf("port %0d: rready low out of reset", PORT));
      if (beat_valid && rready === 1'b1) begin
        beat_valid = 0;
        if (beat_is_stray) begin
          beat_drop_count++;
          if (beat_response != 2'd0)
            resp_error_count++;
        end else begin
          automatic bit kind = beat_kind;
          automatic int index = beat_burst;
          if (beat_response != 2'd0)
            resp_error_count++;
          bursts[index].sent[kind] = 1;
          if (!bursts[index].sent[!kind] && chance(duplicate_per_256)) begin
            // Repeat the beat at once, while its slot still waits for the other one
            present_stray(bursts[index].id, kind);
            strays_queued++;
          end
          if (bursts[index].sent[!kind])
            retire(index);
          group_progress();
        end
      end
      if (!beat_valid) begin
        if (stray_per_256 != 0 && bursts.size() != 0 && chance(stray_per_256))
          queue_stray(0);
        if (stray_queue_id.size() != 0 && chance(128))
          present_stray(stray_queue_id.pop_front(), stray_queue_kind.pop_front());
        else if (chance(rvalid_per_256))
          void'(choose_beat());
      end

      // Ready for the next request
      if (cycle >= arready_low_from && cycle < arready_low_until)
        arready <= 0;
      else
        arready <= chance(arready_per_256);
    end

    rvalid <= beat_valid;
    rid <= beat_id;
    rdata <= beat_payload;
    rresp <= beat_response;
    rlast <= beat_kind;
  end

endmodule
