// Reference model of hj_gather: key table, expected joined rows, expected gathers, counters
package hj_ref_model;

  localparam logic [31:0] MULTIPLIER = 32'h9E37_79B1;
  localparam logic [31:0] ID_VALUE = 32'h484A_0001;
  localparam logic [7:0] BATCH_AGE_RESET = 8'd48;

  typedef struct packed {
    logic [1:0]   resp;
    logic [1:0]   index;
    logic [27:0]  probe;
    logic [511:0] payload;
  } row_t;

  typedef struct {
    row_t       row;
    bit         last;
    int unsigned accepted;
  } expected_t;

  // Cycle count, kept by the bench top
  int unsigned cycle = 0;

  // Read data order of the memory model
  localparam int IN_ORDER = 0;
  localparam int RANDOM_ORDER = 1;
  localparam int FIRST_BEATS_FIRST = 2;

  // Memory image
  int unsigned image_seed = 1;
  int unsigned error_per_256 = 0;

  // Configuration as the design should hold it
  logic [39:0] gather_base = '0;
  logic [7:0]  batch_age = BATCH_AGE_RESET;

  // Key table, indexed by {slice, set}
  bit          table_valid[2048][4];
  logic [31:0] table_key[2048][4];
  logic [27:0] table_row[2048][4];

  // Joined rows and gathers still owed by the design
  expected_t expected_rows[$];
  int        gathers_owed[logic [42:0]];
  int        gathers_total = 0;

  // Counters as the design should hold them
  int unsigned probe_count = 0;
  int unsigned build_count = 0;
  int unsigned kind_drop_count = 0;
  int unsigned set_full_count = 0;
  int unsigned beat_drop_count = 0;
  int unsigned resp_error_count = 0;
  int unsigned row_count = 0;

  // Statistics for figures
  int unsigned records_accepted = 0;
  int unsigned matches_total = 0;

  // Failures, reported by every part of the bench
  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // Hash
  function automatic logic [31:0] product_of(logic [31:0] key);
    return key * MULTIPLIER;
  endfunction

  function automatic logic [2:0] slice_of(logic [31:0] key);
    logic [31:0] product = product_of(key);
    return product[31:29];
  endfunction

  function automatic logic [10:0] bucket_of(logic [31:0] key);
    logic [31:0] product = product_of(key);
    return product[31:21];
  endfunction

  // Inverse of the multiplier modulo 2**32, by Newton steps
  function automatic logic [31:0] inverse_multiplier();
    logic [31:0] x = MULTIPLIER;
    repeat (5) x = x * (32'd2 - MULTIPLIER * x);
    return x;
  endfunction

  // A key whose product is {slice, set, low}
  function automatic logic [31:0] key_for(logic [2:0] slice, logic [7:0] set, logic [20:0] low);
    return {slice, set, low} * inverse_multiplier();
  endfunction

  // Memory image: every beat is a function of its address
  function automatic logic [31:0] mix(logic [63:0] value);
    logic [63:0] z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0] ^ z[63:32];
  endfunction

  function automatic logic [255:0] beat_data(logic [39:0] address, bit beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word*32 +: 32] = mix({address, 4'(word), 1'(beat), 3'b0, 16'(image_seed)});
    return data;
  endfunction

  function automatic logic [1:0] beat_resp(logic [39:0] address, bit beat);
    logic [31:0] draw = mix({address, 1'(beat), 7'h55, 16'(image_seed ^ 32'h5A5A)});
    if (draw[7:0] >= 8'(error_per_256) || error_per_256 == 0)
      return 2'd0;
    return (draw[9:8] == 2'd0) ? 2'd2 : draw[9:8];
  endfunction

  function automatic logic [39:0] address_of(logic [27:0] build_row);
    return gather_base + {6'd0, build_row, 6'd0};
  endfunction

  // Core reset: table, pipelines, counters and configuration
  function automatic void reset_core();
    for (int bucket = 0; bucket < 2048; bucket++)
      for (int way = 0; way < 4; way++)
        table_valid[bucket][way] = 0;
    expected_rows.delete();
    gathers_owed.delete();
    gather_base = '0;
    batch_age = BATCH_AGE_RESET;
    clear_counters();
  endfunction

  function automatic void clear_counters();
    probe_count = 0;
    build_count = 0;
    kind_drop_count = 0;
    set_full_count = 0;
    beat_drop_count = 0;
    resp_error_count = 0;
    row_count = 0;
  endfunction

  function automatic void clear_table();
    for (int bucket = 0; bucket < 2048; bucket++)
      for (int way = 0; way < 4; way++)
        table_valid[bucket][way] = 0;
  endfunction

  // One accepted record
  function automatic void accept(logic [63:0] data, bit last);
    logic [3:0]  kind = data[63:60];
    logic [27:0] row = data[59:32];
    logic [31:0] key = data[31:0];
    logic [10:0] bucket = bucket_of(key);
    records_accepted++;

    if (kind == 4'd1) begin
      build_count++;
      for (int way = 0; way < 4; way++) begin
        if (!table_valid[bucket][way]) begin
          table_valid[bucket][way] = 1;
          table_key[bucket][way] = key;
          table_row[bucket][way] = row;
          return;
        end
      end
      set_full_count++;
    end else if (kind == 4'd0) begin
      int matched = 0;
      int ways[$];
      probe_count++;
      for (int way = 0; way < 4; way++)
        if (table_valid[bucket][way] && table_key[bucket][way] == key)
          ways.push_back(way);
      foreach (ways[i]) begin
        expected_t expected;
        logic [39:0] address = address_of(table_row[bucket][ways[i]]);
        logic [1:0] resp0 = beat_resp(address, 0);
        logic [1:0] resp1 = beat_resp(address, 1);
        expected.row.payload = {beat_data(address, 1), beat_data(address, 0)};
        expected.row.probe = row;
        expected.row.index = 2'(i);
        expected.row.resp = (resp0 > resp1) ? resp0 : resp1;
        expected.last = (i == ways.size() - 1);
        expected.accepted = cycle;
        expected_rows.push_back(expected);
        gathers_owed[{bucket[10:8], address}]++;
        gathers_total++;
        matched++;
      end
      matches_total += matched;
    end else begin
      kind_drop_count++;
    end
  endfunction

  // A read request seen on a port; returns 0 if the design did not owe it
  function automatic bit take_gather(logic [2:0] slice, logic [39:0] address);
    logic [42:0] entry = {slice, address};
    if (!gathers_owed.exists(entry))
      return 0;
    gathers_owed[entry]--;
    if (gathers_owed[entry] == 0)
      gathers_owed.delete(entry);
    return 1;
  endfunction

  function automatic int first_difference(logic [511:0] seen, logic [511:0] expected);
    for (int bit_index = 0; bit_index < 512; bit_index++)
      if (seen[bit_index] !== expected[bit_index])
        return bit_index;
    return -1;
  endfunction

  // A joined row seen at the output
  function automatic void check_row(logic [543:0] data, bit last);
    expected_t expected;
    row_t seen = data;
    row_count++;
    if (expected_rows.size() == 0) begin
      fail($sformatf("unexpected joined row: probe %h index %0d", seen.probe, seen.index));
      return;
    end
    expected = expected_rows.pop_front();
    if (seen.probe !== expected.row.probe || seen.index !== expected.row.index)
      fail($sformatf("row order: got probe %h index %0d, expected probe %h index %0d",
                     seen.probe, seen.index, expected.row.probe, expected.row.index));
    else if (seen.payload !== expected.row.payload)
      fail($sformatf("payload of probe %h index %0d differs first at bit %0d: got %h, expected %h",
                     seen.probe, seen.index, first_difference(seen.payload, expected.row.payload),
                     seen.payload, expected.row.payload));
    else if (seen.resp !== expected.row.resp)
      fail($sformatf("response of probe %h index %0d: got %0d, expected %0d",
                     seen.probe, seen.index, seen.resp, expected.row.resp));
    if (last !== expected.last)
      fail($sformatf("tlast of probe %h index %0d: got %b, expected %b", seen.probe, seen.index, last, expected.last));
  endfunction

endpackage
