// Self-checking testbench of hj_gather
module hj_gather_tb;

  import hj_ref_model::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_GATHER_BASE_LO = 12'h008;
  localparam logic [11:0] REG_GATHER_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_BATCH_AGE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_PROBE_COUNT = 12'h020;
  localparam logic [11:0] REG_BUILD_COUNT = 12'h024;
  localparam logic [11:0] REG_KIND_DROP_COUNT = 12'h028;
  localparam logic [11:0] REG_SET_FULL_COUNT = 12'h02C;
  localparam logic [11:0] REG_BEAT_DROP_COUNT = 12'h030;
  localparam logic [11:0] REG_RESP_ERROR_COUNT = 12'h034;
  localparam logic [11:0] REG_ROW_COUNT = 12'h038;

  localparam logic [3:0] PROBE = 4'd0;
  localparam logic [3:0] BUILD = 4'd1;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Fixed keys of the protocol check's bench tests: three of slice 0 and one of slice 1
  localparam logic [31:0] KEY_SLICE0 = 32'h0000_0005;
  localparam logic [31:0] KEY_SLICE0_B = 32'h0000_000D;
  localparam logic [31:0] KEY_SLICE0_C = 32'h0000_0012;
  localparam logic [31:0] KEY_SLICE1 = 32'h0000_0002;

  // Clocks and resets
  real         clk_period_ns = 0.9375;
  real         hclk_period_ns = 1.873;
  real         hclk_phase_ns = 0.29;
  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 1;
  logic        hresetn = 1;

  // Record stream
  logic [63:0]  s_axis_probe_tdata;
  logic         s_axis_probe_tvalid;
  logic         s_axis_probe_tready;
  logic         s_axis_probe_tlast;

  // Joined rows
  logic [543:0] m_axis_join_tdata;
  logic         m_axis_join_tvalid;
  logic         m_axis_join_tready;
  logic         m_axis_join_tlast;

  // Read ports
  logic [39:0]  m0_axi_araddr;
  logic [8:0]   m0_axi_arid;
  logic [7:0]   m0_axi_arlen;
  logic [2:0]   m0_axi_arsize;
  logic [1:0]   m0_axi_arburst;
  logic         m0_axi_arvalid;
  logic         m0_axi_arready;
  logic [255:0] m0_axi_rdata;
  logic [8:0]   m0_axi_rid;
  logic [1:0]   m0_axi_rresp;
  logic         m0_axi_rlast;
  logic         m0_axi_rvalid;
  logic         m0_axi_rready;
  logic [39:0]  m1_axi_araddr;
  logic [8:0]   m1_axi_arid;
  logic [7:0]   m1_axi_arlen;
  logic [2:0]   m1_axi_arsize;
  logic [1:0]   m1_axi_arburst;
  logic         m1_axi_arvalid;
  logic         m1_axi_arready;
  logic [255:0] m1_axi_rdata;
  logic [8:0]   m1_axi_rid;
  logic [1:0]   m1_axi_rresp;
  logic         m1_axi_rlast;
  logic         m1_axi_rvalid;
  logic         m1_axi_rready;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Scan, held off
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  hj_gather dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .s_axis_probe_tdata  (s_axis_probe_tdata),
    .s_axis_probe_tvalid (s_axis_probe_tvalid),
    .s_axis_probe_tready (s_axis_probe_tready),
    .s_axis_probe_tlast  (s_axis_probe_tlast),
    .m_axis_join_tdata   (m_axis_join_tdata),
    .m_axis_join_tvalid  (m_axis_join_tvalid),
    .m_axis_join_tready  (m_axis_join_tready),
    .m_axis_join_tlast   (m_axis_join_tlast),
    .m0_axi_araddr       (m0_axi_araddr),
    .m0_axi_arid         (m0_axi_arid),
    .m0_axi_arlen        (m0_axi_arlen),
    .m0_axi_arsize       (m0_axi_arsize),
    .m0_axi_arburst      (m0_axi_arburst),
    .m0_axi_arvalid      (m0_axi_arvalid),
    .m0_axi_arready      (m0_axi_arready),
    .m0_axi_rdata        (m0_axi_rdata),
    .m0_axi_rid          (m0_axi_rid),
    .m0_axi_rresp        (m0_axi_rresp),
    .m0_axi_rlast        (m0_axi_rlast),
    .m0_axi_rvalid       (m0_axi_rvalid),
    .m0_axi_rready       (m0_axi_rready),
    .m1_axi_araddr       (m1_axi_araddr),
    .m1_axi_arid         (m1_axi_arid),
    .m1_axi_arlen        (m1_axi_arlen),
    .m1_axi_arsize       (m1_axi_arsize),
    .m1_axi_arburst      (m1_axi_arburst),
    .m1_axi_arvalid      (m1_axi_arvalid),
    .m1_axi_arready      (m1_axi_arready),
    .m1_axi_rdata        (m1_axi_rdata),
    .m1_axi_rid          (m1_axi_rid),
    .m1_axi_rresp        (m1_axi_rresp),
    .m1_axi_rlast        (m1_axi_rlast),
    .m1_axi_rvalid       (m1_axi_rvalid),
    .m1_axi_rready       (m1_axi_rready),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  hj_stream_source source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (s_axis_probe_tdata),
    .tvalid (s_axis_probe_tvalid),
    .tlast  (s_axis_probe_tlast),
    .tready (s_axis_probe_tready)
  );

  hj_stream_sink sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_join_tdata),
    .tvalid (m_axis_join_tvalid),
    .tlast  (m_axis_join_tlast),
    .tready (m_axis_join_tready)
  );

  hj_axi_memory #(.PORT(0)) memory0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .araddr  (m0_axi_araddr),
    .arid    (m0_axi_arid),
    .arlen   (m0_axi_arlen),
    .arsize  (m0_axi_arsize),
    .arburst (m0_axi_arburst),
    .arvalid (m0_axi_arvalid),
    .arready (m0_axi_arready),
    .rdata   (m0_axi_rdata),
    .rid     (m0_axi_rid),
    .rresp   (m0_axi_rresp),
    .rlast   (m0_axi_rlast),
    .rvalid  (m0_axi_rvalid),
    .rready  (m0_axi_rready)
  );

  hj_axi_memory #(.PORT(1)) memory1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .araddr  (m1_axi_araddr),
    .arid    (m1_axi_arid),
    .arlen   (m1_axi_arlen),
    .arsize  (m1_axi_arsize),
    .arburst (m1_axi_arburst),
    .arvalid (m1_axi_arvalid),
    .arready (m1_axi_arready),
    .rdata   (m1_axi_rdata),
    .rid     (m1_axi_rid),
    .rresp   (m1_axi_rresp),
    .rlast   (m1_axi_rlast),
    .rvalid  (m1_axi_rvalid),
    .rready  (m1_axi_rready)
  );

  hj_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = 1;
      #(clk_period_ns / 2.0) clk = 0;
    end
  end

  // The fabric clock drifts against the core clock, so every phase occurs
  initial begin
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1;
      #(hclk_period_ns / 2.0) hclk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      reset_core();
  end

  // Handshake outputs drop as soon as rst_n falls, before any clock edge
  always @(negedge rst_n) begin
    #0.001;
    if (s_axis_probe_tready !== 1'b0 || m0_axi_arvalid !== 1'b0 || m1_axi_arvalid !== 1'b0 ||
        m0_axi_rready !== 1'b0 || m1_axi_rready !== 1'b0 || m_axis_join_tvalid !== 1'b0)
      fail($sformatf("handshake outputs not low 1 ps after rst_n fell: tready %b, arvalid %b %b, rready %b %b, tvalid %b",
                     s_axis_probe_tready, m0_axi_arvalid, m1_axi_arvalid, m0_axi_rready, m1_axi_rready,
                     m_axis_join_tvalid));
  end

  // Test settings
  string       test_name = "workload";
  int          seed = 1;
  int unsigned cycle_limit = 60000;
  int unsigned stall_limit = 6000;

  // Watchdogs
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles (%0d rows still expected)", cycle_limit, expected_rows.size()));
      finish_run();
    end
    if (expected_rows.size() != 0 && !sink.hold_low && sink.idle_cycles > stall_limit) begin
      fail($sformatf("watchdog: no joined row for %0d cycles with %0d rows expected, next probe %h",
                     stall_limit, expected_rows.size(), expected_rows[0].row.probe));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("records %0d (%0d stall cycles), rows %0d, gathers %0d, AHB transfers %0d (%0d ERROR)",
             records_accepted, source.stall_cycles, sink.rows, gathers_total, ahb.transfers_done, ahb.errors_seen);
    $display("port 0: %0d requests, at most %0d open, %0d stray beats; port 1: %0d requests, at most %0d open, %0d stray beats",
             memory0.requests, memory0.most_outstanding, memory0.strays_queued,
             memory1.requests, memory1.most_outstanding, memory1.strays_queued);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endfunction

  // Keys: {slice, set, low} products, with low[20] set only for keys that are never built
  bit bucket_used[2048];

  function automatic logic [10:0] fresh_bucket(int slice = -1);
    logic [10:0] bucket;
    repeat (100000) begin
      bucket = 11'($urandom_range(2047));
      if (slice >= 0)
        bucket[10:8] = 3'(slice);
      if (!bucket_used[bucket]) begin
        bucket_used[bucket] = 1;
        return bucket;
      end
    end
    fail("no free bucket left for a test key");
    return bucket;
  endfunction

  function automatic logic [31:0] build_key(logic [10:0] bucket);
    logic [20:0] low = 21'($urandom);
    low[20] = 0;
    return key_for(bucket[10:8], bucket[7:0], low);
  endfunction

  function automatic logic [31:0] miss_key(int slice = -1);
    logic [10:0] bucket = 11'($urandom);
    logic [20:0] low = 21'($urandom);
    if (slice >= 0)
      bucket[10:8] = 3'(slice);
    low[20] = 1;
    return key_for(bucket[10:8], bucket[7:0], low);
  endfunction

  // The sets of the fixed keys stay out of the random workload
  function automatic void forget_buckets();
    foreach (bucket_used[i])
      bucket_used[i] = 0;
    bucket_used[bucket_of(KEY_SLICE0)] = 1;
    bucket_used[bucket_of(KEY_SLICE0_B)] = 1;
    bucket_used[bucket_of(KEY_SLICE0_C)] = 1;
    bucket_used[bucket_of(KEY_SLICE1)] = 1;
  endfunction

  function automatic logic [27:0] random_row();
    return 28'($urandom);
  endfunction

  function automatic logic [3:0] unknown_kind();
    return 4'($urandom_range(15, 2));
  endfunction

  // Bus and reset tasks
  task automatic clocks(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int unsigned length);
    #(clk_period_ns * 0.37);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(clk_period_ns * 0.21);
    rst_n = 1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    ahb.write_okay(address, data);
  endtask

  task automatic set_gather_base(input logic [39:0] base);
    write_register(REG_GATHER_BASE_LO, base[31:0]);
    write_register(REG_GATHER_BASE_HI, {24'($urandom), base[39:32]});
    gather_base = {base[39:6], 6'd0};
  endtask

  task automatic set_batch_age(input logic [7:0] age);
    write_register(REG_BATCH_AGE, {24'($urandom), age});
    if (age != 0)
      batch_age = age;
  endtask

  task automatic check_counters();
    ahb.read_check(REG_PROBE_COUNT, probe_count);
    ahb.read_check(REG_BUILD_COUNT, build_count);
    ahb.read_check(REG_KIND_DROP_COUNT, kind_drop_count);
    ahb.read_check(REG_SET_FULL_COUNT, set_full_count);
    ahb.read_check(REG_BEAT_DROP_COUNT, beat_drop_count);
    ahb.read_check(REG_RESP_ERROR_COUNT, resp_error_count);
    ahb.read_check(REG_ROW_COUNT, row_count);
  endtask

  task automatic check_configuration();
    ahb.read_check(REG_ID, ID_VALUE);
    ahb.read_check(REG_CONTROL, 32'd0);
    ahb.read_check(REG_GATHER_BASE_LO, gather_base[31:0]);
    ahb.read_check(REG_GATHER_BASE_HI, {24'd0, gather_base[39:32]}, 32'h0000_00FF);
    ahb.read_check(REG_BATCH_AGE, {24'd0, batch_age}, 32'h0000_00FF);
  endtask

  task automatic check_idle_status();
    ahb.read_check(REG_STATUS, 32'd0, 32'd1);
  endtask

  // Every register, read back to back from the first hclk cycle after a reset
  // ends. Call it in the time step in which the reset pin rises, with the
  // design idle, so that STATUS and the counters stand still.
  task automatic check_after_reset(input string reset_name, input bit core_was_reset);
    logic [11:0] addresses[13] = '{REG_ID, REG_CONTROL, REG_GATHER_BASE_LO, REG_GATHER_BASE_HI, REG_BATCH_AGE,
                                   REG_STATUS, REG_PROBE_COUNT, REG_BUILD_COUNT, REG_KIND_DROP_COUNT,
                                   REG_SET_FULL_COUNT, REG_BEAT_DROP_COUNT, REG_RESP_ERROR_COUNT, REG_ROW_COUNT};
    logic [31:0] expected[13] = '{ID_VALUE, 32'd0, 32'd0, 32'd0, {24'd0, BATCH_AGE_RESET}, 32'd0,
                                  32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    int unsigned reset_end = ahb.hclk_cycle;
    int          ids[13];
    int          status;
    logic [31:0] data;

    if (!core_was_reset)
      expected = '{ID_VALUE, 32'd0, {gather_base[31:6], 6'd0}, {24'd0, gather_base[39:32]}, {24'd0, batch_age},
                   32'd0, probe_count, build_count, kind_drop_count, set_full_count, beat_drop_count,
                   resp_error_count, row_count};

    foreach (addresses[i])
      ids[i] = ahb.queue_transfer(1, 0, addresses[i], 32'd0);
    foreach (addresses[i]) begin
      ahb.wait_result(ids[i], status, data);
      if (i == 0 && ahb.last_address_cycle != reset_end + 2)
        fail($sformatf("%s reset: first read addressed in hclk cycle %0d, expected %0d",
                       reset_name, ahb.last_address_cycle, reset_end + 2));
      if (status != OKAY)
        fail($sformatf("%s reset: read of %h ended with status %0d", reset_name, addresses[i], status));
      else if (data !== expected[i])
        fail($sformatf("%s reset: read of %h gave %h, expected %h", reset_name, addresses[i], data, expected[i]));
    end
  endtask

  // Wait until every record is taken and every expected row and gather is seen
  task automatic wait_idle(input int unsigned limit = 20000);
    int unsigned start = cycle;
    int unsigned quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (source.empty() && expected_rows.size() == 0 && memory0.outstanding() == 0 && memory1.outstanding() == 0
          && memory0.stray_queue_id.size() == 0 && memory1.stray_queue_id.size() == 0 && !memory0.beat_valid
          && !memory1.beat_valid)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d records to send, %0d rows expected, %0d gathers owed, %0d and %0d bursts open",
                       limit, source.records.size(), expected_rows.size(), gathers_owed.size(),
                       memory0.outstanding(), memory1.outstanding()));
        finish_run();
      end
    end
    if (gathers_owed.size() != 0)
      fail($sformatf("%0d gathers never requested", gathers_owed.size()));
  endtask

  task automatic wait_records_taken();
    while (!source.empty())
      @(posedge clk);
  endtask

  // Memory knobs for both ports
  task automatic memory_latency(input int unsigned low, input int unsigned high);
    memory0.latency_min = low;
    memory0.latency_max = high;
    memory1.latency_min = low;
    memory1.latency_max = high;
  endtask

  task automatic memory_order(input int mode);
    memory0.order_mode = mode;
    memory1.order_mode = mode;
  endtask

  task automatic memory_arready(input int unsigned per_256);
    memory0.arready_per_256 = per_256;
    memory1.arready_per_256 = per_256;
  endtask

  task automatic memory_rvalid(input int unsigned per_256);
    memory0.rvalid_per_256 = per_256;
    memory1.rvalid_per_256 = per_256;
  endtask

  task automatic memory_reverse(input int unsigned per_256);
    memory0.reverse_per_256 = per_256;
    memory1.reverse_per_256 = per_256;
  endtask

  // Workload tables: keys with one, two and four build records, by slice
  logic [31:0] single_keys[8][$];
  logic [31:0] double_keys[8][$];
  logic [31:0] quad_keys[8][$];

  function automatic void plan_builds(int singles, int doubles, int quads);
    logic [31:0] key;
    for (int slice = 0; slice < 8; slice++) begin
      single_keys[slice].delete();
      double_keys[slice].delete();
      quad_keys[slice].delete();
    end
    for (int i = 0; i < singles; i++) begin
      key = build_key(fresh_bucket(i % 8));
      single_keys[i % 8].push_back(key);
      source.send(BUILD, key, random_row());
    end
    for (int i = 0; i < doubles; i++) begin
      key = build_key(fresh_bucket(i % 8));
      double_keys[i % 8].push_back(key);
      repeat (2) source.send(BUILD, key, random_row());
    end
    for (int i = 0; i < quads; i++) begin
      key = build_key(fresh_bucket(i % 8));
      quad_keys[i % 8].push_back(key);
      repeat (4) source.send(BUILD, key, random_row());
    end
  endfunction

  // Probes with about one match each, spread evenly over the slices
  function automatic void plan_probes(int count, int tlast_per_256 = 2);
    int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int i = 0; i < count; i++) begin
      int slice;
      int draw = $urandom_range(99);
      logic [31:0] key;
      if (i % 8 == 0)
        order.shuffle();
      slice = order[i % 8];
      if (draw < 22 || single_keys[slice].size() == 0)
        key = miss_key(slice);
      else if (draw < 85)
        key = single_keys[slice][$urandom_range(single_keys[slice].size() - 1)];
      else if (draw < 95 && double_keys[slice].size() != 0)
        key = double_keys[slice][$urandom_range(double_keys[slice].size() - 1)];
      else if (quad_keys[slice].size() != 0)
        key = quad_keys[slice][$urandom_range(quad_keys[slice].size() - 1)];
      else
        key = single_keys[slice][0];
      source.send(PROBE, key, random_row(), i == count - 1 || $urandom_range(255) < tlast_per_256);
    end
  endfunction

  // Tests
  task automatic test_workload();
    int probes = 3200;

    // Bursts come back whole, in the order in which their latency ends
    set_gather_base(40'h12_3456_7000);
    memory_latency(40, 80);
    memory_order(IN_ORDER);
    plan_builds(640, 64, 32);
    wait_records_taken();
    clocks(20);

    sink.open_window();
    plan_probes(probes, 0);
    wait_idle();
    begin
      real rate = sink.window_rate();
      $display("workload: %0d rows in %0d cycles, %0.3f matches per probe",
               sink.window_rows, sink.window_last - sink.window_first + 1, real'(matches_total) / real'(probes));
      $display("FIGURE throughput_pct %0.2f", 100.0 * rate);
    end

    // Beats of different bursts interleaved at random, while ROW_COUNT is
    // read. A read must count every row sent before its address phase and
    // none sent after its data phase.
    memory_order(RANDOM_ORDER);
    sink.open_window();
    plan_probes(1600, 0);
    begin
      bit done = 0;
      int reads = 0;
      fork
        begin
          wait_idle();
          done = 1;
        end
        while (!done) begin
          int unsigned sent_before = row_count;
          int          status;
          logic [31:0] data;
          int          id = ahb.queue_transfer(1, 0, REG_ROW_COUNT, 32'd0);
          ahb.wait_result(id, status, data);
          if (status != OKAY || data < sent_before || data > row_count)
            fail($sformatf("ROW_COUNT read %0d (status %0d) while %0d to %0d rows were sent", data, status, sent_before, row_count));
          reads++;
        end
      join
      $display("interleaved beats: %0d rows in %0d cycles, %0d reads of ROW_COUNT", sink.window_rows,
               sink.window_last - sink.window_first + 1, reads);
      $display("FIGURE interleaved_throughput_pct %0.2f", 100.0 * sink.window_rate());
    end
  endtask

  task automatic test_registers();
    int          status;
    logic [31:0] data;
    int          id[$];
    logic [11:0] unlisted[7] = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    // Values after reset
    check_configuration();
    check_counters();
    check_idle_status();

    // Sizes, unaligned byte addresses and unlisted words
    for (int size = 0; size < 3; size++) begin
      int one = ahb.queue_transfer(1, 0, REG_ID | 12'(size), 32'd0, 3'(size));
      ahb.wait_result(one, status, data);
      if (status != OKAY || data !== ID_VALUE)
        fail($sformatf("ID read with hsize %0d at %h gave %h", size, REG_ID | 12'(size), data));
    end
    foreach (unlisted[i]) begin
      write_register(unlisted[i], $urandom());
      ahb.read_check(unlisted[i], 32'd0);
    end

    // Writes land whole, and bits below 64 bytes read as zero
    write_register(REG_GATHER_BASE_LO, 32'hFFFF_FFFF);
    ahb.read_check(REG_GATHER_BASE_LO, 32'hFFFF_FFC0);
    write_register(REG_GATHER_BASE_HI, 32'hFFFF_FFFF);
    ahb.read_check(REG_GATHER_BASE_HI, 32'h0000_00FF, 32'h0000_00FF);
    write_register(REG_GATHER_BASE_LO, 32'h0000_0000);
    ahb.read_check(REG_GATHER_BASE_LO, 32'h0000_0000);
    write_register(REG_GATHER_BASE_HI, 32'h0000_0000);
    ahb.read_check(REG_GATHER_BASE_HI, 32'h0000_0000, 32'h0000_00FF);
    write_register(REG_GATHER_BASE_LO, 32'hA5A5_5A7F);
    ahb.read_check(REG_GATHER_BASE_LO, 32'hA5A5_5A40);
    write_register(REG_ID, 32'h0);
    ahb.read_check(REG_ID, ID_VALUE);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    check_idle_status();
    ahb.read_check(REG_CONTROL, 32'd0);

    // BATCH_AGE ignores zero
    set_batch_age(8'hA7);
    ahb.read_check(REG_BATCH_AGE, 32'h0000_00A7, 32'h0000_00FF);
    set_batch_age(8'h00);
    ahb.read_check(REG_BATCH_AGE, 32'h0000_00A7, 32'h0000_00FF);
    set_batch_age(8'h01);
    ahb.read_check(REG_BATCH_AGE, 32'h0000_0001, 32'h0000_00FF);
    set_batch_age(8'hFF);
    ahb.read_check(REG_BATCH_AGE, 32'h0000_00FF, 32'h0000_00FF);

    // Back-to-back transfers, mixed with a second slave that inserts wait states
    ahb.other_wait_max = 4;
    repeat (12) begin
      id.push_back(ahb.queue_transfer(0, 1, 12'($urandom), $urandom()));
      id.push_back(ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_0033));
      id.push_back(ahb.queue_transfer(0, 0, 12'($urandom), 32'd0));
      id.push_back(ahb.queue_transfer(1, 0, REG_BATCH_AGE, 32'd0));
      id.push_back(ahb.queue_transfer(1, 0, REG_ID, 32'd0, 3'd0, 2'b11));
      // IDLE and BUSY transfers carry nothing
      id.push_back(ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_0077, 3'd2, 2'b00));
      id.push_back(ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_0066, 3'd2, 2'b01));
      id.push_back(ahb.queue_transfer(1, 0, REG_BATCH_AGE, 32'd0));
    end
    for (int i = 0; i < id.size(); i++) begin
      ahb.wait_result(id[i], status, data);
      if (status != OKAY)
        fail($sformatf("pipelined transfer %0d ended with status %0d", i, status));
      if (i % 8 == 3 || i % 8 == 7)
        if (data[7:0] !== 8'h33)
          fail($sformatf("pipelined read of BATCH_AGE gave %h", data));
      if (i % 8 == 4 && data !== ID_VALUE)
        fail($sformatf("pipelined read of ID gave %h", data));
    end
    batch_age = 8'h33;
    ahb.other_wait_max = 3;

    // A transfer whose address phase sits through another slave's wait
    // states is taken once, when hready rises
    begin
      int unsigned held_before = ahb.held_address_cycles;
      int          other;
      int          write_id;
      int          read_id;
      ahb.other_wait_exact = 6;
      other = ahb.queue_transfer(0, 1, 12'($urandom), $urandom());
      write_id = ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_003C);
      other = ahb.queue_transfer(0, 0, 12'($urandom), 32'd0);
      read_id = ahb.queue_transfer(1, 0, REG_BATCH_AGE, 32'd0);
      ahb.wait_result(write_id, status, data);
      if (status != OKAY)
        fail($sformatf("write behind another slave's wait states ended with status %0d", status));
      ahb.wait_result(read_id, status, data);
      if (status != OKAY || data[7:0] !== 8'h3C)
        fail($sformatf("read behind another slave's wait states gave %h (status %0d)", data, status));
      if (ahb.held_address_cycles - held_before < 12)
        fail("no address phase waited through another slave's wait states");
      ahb.other_wait_exact = -1;
      batch_age = 8'h3C;
    end

    // GATHER_BASE reaches araddr, with a wrap at 2**40
    set_gather_base(40'hFF_FFFF_F000);
    check_configuration();
    plan_builds(48, 8, 4);
    plan_probes(200, 4);
    wait_idle();
    set_gather_base(40'h00_0000_0040 + (40'($urandom) << 6));
    plan_probes(200, 4);
    wait_idle();

    // GATHER_BASE written while bursts wait for arready
    test_base_change(1);
    test_base_change(0);

    // Counters clear on request
    check_counters();
    write_register(REG_CONTROL, 32'h0000_0002);
    clear_counters();
    check_counters();
    check_configuration();
  endtask

  task automatic test_core_reset();
    int          status;
    logic [31:0] data;
    int          id;
    logic [31:0] kept_key;

    // Mid-traffic reset
    set_gather_base(40'h00_8000_0000);
    set_batch_age(8'd20);
    memory_latency(30, 60);
    memory_order(RANDOM_ORDER);
    plan_builds(200, 16, 8);
    plan_probes(600, 4);
    while (sink.rows < 150)
      @(posedge clk);
    kept_key = single_keys[0][0];
    fork
      core_reset(6);
      begin
        @(negedge rst_n);
        source.flush();
      end
    join
    check_after_reset("core", 1);
    forget_buckets();
    clocks(4);
    check_configuration();
    check_counters();
    check_idle_status();

    // The table is empty after the reset
    for (int slice = 0; slice < 8; slice++)
      foreach (single_keys[slice][i])
        if (i < 8)
          source.send(PROBE, single_keys[slice][i], random_row());
    wait_idle();
    check_counters();

    // A write across a one-cycle reset pulse either ends in ERROR and has no
    // effect, or is carried out once the core is back and ends OKAY
    for (int delay = 0; delay < 4; delay++) begin
      bit pending;
      int follow;
      id = ahb.queue_transfer(1, 1, REG_GATHER_BASE_LO, 32'hDEAD_BE40);
      follow = ahb.queue_transfer(1, 0, REG_GATHER_BASE_LO, 32'd0);
      while (!(ahb.data_valid && ahb.data_phase.id == id))
        @(posedge hclk);
      repeat (delay) @(posedge clk);
      #(clk_period_ns * 0.37);
      pending = !ahb.results.exists(id);
      rst_n = 0;
      @(posedge clk);
      #(clk_period_ns * 0.21);
      rst_n = 1;
      ahb.wait_result(id, status, data);
      if (pending && status == OKAY)
        gather_base[31:0] = 32'hDEAD_BE40;
      else if (pending && status != ERROR)
        fail($sformatf("write across a core reset (delay %0d) ended with status %0d", delay, status));
      if (!pending)
        $display("core reset %0d came after the write completed", delay);
      if (!pending && delay == 0)
        fail("the core reset did not meet the write in flight");

      // The read behind it shows whether the write took effect
      ahb.wait_result(follow, status, data);
      if (pending && (status != OKAY || data !== gather_base[31:0]))
        fail($sformatf("read behind a write across a core reset pulse gave %h with status %0d, expected %h",
                       data, status, gather_base[31:0]));
      clocks(40);
      check_configuration();
    end

    // A read across a core reset ends in ERROR, or in OKAY with its data
    id = ahb.queue_transfer(1, 0, REG_ID, 32'd0);
    while (!(ahb.data_valid && ahb.data_phase.id == id))
      @(posedge hclk);
    core_reset(3);
    ahb.wait_result(id, status, data);
    if (status == OKAY && data !== ID_VALUE)
      fail($sformatf("read across a core reset ended OKAY with %h", data));
    else if (status != OKAY && status != ERROR)
      fail($sformatf("read across a core reset ended with status %0d", status));

    // Accesses during a long reset end in ERROR and change nothing
    fork
      begin
        core_reset(120);
        check_after_reset("long core", 1);
      end
      begin
        int unsigned idle_before = ahb.idle_after_error;
        int          idle;
        clocks(8);
        id = ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_0099);
        idle = ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_0077, 3'd2, 2'b00);
        ahb.wait_result(id, status, data);
        if (status != ERROR)
          fail($sformatf("write during core reset ended with status %0d", status));
        ahb.wait_result(idle, status, data);
        if (ahb.idle_after_error == idle_before)
          fail("no IDLE transfer followed the ERROR");
        ahb.read(REG_ID, data, status);
        if (status != ERROR)
          fail($sformatf("read during core reset ended with status %0d", status));
      end
    join

    // A record and an access in the first cycle after the reset
    fork
      core_reset(50);
      begin
        while (rst_n)
          @(posedge clk);
        source.send(BUILD, kept_key, 28'h0ABCDEF);
        while (!rst_n)
          @(posedge hclk);
        ahb.write(REG_BATCH_AGE, 32'h0000_0055, status);
        if (status != OKAY)
          fail($sformatf("write in the first cycle after the core reset ended with status %0d", status));
        else
          batch_age = 8'h55;
      end
    join
    source.send(PROBE, kept_key, 28'h1234567, 1);
    wait_idle();
    if (row_count != 1)
      fail($sformatf("record taken after the reset gave %0d rows, expected 1", row_count));
    check_configuration();
    check_counters();

    // Traffic after the reset
    plan_builds(100, 8, 4);
    plan_probes(300, 4);
    wait_idle();
    test_short_core_resets();
  endtask

  // Time of the hclk edge that takes the address phase of a transfer
  task automatic wait_address_phase(input int id, output realtime edge_time);
    do begin
      @(posedge hclk);
      edge_time = $realtime;
      #(hclk_period_ns * 0.01);
    end while (!(ahb.data_valid && ahb.data_phase.id == id));
  endtask

  // A write that met a core reset has either ended in ERROR and left the
  // reset value, or ended OKAY and left the written value. The register is
  // read back, and the model takes what was read.
  task automatic check_write_outcome(input string what, input logic [11:0] address, input logic [31:0] value,
                                     input int status, output bit consistent);
    logic [31:0] mask = address == REG_BATCH_AGE ? 32'h0000_00FF : 32'hFFFF_FFC0;
    logic [31:0] reset_value = address == REG_BATCH_AGE ? {24'd0, BATCH_AGE_RESET} : 32'd0;
    logic [31:0] data;
    int          read_status;

    consistent = 0;
    ahb.read(address, data, read_status);
    data &= mask;
    if (read_status != OKAY)
      fail($sformatf("%s: read back ended with status %0d", what, read_status));
    else if (status == ERROR && data !== reset_value)
      fail($sformatf("%s: ERROR, but %h reads %h, expected %h", what, address, data, reset_value));
    else if (status == OKAY && data !== (value & mask))
      fail($sformatf("%s: OKAY, but %h reads %h, expected %h", what, address, data, value & mask));
    else if (status != OKAY && status != ERROR)
      fail($sformatf("%s: ended with status %0d", what, status));
    else
      consistent = 1;
    if (read_status == OKAY && address == REG_BATCH_AGE)
      batch_age = data[7:0];
    else if (read_status == OKAY)
      gather_base[31:0] = data;
  endtask

  // Core resets of one or two clk cycles close to a write of GATHER_BASE_LO
  task automatic test_short_core_resets();
    real         offsets[3] = '{0.05, 0.18, 0.30};
    real         late_offsets[3] = '{1.0, 1.25, 1.5};
    realtime     edge_time;
    realtime     start;
    realtime     rise;
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    int          id;
    bit          consistent;

    // rst_n falls just after the edge that takes the write
    foreach (offsets[i]) begin
      value = {26'($urandom) | 26'h1, 6'd0};
      id = ahb.queue_transfer(1, 1, REG_GATHER_BASE_LO, value);
      wait_address_phase(id, edge_time);
      #(edge_time + offsets[i] * hclk_period_ns - $realtime);
      rst_n = 0;
      #0.955;
      rst_n = 1;
      ahb.wait_result(id, status, data);
      check_write_outcome($sformatf("write with rst_n low for 955 ps from %0.2f hclk after its address phase", offsets[i]),
                          REG_GATHER_BASE_LO, value, status, consistent);
      clocks(40);
    end

    // The write waits behind a read, and rst_n falls once it is taken
    foreach (late_offsets[i]) begin
      int          read_id;
      int unsigned rows_before = row_count;
      value = {26'($urandom) | 26'h1, 6'd0};
      read_id = ahb.queue_transfer(1, 0, REG_ROW_COUNT, 32'd0);
      id = ahb.queue_transfer(1, 1, REG_GATHER_BASE_LO, value);
      wait_address_phase(id, edge_time);
      #(edge_time + late_offsets[i] * hclk_period_ns - $realtime);
      rst_n = 0;
      #1.893;
      rst_n = 1;
      ahb.wait_result(read_id, status, data);
      if (status != OKAY || data !== rows_before)
        fail($sformatf("read of ROW_COUNT ahead of a write gave %h with status %0d", data, status));
      ahb.wait_result(id, status, data);
      check_write_outcome($sformatf("write behind a read with rst_n low for 1893 ps from %0.2f hclk after its address phase",
                                    late_offsets[i]), REG_GATHER_BASE_LO, value, status, consistent);
      clocks(40);
    end

    // A one-cycle pulse ends just before the address phase, between two
    // hclk edges, so the write is the first access after the reset
    foreach (offsets[i]) begin
      real ended;
      value = {26'($urandom) | 26'h1, 6'd0};
      @(posedge hclk);
      start = $realtime;
      #(hclk_period_ns * 0.5);
      id = ahb.queue_transfer(1, 1, REG_GATHER_BASE_LO, value);
      rise = start + (2.0 - offsets[i]) * hclk_period_ns;
      #(rise - clk_period_ns - $realtime);
      rst_n = 0;
      #(clk_period_ns);
      rst_n = 1;
      wait_address_phase(id, edge_time);
      if (edge_time - start > 2.1 * hclk_period_ns)
        fail("write after a reset pulse: the address phase came late");
      ahb.wait_result(id, status, data);
      ended = ($realtime - rise) / hclk_period_ns;
      $display("write %0.2f hclk after a reset pulse ended with status %0d after %0.1f hclk cycles",
               offsets[i], status, ended);
      if (status != OKAY)
        fail($sformatf("write %0.2f hclk after a one-cycle reset pulse ended with status %0d", offsets[i], status));
      else if (ended > 30.0)
        fail($sformatf("write %0.2f hclk after a one-cycle reset pulse ended %0.1f hclk cycles after rst_n rose",
                       offsets[i], ended));
      check_write_outcome($sformatf("write %0.2f hclk after a one-cycle reset pulse", offsets[i]),
                          REG_GATHER_BASE_LO, value, status, consistent);
      clocks(40);
    end
  endtask

  // Outcome of a lone write against the start and length of a core reset,
  // one character per case (O for OKAY, E for ERROR). The times from the
  // address phase to the rise of rst_n split the two outcomes.
  task automatic test_core_reset_window();
    logic [11:0] addresses[2] = '{REG_BATCH_AGE, REG_GATHER_BASE_LO};
    real         first_error = 1.0e9;
    real         last_okay = -1.0e9;
    int          okay_cases = 0;
    int          error_cases = 0;
    int          mixed_cases = 0;

    foreach (addresses[a]) begin
      string name = addresses[a] == REG_BATCH_AGE ? "BATCH_AGE" : "GATHER_BASE_LO";
      for (int low = 1; low <= 12; low++) begin
        string outcomes = "";
        for (int step = -20; step <= 30; step++) begin
          real         offset = step / 10.0;
          real         span = offset + low * clk_period_ns / hclk_period_ns;
          realtime     start;
          realtime     edge_time;
          logic [31:0] value;
          logic [31:0] data;
          int          status;
          int          id;
          bit          consistent;

          if (addresses[a] == REG_BATCH_AGE)
            value = {24'($urandom), 8'($urandom_range(255, 49))};
          else
            value = {26'($urandom) | 26'h1, 6'd0};

          // The write is taken at start + 4 hclk, and rst_n falls from start + 2 hclk on
          @(posedge hclk);
          start = $realtime;
          fork
            begin
              #(hclk_period_ns * 2.5);
              id = ahb.queue_transfer(1, 1, addresses[a], value);
              wait_address_phase(id, edge_time);
            end
            begin
              #(hclk_period_ns * (4.0 + offset));
              rst_n = 0;
              #(clk_period_ns * low);
              rst_n = 1;
            end
          join
          if (edge_time - start > 4.1 * hclk_period_ns)
            fail($sformatf("reset window: %s write taken late", name));
          ahb.wait_result(id, status, data);
          check_write_outcome($sformatf("%s write, rst_n low %0d clk from %0.1f hclk", name, low, offset),
                              addresses[a], value, status, consistent);
          if (!consistent)
            mixed_cases++;
          if (status == OKAY) begin
            okay_cases++;
            outcomes = {outcomes, "O"};
            if (span > last_okay)
              last_okay = span;
          end else begin
            error_cases++;
            outcomes = {outcomes, "E"};
            if (span < first_error)
              first_error = span;
          end
          clocks(10);
        end
        $display("reset window %-14s low %2d clk, rst_n falls -2.0 to +3.0 hclk: %s", name, low, outcomes);
      end
    end
    $display("reset window: %0d OKAY and %0d ERROR, %0d with the wrong effect", okay_cases, error_cases, mixed_cases);
    $display("reset window: every write OKAY with rst_n rising less than %0.2f hclk after the address phase", first_error);
    $display("reset window: every write ERROR with rst_n rising more than %0.2f hclk after the address phase", last_okay);
  endtask

  // A read whose address phase is in the first cycle after hresetn rises
  task automatic read_after_fabric_reset(input logic [11:0] address, output logic [31:0] data, output int status);
    int id = ahb.queue_transfer(1, 0, address, 32'd0);
    ahb.wait_result(id, status, data);
    if (ahb.last_address_cycle != ahb.fabric_reset_end_cycle + 2)
      fail($sformatf("the read of %h after the fabric reset was not addressed in its first cycle (hclk %0d, reset until %0d)",
                     address, ahb.last_address_cycle, ahb.fabric_reset_end_cycle));
  endtask

  task automatic test_fabric_reset();
    int          status;
    logic [31:0] data;
    int          id;
    logic [31:0] old_value;
    logic [31:0] new_value;

    memory_latency(20, 60);
    memory_order(RANDOM_ORDER);
    plan_builds(300, 16, 8);
    wait_records_taken();

    // Fabric resets during writes of GATHER_BASE. The read after each one is
    // the first access after the reset, and a gather then shows that the
    // core uses the value read back, old or new but never a mix.
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic [11:0] address = attempt % 2 ? REG_GATHER_BASE_HI : REG_GATHER_BASE_LO;
      logic [31:0] mask = attempt % 2 ? 32'h0000_00FF : 32'hFFFF_FFC0;
      logic [31:0] key;
      for (int i = 0; i < 200; i++)
        source.send(i % 3 == 0 ? BUILD : PROBE, i % 3 == 0 ? build_key(fresh_bucket()) : miss_key(), random_row());
      old_value = attempt % 2 ? {24'd0, gather_base[39:32]} : {gather_base[31:6], 6'd0};
      new_value = ~old_value & mask;
      id = ahb.queue_transfer(1, 1, address, new_value);
      while (!(ahb.data_valid && ahb.data_phase.id == id))
        @(posedge hclk);
      repeat (attempt) @(posedge hclk);
      #(hclk_period_ns * 0.4);
      hresetn = 0;
      ahb.wait_result(id, status, data);
      if (status == OKAY)
        $display("fabric reset %0d came after the write completed", attempt);
      repeat (2 + attempt % 3) @(posedge hclk);
      #(hclk_period_ns * 0.3);
      hresetn = 1;
      read_after_fabric_reset(address, data, status);
      data = data & mask;
      if (status != OKAY)
        fail($sformatf("read after a fabric reset ended with status %0d", status));
      else if (data !== old_value && data !== new_value)
        fail($sformatf("write cut by a fabric reset left %h, neither %h nor %h", data, old_value, new_value));
      else if (attempt % 2)
        gather_base[39:32] = data[7:0];
      else
        gather_base[31:0] = data;
      key = build_key(fresh_bucket());
      source.send(BUILD, key, random_row());
      source.send(PROBE, key, random_row(), 1);
      wait_idle();
    end

    // A read cut by a fabric reset, with full traffic
    plan_probes(400, 4);
    id = ahb.queue_transfer(1, 0, REG_PROBE_COUNT, 32'd0);
    while (!(ahb.data_valid && ahb.data_phase.id == id))
      @(posedge hclk);
    #(hclk_period_ns * 0.6);
    hresetn = 0;
    repeat (8) @(posedge hclk);
    #(hclk_period_ns * 0.1);
    hresetn = 1;

    // An access in the first cycle after the reset ends
    read_after_fabric_reset(REG_BATCH_AGE, data, status);
    if (status != OKAY || data[7:0] !== batch_age)
      fail($sformatf("read in the first cycle after a fabric reset gave %h with status %0d", data, status));
    ahb.write(REG_BATCH_AGE, 32'h0000_0011, status);
    if (status != OKAY)
      fail($sformatf("write in the first cycle after a fabric reset ended with status %0d", status));
    batch_age = 8'h11;
    ahb.read_check(REG_BATCH_AGE, 32'h0000_0011, 32'h0000_00FF);

    // A new fabric reset just after a transfer was taken in the first cycle
    // after the release. The slave must not carry the taken transfer into
    // the new reset, so the outputs are idle from its first edge.
    @(posedge hclk);
    #(hclk_period_ns * 0.4);
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #(hclk_period_ns * 0.3);
    hresetn = 1;
    id = ahb.queue_transfer(1, 0, REG_ID, 32'd0);
    repeat (2) @(posedge hclk);
    #(hclk_period_ns * 0.4);
    if (!(ahb.data_valid && ahb.data_phase.id == id && ahb.data_address_cycle == ahb.fabric_reset_end_cycle + 2))
      fail("fabric reset after an early transfer: the read of ID was not taken in the first cycle after the release");
    hresetn = 0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge hclk);
      #(hclk_period_ns * 0.2);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
        fail($sformatf("fabric reset after an early transfer: hreadyout %b hresp %b hrdata %h at edge %0d of the reset",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata, edge_index));
    end
    ahb.wait_result(id, status, data);
    if (status != ABORTED)
      fail($sformatf("fabric reset after an early transfer: the read of ID ended with status %0d", status));
    #(hclk_period_ns * 0.1);
    hresetn = 1;
    read_after_fabric_reset(REG_ID, data, status);
    if (status != OKAY || data !== ID_VALUE)
      fail($sformatf("read in the first cycle after a fabric reset gave %h with status %0d", data, status));

    // A write of BATCH_AGE cut by a fabric reset, with full traffic
    plan_probes(400, 4);
    for (int attempt = 0; attempt < 6; attempt++) begin
      old_value = {24'd0, batch_age};
      new_value = {24'd0, 8'(~batch_age | 8'h01)};
      id = ahb.queue_transfer(1, 1, REG_BATCH_AGE, new_value);
      while (!(ahb.data_valid && ahb.data_phase.id == id))
        @(posedge hclk);
      repeat (attempt * 2) @(posedge hclk);
      #(hclk_period_ns * 0.7);
      hresetn = 0;
      repeat (3) @(posedge hclk);
      #(hclk_period_ns * 0.3);
      hresetn = 1;
      read_after_fabric_reset(REG_BATCH_AGE, data, status);
      if (status != OKAY)
        fail($sformatf("read after a fabric reset ended with status %0d", status));
      else if (data[7:0] !== old_value[7:0] && data[7:0] !== new_value[7:0])
        fail($sformatf("BATCH_AGE write cut by a fabric reset left %h", data));
      else
        batch_age = data[7:0];
    end
    wait_idle();
    check_configuration();

    // A fabric reset at rest keeps the core's configuration and counters
    @(posedge hclk);
    #(hclk_period_ns * 0.4);
    hresetn = 0;
    repeat (4) @(posedge hclk);
    #(hclk_period_ns * 0.3);
    hresetn = 1;
    check_after_reset("fabric", 0);
  endtask

  task automatic test_backpressure();
    int status;
    logic [31:0] data;

    memory_latency(20, 50);
    memory_order(RANDOM_ORDER);
    plan_builds(400, 32, 16);
    wait_records_taken();

    // Long back-pressure on the joined rows
    sink.hold_low = 1;
    plan_probes(500, 4);
    clocks(1500);
    ahb.read(REG_STATUS, data, status);
    if (status != OKAY || data[0] !== 1'b1)
      fail($sformatf("STATUS.BUSY not set while rows wait (status %0d, data %h)", status, data));
    sink.hold_low = 0;
    wait_idle();

    // arready low for 200 cycles, then random
    memory0.arready_low_from = cycle;
    memory0.arready_low_until = cycle + 200;
    memory1.arready_low_from = cycle;
    memory1.arready_low_until = cycle + 200;
    plan_probes(500, 4);
    clocks(100);
    if (memory0.outstanding() != 0 || memory1.outstanding() != 0)
      fail("a request was taken while arready was low");
    wait_idle();
    memory_arready(90);
    sink.ready_per_256 = 140;
    plan_probes(600, 4);
    wait_idle();

    // The order queue stays nearly full for more than a lap. Single-match
    // probes take every slot while the sink is held, and then the sink takes
    // a row every other cycle while the input waits. The slices are shuffled
    // in every group of eight, so that entries 128 apart differ.
    memory_arready(256);
    sink.hold_low = 1;
    begin
      int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
      for (int i = 0; i < 1100; i++) begin
        if (i % 8 == 0)
          order.shuffle();
        source.send(PROBE, single_keys[order[i % 8]][(i / 8) % single_keys[order[i % 8]].size()], random_row());
      end
    end
    clocks(700);
    sink.ready_per_256 = 128;
    sink.hold_low = 0;
    wait_idle();

    // Short gaps everywhere
    memory_arready(200);
    memory_rvalid(150);
    sink.ready_per_256 = 60;
    source.valid_per_256 = 180;
    plan_probes(400, 8);
    clocks(300);
    sink.hold_low = 1;
    clocks(400);
    sink.hold_low = 0;
    wait_idle();
  endtask

  task automatic test_errors();
    logic [31:0] key;
    logic [10:0] bucket;

    hj_ref_model::error_per_256 = 48;
    memory_latency(10, 40);
    memory_order(RANDOM_ORDER);
    memory_reverse(64);
    memory0.stray_per_256 = 12;
    memory1.stray_per_256 = 12;
    memory0.duplicate_per_256 = 24;
    memory1.duplicate_per_256 = 24;

    // Builds into full sets, and unknown kinds among the records
    plan_builds(300, 24, 16);
    for (int i = 0; i < 24; i++) begin
      bucket = fresh_bucket();
      key = build_key(bucket);
      repeat (5 + i % 3) source.send(BUILD, key, random_row());
      source.send(BUILD, key_for(bucket[10:8], bucket[7:0], 21'($urandom) | 21'h0F_0000), random_row());
      source.send(PROBE, key, random_row());
      source.send(unknown_kind(), key, random_row(), i % 5 == 0);
    end
    plan_probes(800, 4);
    for (int i = 0; i < 60; i++)
      source.send(unknown_kind(), $urandom(), random_row(), i % 7 == 0);
    plan_probes(300, 4);
    wait_idle();
    check_counters();

    // Beats for slots that wait for nothing
    memory0.stray_per_256 = 0;
    memory1.stray_per_256 = 0;
    repeat (20) begin
      memory0.queue_stray(1);
      memory1.queue_stray(1);
    end
    wait_idle();
    check_counters();

    // Counters clear, then count again
    write_register(REG_CONTROL, 32'h0000_0002);
    clear_counters();
    check_counters();
    plan_probes(200, 4);
    wait_idle();
    check_counters();
    test_duplicate_beats();
  endtask

  task automatic test_clustered();
    logic [31:0] key;

    test_pair_credits();
    memory_latency(20, 50);
    memory_order(RANDOM_ORDER);
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        set_batch_age(8'd2);
      forget_buckets();
      plan_builds(64, 8, 16);
      wait_records_taken();
      for (int run = 0; run < 8; run++) begin
        int slice = (run * 5 + round) % 8;
        key = quad_keys[slice][run % quad_keys[slice].size()];
        for (int i = 0; i < 16 + run * 2; i++)
          source.send(PROBE, key, random_row(), round == 1 && i == 7);
        plan_probes(24, 2);
      end
      // Two slices at once, then one match keys between
      for (int i = 0; i < 40; i++) begin
        source.send(PROBE, quad_keys[1][0], random_row());
        source.send(PROBE, quad_keys[6][0], random_row());
      end
      wait_idle();
      write_register(REG_CONTROL, 32'h0000_0001);
      clear_table();
    end
    check_counters();
    test_slot_wrap();
  endtask

  task automatic test_interleave();
    logic [31:0] key;

    test_order_across_slices();
    test_write_buffer();

    // A slice full of completed rows drains while first beats arrive ahead of second beats
    memory_latency(10, 30);
    memory_order(FIRST_BEATS_FIRST);
    memory0.group_size = 48;
    memory0.group_wait = 60;
    memory1.group_size = 48;
    memory1.group_wait = 60;
    plan_builds(200, 16, 32);
    wait_records_taken();
    for (int round = 0; round < 3; round++) begin
      sink.hold_low = 1;
      for (int i = 0; i < 16; i++)
        source.send(PROBE, quad_keys[1][i % quad_keys[1].size()], random_row());
      plan_probes(300, 2);
      clocks(600);
      sink.hold_low = 0;
      wait_idle();
    end

    // Four-match probes over every slice
    memory_order(IN_ORDER);
    memory_latency(30, 30);
    sink.open_window();
    begin
      int order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
      for (int i = 0; i < 400; i++) begin
        int slice;
        if (i % 8 == 0)
          order.shuffle();
        slice = order[i % 8];
        key = quad_keys[slice][$urandom_range(quad_keys[slice].size() - 1)];
        source.send(PROBE, key, random_row());
      end
    end
    wait_idle();
    $display("four-match probes: %0d rows in %0d cycles", sink.window_rows, sink.window_last - sink.window_first + 1);
    $display("FIGURE four_match_rows_per_cycle %0.3f", sink.window_rate());
    test_single_match_rate();
  endtask

  task automatic test_descending();
    logic [31:0] keys[$];
    logic [31:0] key;
    int          count = 1600;

    test_merger_fairness();
    memory_latency(40, 80);
    memory_order(RANDOM_ORDER);
    for (int i = 0; i < count; i++) begin
      // One page lower for every probe, with the slices taken in turn
      logic [27:0] row = {21'(21'd4000 - 21'(i)), 7'($urandom)};
      key = build_key(fresh_bucket(i % 8));
      keys.push_back(key);
      source.send(BUILD, key, row);
    end
    wait_records_taken();
    clocks(20);
    sink.open_window();
    foreach (keys[i])
      source.send(PROBE, keys[i], random_row(), i == count - 1);
    wait_idle();
    $display("descending pages: %0d rows in %0d cycles", sink.window_rows, sink.window_last - sink.window_first + 1);
    $display("FIGURE descending_throughput_pct %0.2f", 100.0 * sink.window_rate());
  endtask

  task automatic test_clear();
    logic [31:0] old_keys[$];
    logic [31:0] new_keys[$];
    logic [31:0] key;
    logic [31:0] overlay;
    logic [31:0] union_key;
    int          status;
    int          id;

    test_clear_behind_stall();
    memory_latency(20, 40);
    memory_order(RANDOM_ORDER);

    // Keys A and B share a set and no bit, and A | B falls into that set too
    key = 0;
    overlay = 0;
    union_key = 0;
    for (int tries = 0; tries < 400000; tries++) begin
      logic [31:0] a = key_for(3'd0, 8'd0, 21'($urandom_range(21'h0F_FFFF)));
      logic [31:0] b = key_for(3'd0, 8'd0, 21'($urandom_range(21'h0F_FFFF)));
      if ((a & b) == 0 && bucket_of(a | b) == 11'd0 && a != 0 && b != 0) begin
        key = a;
        overlay = b;
        union_key = a | b;
        break;
      end
    end
    if (union_key == 0)
      fail("no key pair found for the overwrite case");
    bucket_used[0] = 1;

    // Build, probe, clear
    for (int i = 0; i < 120; i++) begin
      logic [31:0] k = build_key(fresh_bucket(i % 8));
      old_keys.push_back(k);
      source.send(BUILD, k, random_row());
    end
    source.send(BUILD, key, random_row());
    foreach (old_keys[i])
      source.send(PROBE, old_keys[i], random_row());
    source.send(PROBE, key, random_row(), 1);
    wait_idle();
    write_register(REG_CONTROL, 32'h0000_0001);
    clear_table();

    // Other keys into the same sets
    foreach (old_keys[i]) begin
      logic [31:0] product = product_of(old_keys[i]);
      logic [20:0] low = (product[20:0] ^ 21'($urandom_range(1023, 1))) & 21'h0F_FFFF;
      logic [31:0] k = key_for(product[31:29], product[28:21], low);
      new_keys.push_back(k);
      source.send(BUILD, k, random_row());
    end
    source.send(BUILD, overlay, random_row());
    foreach (old_keys[i]) begin
      source.send(PROBE, old_keys[i], random_row());
      source.send(PROBE, new_keys[i], random_row());
    end
    source.send(PROBE, key, random_row());
    source.send(PROBE, overlay, random_row());
    source.send(PROBE, union_key, random_row(), 1);
    wait_idle();

    // Clear with records in flight: probes of old keys up to the write, neutral records during it
    for (int round = 0; round < 4; round++) begin
      int unsigned last_dependent = source.accepted + source.records.size() + new_keys.size();
      foreach (new_keys[i])
        source.send(PROBE, new_keys[i], random_row());
      for (int i = 0; i < 400; i++)
        source.send(i % 5 == 4 ? unknown_kind() : PROBE, miss_key(), random_row());
      while (source.accepted < last_dependent + round * 20)
        @(posedge clk);
      id = ahb.queue_transfer(1, 1, REG_CONTROL, 32'h0000_0001 | 32'($urandom) & 32'hFFFF_FFFC);
      begin
        logic [31:0] ignored;
        ahb.wait_result(id, status, ignored);
      end
      if (status != OKAY)
        fail($sformatf("clear ended with status %0d", status));
      clear_table();
      foreach (new_keys[i])
        source.send(PROBE, new_keys[i], random_row());
      foreach (new_keys[i])
        source.send(BUILD, new_keys[i], random_row());
      wait_idle();
    end
    check_counters();

    // Every set of every slice: four ways and a fifth build that finds the set full
    write_register(REG_CONTROL, 32'h0000_0001);
    clear_table();
    for (int round = 0; round < 5; round++)
      for (int index = 0; index < 2048; index++)
        source.send(BUILD, sweep_key(11'(index), round), random_row());
    for (int index = 0; index < 2048; index++) begin
      source.send(PROBE, sweep_key(11'(index), 3), random_row());
      source.send(PROBE, sweep_key(11'(index), 4), random_row());
    end
    wait_idle(40000);
    check_counters();

    // Then a clear, and four ways again over other keys
    write_register(REG_CONTROL, 32'h0000_0001);
    clear_table();
    for (int round = 8; round < 12; round++)
      for (int index = 0; index < 2048; index++)
        source.send(BUILD, sweep_key(11'(index), round), random_row());
    for (int index = 0; index < 2048; index++) begin
      source.send(PROBE, sweep_key(11'(index), 11), random_row());
      source.send(PROBE, sweep_key(11'(index), 3), random_row());
    end
    wait_idle(40000);
  endtask

  // Consecutive indices fall into different slices, so that probes of the sweep keep every slice busy
  function automatic logic [31:0] sweep_key(logic [10:0] index, int round);
    return key_for(index[2:0], index[10:3], {1'b0, 4'(round), 5'd0, index});
  endfunction

  task automatic test_stall();
    int unsigned start;

    memory_latency(10, 20);
    memory_order(IN_ORDER);
    plan_builds(64, 0, 0);
    wait_records_taken();

    // Stream stops mid-batch without tlast, at the reset value and at the largest age
    for (int round = 0; round < 3; round++) begin
      if (round == 1)
        set_batch_age(8'd255);
      if (round == 2) begin
        core_reset(4);
        check_after_reset("core", 1);
        forget_buckets();
        clocks(4);
        plan_builds(64, 0, 0);
        wait_records_taken();
      end
      for (int i = 0; i < 3; i++)
        source.send(PROBE, single_keys[i][0], random_row());
      wait_records_taken();
      start = cycle;
      wait_idle(3000);

      // The batch closes by age, and the merger waits at most that long for a second run
      $display("rows after a stall with BATCH_AGE %0d: %0d cycles", batch_age, sink.last_row_cycle - start);
      if (sink.last_row_cycle - start > 2 * batch_age + 200)
        fail($sformatf("rows after a stall took %0d cycles with BATCH_AGE %0d", sink.last_row_cycle - start, batch_age));
    end

    // tlast on a record of unknown kind closes the batches
    set_batch_age(8'd255);
    for (int i = 0; i < 3; i++)
      source.send(PROBE, single_keys[i + 3][0], random_row());
    source.send(unknown_kind(), miss_key(), random_row(), 1);
    wait_records_taken();
    start = cycle;
    wait_idle(3000);
    $display("rows after tlast on an unknown kind: %0d cycles", sink.last_row_cycle - start);
    if (sink.last_row_cycle - start > 255 + 200)
      fail($sformatf("tlast on an unknown kind did not close the batches (%0d cycles)", sink.last_row_cycle - start));

    // tlast on a build record that finds its set full
    for (int i = 0; i < 2; i++)
      source.send(PROBE, single_keys[i + 5][0], random_row());
    begin
      logic [10:0] bucket = fresh_bucket();
      logic [31:0] full_key = build_key(bucket);
      repeat (4) source.send(BUILD, full_key, random_row());
      wait_idle(3000);
      source.send(PROBE, single_keys[7][0], random_row());
      source.send(BUILD, full_key, random_row(), 1);
    end
    wait_records_taken();
    start = cycle;
    wait_idle(3000);
    if (sink.last_row_cycle - start > 255 + 200)
      fail($sformatf("tlast on a dropped build did not close the batches (%0d cycles)", sink.last_row_cycle - start));
    check_counters();

    // The protocol check's cases: a lone probe, and a busy input behind a slice that waits for its batch age
    set_batch_age(8'd48);
    test_lone_probe(0);
    test_lone_probe(1);
    test_busy_input(8'd48);
    test_busy_input(8'd255);
    test_age_lowered();
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 6; phase++) begin
      int draw = $urandom_range(9);
      memory_latency($urandom_range(2, 30), $urandom_range(30, 140));
      memory_order($urandom_range(FIRST_BEATS_FIRST));
      memory_arready($urandom_range(256, 64));
      memory_rvalid($urandom_range(256, 100));
      memory_reverse($urandom_range(100));
      memory0.group_size = $urandom_range(4, 40);
      memory1.group_size = $urandom_range(4, 40);
      memory0.stray_per_256 = $urandom_range(8);
      memory1.stray_per_256 = $urandom_range(8);
      memory0.duplicate_per_256 = $urandom_range(16);
      memory1.duplicate_per_256 = $urandom_range(16);
      hj_ref_model::error_per_256 = $urandom_range(40);
      sink.ready_per_256 = $urandom_range(256, 64);
      source.valid_per_256 = $urandom_range(256, 128);
      if (draw < 3)
        set_batch_age(8'($urandom_range(255, 1)));
      if (draw == 4)
        set_gather_base({8'($urandom), 32'($urandom)});
      forget_buckets();
      if (phase != 0) begin
        write_register(REG_CONTROL, 32'h0000_0001);
        clear_table();
      end
      plan_builds($urandom_range(40, 200), $urandom_range(20), $urandom_range(20));
      for (int i = 0; i < 10; i++)
        source.send(unknown_kind(), $urandom(), random_row(), $urandom_range(1));
      plan_probes($urandom_range(200, 500), $urandom_range(40));
      if (draw == 5) begin
        clocks($urandom_range(50, 400));
        sink.hold_low = 1;
        clocks($urandom_range(50, 600));
        sink.hold_low = 0;
      end
      wait_idle();
      check_counters();
    end
  endtask

  // Protocol check tests with the fixed keys
  function automatic void check_fixed_keys();
    if (slice_of(KEY_SLICE0) != 0 || slice_of(KEY_SLICE0_B) != 0 || slice_of(KEY_SLICE0_C) != 0
        || slice_of(KEY_SLICE1) != 1)
      fail("the fixed keys do not hash to slices 0 and 1");
  endfunction

  function automatic void give_up_after(int unsigned start, int unsigned limit, string what);
    if (cycle - start > limit) begin
      fail($sformatf("%s: still waiting after %0d cycles", what, limit));
      finish_run();
    end
  endfunction

  task automatic fresh_table();
    wait_idle();
    write_register(REG_CONTROL, 32'h0000_0001);
    clear_table();
  endtask

  // Four probes of a four-match key take the 16 pair credits of slice 0, and
  // with arready low no gather can return a slot, so the twelve probes after
  // them get in only as pairs leave the pair queue, one a cycle.
  task automatic test_pair_credits();
    int unsigned rows_before;
    int          first_gap = 16;
    int unsigned span;

    fresh_table();
    memory_latency(10, 30);
    repeat (4) source.send(BUILD, KEY_SLICE0, random_row());
    wait_records_taken();
    clocks(10);
    rows_before = sink.rows;
    memory0.arready_low_from = cycle;
    memory0.arready_low_until = cycle + 200;
    source.accept_cycles.delete();
    source.log_accepts = 1;
    for (int i = 0; i < 16; i++)
      source.send(PROBE, KEY_SLICE0, random_row(), i == 15);
    wait_records_taken();
    source.log_accepts = 0;
    if (cycle >= memory0.arready_low_until || sink.rows != rows_before)
      fail("pair credits: the 16 probes were not all taken before the first gather");

    for (int i = 1; i < 16; i++)
      if (first_gap == 16 && source.accept_cycles[i] != source.accept_cycles[i - 1] + 1)
        first_gap = i;
    span = source.accept_cycles[15] - source.accept_cycles[0];
    $display("pair credits: tready fell after %0d probes, 16 probes taken in %0d cycles", first_gap, span + 1);

    // The spine buffers a few records ahead of the credit check, so tready
    // falls a few probes after the fourth. The last probe needs 48 pairs to
    // have left the queue, less what those buffers hold.
    if (first_gap < 4 || first_gap > 10)
      fail($sformatf("pair credits: tready fell after %0d probes, expected 4 to 10", first_gap));
    if (span < 36)
      fail($sformatf("pair credits: 16 probes of four matches taken in %0d cycles", span + 1));
    wait_idle();
    ahb.read_check(REG_BEAT_DROP_COUNT, 32'd0);
  endtask

  // Every slot of slices 0 and 1 gets a copy of one beat, with other data
  // and SLVERR, while it still waits for the other beat: first the second
  // beat and then the first beat leads. The copy must be dropped and counted,
  // and neither its data nor its response may reach the row.
  task automatic test_duplicate_beats();
    fresh_table();
    memory_latency(10, 30);
    memory_order(RANDOM_ORDER);
    hj_ref_model::error_per_256 = 0;
    memory0.stray_per_256 = 0;
    memory0.duplicate_per_256 = 256;
    memory0.stray_resp = 2'd2;
    repeat (4) source.send(BUILD, KEY_SLICE0, random_row());
    repeat (4) source.send(BUILD, KEY_SLICE1, random_row());
    for (int round = 0; round < 2; round++) begin
      memory0.reverse_per_256 = round == 0 ? 256 : 0;
      for (int i = 0; i < 16; i++) begin
        source.send(PROBE, KEY_SLICE0, random_row());
        source.send(PROBE, KEY_SLICE1, random_row(), i == 15);
      end
      wait_idle();
    end
    check_counters();
    memory0.reverse_per_256 = 0;
    memory0.duplicate_per_256 = 0;
    memory0.stray_resp = 2'd0;
  endtask

  // GATHER_BASE is written while port 0 holds arready low, with one burst on
  // the port and more behind it. Every burst presented after the write's
  // OKAY must carry the new base. The burst already on the port keeps its
  // address, since arvalid holds the request until arready.
  task automatic test_base_change(input bit high_word);
    logic [39:0] old_base = '0;
    logic [39:0] new_base;
    logic [11:0] address = high_word ? REG_GATHER_BASE_HI : REG_GATHER_BASE_LO;
    logic [31:0] value = high_word ? 32'h0000_0055 : 32'h1234_5600;
    string       name = high_word ? "GATHER_BASE_HI" : "GATHER_BASE_LO";
    bit          slice_row[logic [30:0]];
    bit          written = 0;
    int unsigned handshakes = 0;
    int unsigned presented_after = 0;
    int unsigned okay_cycle = 0;
    int          status;
    int          id;
    logic [31:0] ignored;

    new_base = high_word ? {value[7:0], old_base[31:0]} : {old_base[39:32], value[31:6], 6'd0};
    fresh_table();
    set_gather_base(old_base);
    memory_latency(10, 20);
    memory_order(IN_ORDER);
    memory_arready(256);

    // Two build records in each slice of port 0, on rows far below the new base
    for (int i = 0; i < 8; i++) begin
      logic [31:0] key = build_key(fresh_bucket(i % 4));
      logic [27:0] row = 28'(16'h1000 * (i + 1) + $urandom_range(255));
      slice_row[{3'(i % 4), row}] = 1;
      source.send(BUILD, key, row);
      source.send(PROBE, key, random_row(), i == 7);
    end
    memory0.arready_low_from = cycle;
    memory0.arready_low_until = cycle + 100000;

    fork
      // Port 0 monitor, sampled inside the cycle
      begin
        bit last_valid = 0;
        bit last_ready = 0;
        while (handshakes < 8) begin
          @(posedge clk);
          #(clk_period_ns * 0.1);
          if (m0_axi_arvalid === 1'b1 && (!last_valid || last_ready) && written) begin
            logic [39:0] offset = m0_axi_araddr - new_base;
            presented_after++;
            if (offset[5:0] != 6'd0 || offset[39:34] != 6'd0 || !slice_row.exists({m0_axi_arid[8:6], offset[33:6]}))
              fail($sformatf("%s changed: burst %h presented %0d cycles after the OKAY has araddr %h, not %h plus a row of slice %0d",
                             name, m0_axi_arid, cycle - okay_cycle, m0_axi_araddr, new_base, m0_axi_arid[8:6]));
          end
          last_valid = m0_axi_arvalid === 1'b1;
          last_ready = m0_axi_arready;
          if (last_valid && last_ready)
            handshakes++;
        end
      end

      // The write, once a burst waits on the port and the rest behind it
      begin
        int unsigned start = cycle;
        while (m0_axi_arvalid !== 1'b1) begin
          @(posedge clk);
          give_up_after(start, 2000, "base change, first burst");
        end
        clocks(40);
        id = ahb.queue_transfer(1, 1, address, value);
        while (!ahb.results.exists(id)) begin
          @(posedge hclk);
          #(hclk_period_ns * 0.01);
        end
        ahb.wait_result(id, status, ignored);
        okay_cycle = cycle;
        if (status != OKAY)
          fail($sformatf("%s changed: write ended with status %0d", name, status));
        written = 1;
        gather_base = new_base;
        move_gathers(old_base, new_base, m0_axi_arvalid === 1'b1, m0_axi_arid[8:6], m0_axi_araddr);
        clocks(50);
        memory0.arready_low_until = cycle;
      end
    join
    $display("%s changed under a waiting burst: %0d of 8 bursts presented after the OKAY", name, presented_after);
    if (presented_after < 2)
      fail($sformatf("%s changed: only %0d bursts were presented after the OKAY", name, presented_after));
    wait_idle();
  endtask

  // Owed gathers and their rows move to a new base, but for the burst that
  // stands on the port with its old address
  function automatic void move_gathers(logic [39:0] old_base, logic [39:0] new_base, bit keep,
                                       logic [2:0] kept_slice, logic [39:0] kept_address);
    int owed[logic [42:0]];
    foreach (gathers_owed[entry])
      owed[entry] = gathers_owed[entry];
    gathers_owed.delete();
    foreach (owed[entry]) begin
      logic [39:0] address = entry[39:0];
      logic [39:0] moved = address - old_base + new_base;
      logic [42:0] moved_entry = {entry[42:40], moved};
      int          count = owed[entry];
      if (keep && entry == {kept_slice, kept_address}) begin
        gathers_owed[entry] = 1;
        count--;
      end
      if (count == 0)
        continue;
      if (gathers_owed.exists(moved_entry))
        gathers_owed[moved_entry] += count;
      else
        gathers_owed[moved_entry] = count;
      foreach (expected_rows[i])
        if (expected_rows[i].row.payload == {beat_data(address, 1), beat_data(address, 0)}) begin
          logic [1:0] resp0 = beat_resp(moved, 0);
          logic [1:0] resp1 = beat_resp(moved, 1);
          expected_rows[i].row.payload = {beat_data(moved, 1), beat_data(moved, 0)};
          expected_rows[i].row.resp = (resp0 > resp1) ? resp0 : resp1;
        end
    end
  endfunction

  // Four build records of one key and 40 probes of it, so the 64 slots of
  // slice 0 wrap more than twice
  task automatic test_slot_wrap();
    fresh_table();
    memory_latency(20, 50);
    memory_order(RANDOM_ORDER);
    repeat (4) source.send(BUILD, KEY_SLICE0, random_row());
    for (int i = 0; i < 40; i++)
      source.send(PROBE, KEY_SLICE0, random_row(), i == 39);
    wait_idle();
  endtask

  // One probe and then no input, with and without tlast
  task automatic test_lone_probe(input bit last);
    int unsigned start;
    int unsigned elapsed;
    int unsigned limit;
    string       with_last = "with";

    if (!last)
      with_last = "without";
    fresh_table();
    memory_latency(10, 20);
    memory_order(IN_ORDER);
    source.send(BUILD, KEY_SLICE0, random_row());
    wait_records_taken();
    clocks(20);
    source.send(PROBE, KEY_SLICE0, random_row(), last);
    wait_records_taken();
    start = source.last_accept_cycle;
    wait_idle(3000);
    elapsed = sink.last_row_cycle - start;
    $display("lone probe %s tlast, BATCH_AGE %0d: row after %0d cycles", with_last, batch_age, elapsed);

    // The lone run waits BATCH_AGE for a partner, and without tlast the batch
    // first waits as long to close. On top come the read latency (at most 20)
    // and 80 cycles of pipeline.
    limit = (last ? 1 : 2) * batch_age + 20 + 80;
    if (elapsed < batch_age || elapsed > limit)
      fail($sformatf("lone probe %s tlast: row after %0d cycles, expected %0d to %0d",
                     with_last, elapsed, batch_age, limit));
  endtask

  // A probe for slice 0 without tlast, then 17 probes of a four-match key of
  // slice 1 and more behind them. The 17th waits for slice 1's slots, which
  // come back only after slice 0's row has left, so slice 0's batch must close
  // by age while the input waits.
  task automatic test_busy_input(input logic [7:0] age);
    int unsigned accepted_before;
    int unsigned rows_before;
    int unsigned start;
    int unsigned elapsed;
    bit          waiting;

    fresh_table();
    set_batch_age(age);
    memory_latency(10, 30);
    memory_order(IN_ORDER);
    source.send(BUILD, KEY_SLICE0, random_row());
    repeat (4) source.send(BUILD, KEY_SLICE1, random_row());
    wait_records_taken();
    clocks(20);

    accepted_before = source.accepted;
    rows_before = sink.rows;
    source.send(PROBE, KEY_SLICE0, random_row());
    repeat (17) source.send(PROBE, KEY_SLICE1, random_row());
    repeat (8) source.send(PROBE, miss_key(1), random_row());
    start = cycle;
    while (source.accepted == accepted_before) begin
      @(posedge clk);
      give_up_after(start, 100, "busy input");
    end
    start = source.last_accept_cycle;
    while (sink.rows == rows_before) begin
      @(posedge clk);
      give_up_after(start, 3 * age + 400, "busy input, first row");
    end
    waiting = !source.empty();
    elapsed = sink.last_row_cycle - start;
    $display("busy input, BATCH_AGE %0d: first row after %0d cycles", age, elapsed);
    if (!waiting)
      fail("busy input: every record was taken before the first row left");
    if (elapsed < age || elapsed > 2 * age + 30 + 80)
      fail($sformatf("busy input: first row after %0d cycles with BATCH_AGE %0d", elapsed, age));
    wait_idle();
  endtask

  // BATCH_AGE is lowered to 1 while a lone pair waits in the open batch with
  // an age well past 1. The batch and then the lone run must go at once
  // rather than wait for their age counters to wrap.
  task automatic test_age_lowered();
    int unsigned start;
    int unsigned elapsed;
    int          status;
    int          id;
    logic [31:0] ignored;

    fresh_table();
    set_batch_age(8'd48);
    memory_latency(8, 8);
    memory_order(IN_ORDER);
    source.send(BUILD, KEY_SLICE0, random_row());
    wait_records_taken();
    clocks(20);

    source.send(PROBE, KEY_SLICE0, random_row());
    wait_records_taken();
    start = source.last_accept_cycle;
    while (cycle < start + 10)
      @(posedge clk);
    id = ahb.queue_transfer(1, 1, REG_BATCH_AGE, 32'h0000_0001);
    ahb.wait_result(id, status, ignored);
    if (status != OKAY)
      fail($sformatf("BATCH_AGE lowered: write ended with status %0d", status));
    else
      batch_age = 8'd1;
    wait_idle(3000);

    // Both waits are bounded by the age at the probe, plus the read latency
    elapsed = sink.last_row_cycle - start;
    $display("BATCH_AGE lowered from 48 to 1: row after %0d cycles", elapsed);
    if (elapsed > 2 * 48 + 40)
      fail($sformatf("BATCH_AGE lowered from 48 to 1: row after %0d cycles, expected at most %0d",
                     elapsed, 2 * 48 + 40));
    set_batch_age(8'd48);
  endtask

  // Page order on the read port for probes whose pairs arrive in this order,
  // from the batch rules (full or tlast) and the merger's pairs of runs
  function automatic void merged_pages(input int pages[$], input bit close_after[$], output int order[$]);
    int run_first[$];
    int run_last[$];
    int fill = 0;
    int first = 0;
    order.delete();
    foreach (pages[i]) begin
      fill++;
      if (fill == hj_pkg::SORT_BATCH || close_after[i]) begin
        run_first.push_back(first);
        run_last.push_back(i);
        first = i + 1;
        fill = 0;
      end
    end
    if (fill != 0) begin
      run_first.push_back(first);
      run_last.push_back(pages.size() - 1);
    end
    for (int run = 0; run < run_first.size(); run += 2) begin
      int merged[$];
      int partner = (run + 1 < run_first.size()) ? run + 1 : run;
      for (int i = run_first[run]; i <= run_last[partner]; i++)
        merged.push_back(pages[i]);
      merged.sort();
      foreach (merged[i])
        order.push_back(merged[i]);
    end
  endfunction

  // Runs at page 1000, 992 and 984: the oldest run must not wait behind a
  // younger one that refills the merger
  task automatic test_merger_fairness();
    int    pages[$];
    bit    close_after[$];
    int    expected[$];
    int    seen[$];
    string seen_text = "";

    fresh_table();
    memory_latency(10, 20);
    memory_order(IN_ORDER);
    memory_arready(256);
    source.send(BUILD, KEY_SLICE0, 28'h1F400);
    for (int i = 0; i < 4; i++)
      source.send(BUILD, KEY_SLICE0_B, 28'h1F000 + 28'(i));
    for (int i = 0; i < 4; i++)
      source.send(BUILD, KEY_SLICE0_C, 28'h1EC00 + 28'(i));
    wait_records_taken();
    clocks(20);

    memory0.request_log.delete();
    memory0.log_requests = 1;
    source.send(PROBE, KEY_SLICE0, random_row(), 1);
    source.send(PROBE, KEY_SLICE0_B, random_row());
    source.send(PROBE, KEY_SLICE0_B, random_row());
    source.send(PROBE, KEY_SLICE0_C, random_row(), 1);
    wait_idle();
    memory0.log_requests = 0;

    pages = '{1000, 992, 992, 992, 992, 992, 992, 992, 992, 984, 984, 984, 984};
    close_after = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    merged_pages(pages, close_after, expected);
    foreach (memory0.request_log[i]) begin
      logic [39:0] offset = memory0.request_log[i] - gather_base;
      seen.push_back(int'(offset >> 13));
      seen_text = {seen_text, $sformatf(" %0d", int'(offset >> 13))};
    end
    $display("merger fairness: pages on port 0:%s", seen_text);
    if (seen != expected)
      fail($sformatf("merger fairness: page order%s differs from the expected one", seen_text));
  endtask

  // Slice 1's beats are held back 100 cycles after slice 0's row is complete
  task automatic test_order_across_slices();
    int unsigned requests_before;
    int unsigned rows_before;
    int unsigned start;

    fresh_table();
    memory_latency(10, 20);
    memory_order(IN_ORDER);
    repeat (2) source.send(BUILD, KEY_SLICE1, random_row());
    source.send(BUILD, KEY_SLICE0, random_row());
    wait_records_taken();
    clocks(20);

    requests_before = memory0.requests;
    rows_before = sink.rows;
    memory0.hold_slice[1] = 1;
    source.send(PROBE, KEY_SLICE1, random_row());
    source.send(PROBE, KEY_SLICE0, random_row(), 1);
    start = cycle;
    while (memory0.requests != requests_before + 3 || memory0.outstanding_for(0) != 0) begin
      @(posedge clk);
      give_up_after(start, 2000, "order across slices");
    end
    clocks(100);
    if (sink.rows != rows_before)
      fail("order across slices: a row left while the first probe's beats were held back");
    memory0.hold_slice[1] = 0;
    wait_idle();
  endtask

  // Slice 0 holds 32 complete rows behind a held probe of slice 1. Once it
  // drains, port 0 returns the first beats of 32 other slice 0 bursts in a
  // row and then their second beats, which all meet pulls.
  task automatic test_write_buffer();
    int unsigned requests_before;
    int unsigned rows_before;
    int unsigned start;

    fresh_table();
    memory_latency(10, 20);
    memory_order(IN_ORDER);
    repeat (2) source.send(BUILD, KEY_SLICE1, random_row());
    repeat (4) source.send(BUILD, KEY_SLICE0, random_row());
    wait_records_taken();
    clocks(20);

    requests_before = memory0.requests;
    rows_before = sink.rows;
    memory0.hold_slice[1] = 1;
    source.send(PROBE, KEY_SLICE1, random_row(), 1);
    for (int i = 0; i < 8; i++)
      source.send(PROBE, KEY_SLICE0, random_row(), i == 7);
    start = cycle;
    while (memory0.requests != requests_before + 34 || memory0.outstanding_for(0) != 0) begin
      @(posedge clk);
      give_up_after(start, 3000, "write buffer, first 32 rows");
    end

    memory0.hold_slice[0] = 1;
    for (int i = 0; i < 8; i++)
      source.send(PROBE, KEY_SLICE0, random_row(), i == 7);
    while (memory0.outstanding_for(0) != 32) begin
      @(posedge clk);
      give_up_after(start, 6000, "write buffer, second 32 bursts");
    end
    clocks(20);
    if (sink.rows != rows_before)
      fail("write buffer: a row left ahead of the held probe");

    memory0.hold_slice[1] = 0;
    while (memory0.outstanding_for(1) != 0) begin
      @(posedge clk);
      give_up_after(start, 8000, "write buffer, held probe");
    end
    memory0.order_mode = FIRST_BEATS_FIRST;
    memory0.group_size = 32;
    memory0.group_wait = 100000;
    while (sink.rows < rows_before + 3) begin
      @(posedge clk);
      give_up_after(start, 8000, "write buffer, drain");
    end
    memory0.hold_slice[0] = 0;
    wait_idle();
    ahb.read_check(REG_BEAT_DROP_COUNT, 32'd0);
    memory0.group_size = 32;
    memory0.group_wait = 40;
  endtask

  // Rows of single-match probes spread over every slice must leave at close
  // to one a cycle. We allow 10% for batch closing and port arbitration.
  task automatic test_single_match_rate();
    int   order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    real  rate;

    fresh_table();
    forget_buckets();
    memory_latency(30, 30);
    memory_order(IN_ORDER);
    plan_builds(64, 0, 0);
    wait_records_taken();
    clocks(20);
    sink.open_window();
    for (int i = 0; i < 640; i++) begin
      if (i % 8 == 0)
        order.shuffle();
      source.send(PROBE, single_keys[order[i % 8]][(i / 8) % 8], random_row(), i == 639);
    end
    wait_idle();
    rate = sink.window_rate();
    $display("single-match probes: %0d rows in %0d cycles", sink.window_rows, sink.window_last - sink.window_first + 1);
    $display("FIGURE single_match_rows_per_cycle %0.3f", rate);
    if (rate < 0.9)
      fail($sformatf("single-match probes left at %0.3f rows per cycle", rate));
  endtask

  // Build records of query A wait in the spine behind a probe that lacks
  // slot credits when CONTROL.CLEAR is written. They were accepted before the
  // write's address phase, so the clear removes them. The builds still at
  // the port are accepted after the OKAY and stay.
  task automatic test_clear_behind_stall();
    logic [31:0] query_keys[$];
    int unsigned probes_taken;
    int unsigned query_taken;
    int unsigned taken_at_write;
    int unsigned start;
    int unsigned quiet = 0;
    int          status;
    int          id;
    logic [31:0] ignored;

    fresh_table();
    memory_latency(20, 40);
    memory_order(RANDOM_ORDER);
    repeat (4) source.send(BUILD, KEY_SLICE0, random_row());
    wait_records_taken();
    clocks(10);

    memory0.arready_low_from = cycle;
    memory0.arready_low_until = cycle + 100000;
    repeat (17) source.send(PROBE, KEY_SLICE0, random_row());
    probes_taken = source.accepted + 17;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] key = build_key(fresh_bucket(1 + i % 7));
      query_keys.push_back(key);
      source.send(BUILD, key, random_row());
    end
    start = cycle;
    while (quiet < 30) begin
      @(posedge clk);
      quiet = (s_axis_probe_tready === 1'b0 && !source.empty()) ? quiet + 1 : 0;
      give_up_after(start, 2000, "clear behind a stall");
    end
    query_taken = source.accepted - probes_taken;
    $display("clear behind a stall: %0d of 12 build records taken before the write", query_taken);
    if (source.accepted < probes_taken || query_taken == 0 || query_taken >= 12)
      fail("clear behind a stall: no build record was held in the spine, or none was left at the port");

    taken_at_write = source.accepted;
    id = ahb.queue_transfer(1, 1, REG_CONTROL, 32'h0000_0001);
    ahb.wait_result(id, status, ignored);
    if (status != OKAY)
      fail($sformatf("clear behind a stall: write ended with status %0d", status));
    if (source.accepted != taken_at_write)
      fail("clear behind a stall: a record was taken during the write");
    clear_table();
    memory0.arready_low_until = cycle;

    foreach (query_keys[i])
      source.send(PROBE, query_keys[i], random_row());
    source.send(PROBE, KEY_SLICE0, random_row(), 1);
    wait_idle();
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    image_seed = seed;
    hclk_phase_ns = 0.11 + 0.37 * (seed % 5);
    check_fixed_keys();
    forget_buckets();
    if (test_name == "workload" || test_name == "random")
      cycle_limit = 100000;
    if (test_name == "core_reset_window")
      cycle_limit = 2000000;

    // Both resets from the start, long enough for the slice reset pipeline from any state.
    // They fall just after time zero, so that the synchronizers see an asserting edge in
    // every start state, as they would from the pin.
    #0.1;
    rst_n = 0;
    hresetn = 0;
    #(clk_period_ns * 20.3);
    rst_n = 1;
    #(clk_period_ns * 3.7);
    hresetn = 1;

    // Only the register and reset runs read the registers at once, so that
    // the other runs keep the timing of their figures
    if (test_name inside {"registers", "core_reset", "fabric_reset"})
      check_after_reset("power-up", 1);
    clocks(20);

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "core_reset_window": test_core_reset_window();
      "fabric_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "clustered": test_clustered();
      "interleave": test_interleave();
      "descending": test_descending();
      "clear": test_clear();
      "stall": test_stall();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_counters();
    check_configuration();
    check_idle_status();
    finish_run();
  end

endmodule
