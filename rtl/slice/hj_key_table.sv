// Key table of the slice: 256 sets of four ways, the valid ways of each set
// counted in flops and {build row, key} in four SRAM banks, one bank per
// way. In I1 a build
// record takes the lowest free way of its set and writes that bank, and a
// probe reads all four banks. I2 registers the bank words, I3 compares
// them with the probe key, and I4 holds the matching ways and hands their
// build rows on, packed in way order.
module hj_key_table
  import hj_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Records at I1
  input  logic                              rec_valid_q,
  input  logic                              rec_kind_q,
  input  logic [KEY_BITS-1:0]               rec_key_q,
  input  logic [ROW_BITS-1:0]               rec_row_q,
  input  logic [7:0]                        rec_set_q,
  input  logic                              rec_flush_q,
  input  logic                              clear_q,

  // Result at I3 and set-full event at I2
  output logic                              res_valid_next,
  output logic [2:0]                        res_count_next,
  output logic                              evt_set_full_next,

  // Matches at I4, packed in way order
  output logic [2:0]                        match_count,
  output logic [WAYS-1:0][ROW_BITS-1:0]     match_build,
  output logic [ROW_BITS-1:0]               match_probe,
  output logic                              match_flush
);

  localparam int WORD_BITS  = 64;
  localparam int ENTRY_BITS = KEY_BITS + ROW_BITS;

  // I1: valid bits and way choice
  // Ways fill from way 0 upwards and only a clear empties them, so the
  // valid bits of a set are always a run of ones from way 0. Each set
  // therefore keeps the number of its valid ways (0 to 4), and its lowest
  // free way is that number.
  localparam int FILL_BITS = $clog2(WAYS + 1);

  logic [SETS-1:0][FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0]           set_fill;
  logic                           set_full;
  logic                           probe_i1;
  logic                           build_i1;
  logic                           full_i2;

  assign set_fill  = fill[rec_set_q];
  assign set_full  = set_fill == FILL_BITS'(WAYS);
  assign probe_i1  = rec_valid_q && rec_kind_q == KIND_PROBE[0];
  assign build_i1  = rec_valid_q && rec_kind_q == KIND_BUILD[0];

  // Every set updates its own count, so the wide set read above is needed
  // only for the bank enables. The spine never sends a clear together with
  // a record, and a clear in such a cycle would act after the record.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic [FILL_BITS-1:0] count;
    logic                 write;

    assign write     = build_i1 && rec_set_q == 8'(set);
    assign fill[set] = count;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else if (clear_q) begin
        count <= '0;
      end else if (write && count != FILL_BITS'(WAYS)) begin
        count <= count + 1'b1;
      end
    end
  end

  // The set-full event leaves one cycle later, to keep the long set read
  // off the path to the port register.
  always_ff @(posedge clk) begin
    if (reset) begin
      full_i2 <= 1'b0;
    end else begin
      full_i2 <= build_i1 && set_full;
    end
  end

  assign evt_set_full_next = full_i2;

  // I1: banks
  logic [WAYS-1:0][WORD_BITS-1:0] bank_read;

  for (genvar way = 0; way < WAYS; way++) begin : g_bank
    hj_sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (probe_i1 || (build_i1 && set_fill == FILL_BITS'(way))),
      .write_enable (build_i1),
      .address      (rec_set_q),
      .write_data   ({{(WORD_BITS - ENTRY_BITS){1'b0}}, rec_row_q, rec_key_q}),
      .read_data    (bank_read[way])
    );
  end

  // I2: probe held while the banks read
  logic                  probe_i2;
  logic                  flush_i2;
  logic [FILL_BITS-1:0]  fill_i2;
  logic [KEY_BITS-1:0]   key_i2;
  logic [ROW_BITS-1:0]   row_i2;
  logic                  probe_i2_clk;

  hj_clock_gate u_probe_i2_gate (
    .clk       (clk),
    .enable    (probe_i1),
    .scan_en   (scan_en),
    .gated_clk (probe_i2_clk)
  );

  always_ff @(posedge probe_i2_clk) begin
    fill_i2 <= set_fill;
    key_i2  <= rec_key_q;
    row_i2  <= rec_row_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_i2 <= 1'b0;
      flush_i2 <= 1'b0;
    end else begin
      probe_i2 <= probe_i1;
      flush_i2 <= rec_flush_q;
    end
  end

  // I2: registered bank read
  logic                           probe_i3;
  logic                           flush_i3;
  logic [FILL_BITS-1:0]           fill_i3;
  logic [KEY_BITS-1:0]            key_i3;
  logic [ROW_BITS-1:0]            row_i3;
  logic [WAYS-1:0][ENTRY_BITS-1:0] bank_entry;
  logic [WAYS-1:0][ENTRY_BITS-1:0] stored_entry;
  logic [WAYS-1:0][KEY_BITS-1:0]   stored_key;
  logic [WAYS-1:0][ROW_BITS-1:0]   stored_row;
  logic                            probe_i3_clk;

  hj_clock_gate u_probe_i3_gate (
    .clk       (clk),
    .enable    (probe_i2),
    .scan_en   (scan_en),
    .gated_clk (probe_i3_clk)
  );

  always_ff @(posedge probe_i3_clk) begin
    fill_i3      <= fill_i2;
    key_i3       <= key_i2;
    row_i3       <= row_i2;
    stored_entry <= bank_entry;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_entry
    assign bank_entry[way] = bank_read[way][ENTRY_BITS-1:0];
    assign stored_key[way] = stored_entry[way][KEY_BITS-1:0];
    assign stored_row[way] = stored_entry[way][KEY_BITS +: ROW_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_i3 <= 1'b0;
      flush_i3 <= 1'b0;
    end else begin
      probe_i3 <= probe_i2;
      flush_i3 <= flush_i2;
    end
  end

  // I3: compare
  logic [WAYS-1:0] match;
  logic [2:0]      count;
  logic            hit_i3;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign match[way] = fill_i3 > FILL_BITS'(way) && stored_key[way] == key_i3;
  end

  always_comb begin
    count = '0;
    for (int way = 0; way < WAYS; way++) begin
      count = count + {2'b00, match[way]};
    end
  end

  assign hit_i3         = probe_i3 && (|match);
  assign res_valid_next = probe_i3;
  assign res_count_next = count;

  // I4: matching ways and their build rows
  logic [WAYS-1:0]               match_ways;
  logic [WAYS-1:0][ROW_BITS-1:0] way_row;
  logic                          match_clk;

  hj_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (hit_i3),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge match_clk) begin
    way_row     <= stored_row;
    match_probe <= row_i3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_ways  <= '0;
      match_count <= '0;
      match_flush <= 1'b0;
    end else begin
      match_ways  <= hit_i3 ? match : '0;
      match_count <= hit_i3 ? count : 3'd0;
      match_flush <= flush_i3;
    end
  end

  // I4: pack the rows in way order
  // A match goes to the position given by the number of matches in lower
  // ways, so the rows keep the order of their build records.
  logic [WAYS-1:0][1:0] rank;

  always_comb begin
    logic [1:0] lower;
    lower = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      rank[way] = lower;
      lower = lower + {1'b0, match_ways[way]};
    end
  end

  always_comb begin
    match_build = '0;
    for (int position = 0; position < WAYS; position++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (match_ways[way] && rank[way] == 2'(position)) begin
          match_build[position] = match_build[position] | way_row[way];
        end
      end
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  hj_reset_seen u_reset_seen (.clk(clk), .reset(reset), .seen(reset_seen));

  // The compare works on the bank words that left the SRAM one cycle
  // earlier, in the cycle after the read.
  for (genvar way = 0; way < WAYS; way++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
      !$past(probe_i2) || (probe_i3 && match[way] == ($past(fill_i2) > FILL_BITS'(way) &&
                                                      $past(bank_read[way][KEY_BITS-1:0]) == $past(key_i2))));
  end
`endif

endmodule
