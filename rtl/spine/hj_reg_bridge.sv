// Core side of the register crossing: configuration, counters and STATUS
//
// The fabric side raises req with the address, write flag and write data
// already held in its registers. We take req through a synchronizer, do the
// access in the cycle in which we see it high, and raise ack once the read
// data is ready, until req falls.
// After a core reset we wait for req to be low first, so that a request
// raised before the reset is never carried out.
module hj_reg_bridge
  import hj_pkg::*;
  import hj_spine_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Crossing from the fabric side
  input  logic              req,
  input  logic [9:0]        address,
  input  logic              write,
  input  logic [31:0]       write_data,
  output logic              ack,
  output logic [31:0]       read_data,

  // Configuration
  output logic              clear_request,
  output logic [39:6]       gather_base,
  output logic [7:0]        batch_age,
  output logic              base_written,

  // Events and status
  input  logic              evt_probe,
  input  logic              evt_build,
  input  logic              evt_kind_drop,
  input  logic [SLICES-1:0] evt_set_full,
  input  logic [SLICES-1:0] evt_beat_drop,
  input  logic [1:0]        evt_port_beat_drop,
  input  logic [1:0]        evt_resp_error,
  input  logic              evt_row,
  input  logic              running,
  input  logic              busy
);

  localparam logic [31:0] BLOCK_ID = 32'h484A_0001;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_BASE_LO = 10'h002;
  localparam logic [9:0] ADDRESS_BASE_HI = 10'h003;
  localparam logic [9:0] ADDRESS_BATCH_AGE = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_PROBE_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_BUILD_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_KIND_DROP_COUNT = 10'h00A;
  localparam logic [9:0] ADDRESS_SET_FULL_COUNT = 10'h00B;
  localparam logic [9:0] ADDRESS_BEAT_DROP_COUNT = 10'h00C;
  localparam logic [9:0] ADDRESS_RESP_ERROR_COUNT = 10'h00D;
  localparam logic [9:0] ADDRESS_ROW_COUNT = 10'h00E;

  // Request synchronizer and handshake
  logic req_sync;
  logic holding;
  logic access;
  logic access_q;

  hj_sync u_req_sync (
    .clk   (clk),
    .arst_n(1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign access = req_sync && !holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b1;
      ack <= 1'b0;
      access_q <= 1'b0;
    end else begin
      access_q <= access;
      if (access) begin
        holding <= 1'b1;
      end else if (access_q) begin
        ack <= 1'b1;
      end else if (holding && !req_sync) begin
        holding <= 1'b0;
        ack <= 1'b0;
      end
    end
  end

  // Register writes
  logic write_access;
  logic counter_clear;

  assign write_access = access && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_base <= '0;
      batch_age <= BATCH_AGE_RESET;
      clear_request <= 1'b0;
      counter_clear <= 1'b0;
      base_written <= 1'b0;
    end else begin
      base_written <= write_access && (address == ADDRESS_BASE_LO || address == ADDRESS_BASE_HI);
      clear_request <= write_access && address == ADDRESS_CONTROL && write_data[0];
      counter_clear <= write_access && address == ADDRESS_CONTROL && write_data[1];
      if (write_access && address == ADDRESS_BASE_LO) begin
        gather_base[31:6] <= write_data[31:6];
      end
      if (write_access && address == ADDRESS_BASE_HI) begin
        gather_base[39:32] <= write_data[7:0];
      end
      if (write_access && address == ADDRESS_BATCH_AGE && write_data[7:0] != 8'd0) begin
        batch_age <= write_data[7:0];
      end
    end
  end

  // Event capture and increments
  logic [SLICES-1:0] set_full_q;
  logic [SLICES-1:0] beat_drop_q;
  logic [3:0]        set_full_increment;
  logic [3:0]        beat_drop_increment;
  logic [1:0]        resp_error_increment;
  logic              probe_q;
  logic              build_q;
  logic              kind_drop_q;
  logic              row_q;

  always_ff @(posedge clk) begin
    set_full_q <= evt_set_full;
    beat_drop_q <= evt_beat_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_full_increment <= '0;
      beat_drop_increment <= '0;
      resp_error_increment <= '0;
      probe_q <= 1'b0;
      build_q <= 1'b0;
      kind_drop_q <= 1'b0;
      row_q <= 1'b0;
    end else begin
      set_full_increment <= running ? count_ones(set_full_q) : 4'd0;
      beat_drop_increment <= (running ? count_ones(beat_drop_q) : 4'd0)
                           + {3'd0, evt_port_beat_drop[0]} + {3'd0, evt_port_beat_drop[1]};
      resp_error_increment <= {1'b0, evt_resp_error[0]} + {1'b0, evt_resp_error[1]};
      probe_q <= evt_probe;
      build_q <= evt_build;
      kind_drop_q <= evt_kind_drop;
      row_q <= evt_row;
    end
  end

  function automatic logic [3:0] count_ones(input logic [SLICES-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < SLICES; i++) begin
      count_ones = count_ones + {3'd0, bits[i]};
    end
  endfunction

  // Counters, a clear wins over an event in the same cycle
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0][3:0]  counter_increment;
  logic [COUNTERS-1:0][15:0] counter_high;
  logic [COUNTERS-1:0][15:0] counter_low;
  logic [COUNTERS-1:0]       counter_carry;

  assign counter_increment[0] = {3'd0, probe_q};
  assign counter_increment[1] = {3'd0, build_q};
  assign counter_increment[2] = {3'd0, kind_drop_q};
  assign counter_increment[3] = set_full_increment;
  assign counter_increment[4] = beat_drop_increment;
  assign counter_increment[5] = {2'd0, resp_error_increment};
  assign counter_increment[6] = {3'd0, row_q};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    hj_event_counter u_counter (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (counter_clear),
      .increment(counter_increment[i]),
      .high     (counter_high[i]),
      .low      (counter_low[i]),
      .carry    (counter_carry[i])
    );
  end

  // A read takes two cycles. The word is selected with any pending counter
  // carry, and the carry is added in the next cycle, before ack rises.
  logic        busy_q;
  logic [15:0] read_high;
  logic [15:0] read_low;
  logic        read_carry;

  always_ff @(posedge clk) begin
    busy_q <= busy;
  end

  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_carry <= 1'b0;
      case (address)
        ADDRESS_ID:               {read_high, read_low} <= BLOCK_ID;
        ADDRESS_BASE_LO:          {read_high, read_low} <= {gather_base[31:6], 6'd0};
        ADDRESS_BASE_HI:          {read_high, read_low} <= {24'd0, gather_base[39:32]};
        ADDRESS_BATCH_AGE:        {read_high, read_low} <= {24'd0, batch_age};
        ADDRESS_STATUS:           {read_high, read_low} <= {31'd0, busy_q};
        ADDRESS_PROBE_COUNT,
        ADDRESS_BUILD_COUNT,
        ADDRESS_KIND_DROP_COUNT,
        ADDRESS_SET_FULL_COUNT,
        ADDRESS_BEAT_DROP_COUNT,
        ADDRESS_RESP_ERROR_COUNT,
        ADDRESS_ROW_COUNT: begin
          read_high <= counter_high[address[2:0]];
          read_low <= counter_low[address[2:0]];
          read_carry <= counter_carry[address[2:0]];
        end
        default:                  {read_high, read_low} <= 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      read_data <= {16'(prefix_sum(SUM_BITS'(read_high), '0, read_carry)), read_low};
    end
  end

endmodule
