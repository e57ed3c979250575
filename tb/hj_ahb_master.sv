// AHB-Lite master with a second, waiting slave on the same bus
module hj_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import hj_ref_model::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  typedef struct {
    int          id;
    bit          to_dut;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
  } transfer_t;

  typedef struct {
    int          status;
    logic [31:0] data;
    int unsigned waits;
    int unsigned address_cycle;
  } result_t;

  // Knobs, set by the bench top
  int unsigned other_wait_max = 3;
  int          other_wait_exact = -1;
  int unsigned wait_limit = 40;

  transfer_t   pending[$];
  result_t     results[int];
  int          next_id = 0;

  // Address and data phases on the bus
  bit          address_valid;
  transfer_t   address_phase;
  bit          data_valid;
  transfer_t   data_phase;
  int unsigned data_waits;
  int unsigned other_waits_left;
  int unsigned data_address_cycle;

  // Response checks
  bit          error_first_seen;
  bit          reset_before;
  int          reset_edges;
  bit          left_first_reset;
  int unsigned transfers_done = 0;
  int unsigned errors_seen = 0;

  // Scenario counters, so that a test can tell that its case occurred
  int unsigned hclk_cycle = 0;
  int unsigned fabric_reset_end_cycle = 0;
  int unsigned held_address_cycles = 0;
  int unsigned idle_after_error = 0;
  int unsigned last_address_cycle = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    address_valid = 0;
    data_valid = 0;
    data_waits = 0;
    other_waits_left = 0;
    error_first_seen = 0;
    reset_before = 0;
    reset_edges = 0;
    left_first_reset = 0;
  end

  // Bus ready: the data phase's owner drives it
  logic bus_dut_owns;
  logic bus_other_ready;

  initial begin
    bus_dut_owns = 0;
    bus_other_ready = 1;
  end

  assign hready = bus_dut_owns ? hreadyout : bus_other_ready;

  function automatic void drive_address();
    if (address_valid) begin
      hsel <= address_phase.to_dut;
      haddr <= address_phase.address;
      htrans <= address_phase.trans;
      hwrite <= address_phase.write;
      hsize <= address_phase.size;
    end else begin
      hsel <= 0;
      htrans <= 2'b00;
      haddr <= 12'($urandom);
      hwrite <= 1'($urandom);
    end
  endfunction

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!hresetn)
      fabric_reset_end_cycle = hclk_cycle;
    // The slave enters reset at the first edge. From the random state of
    // power-up it may need a second edge, so the first reset is judged from
    // its third edge on.
    if (reset_before && (left_first_reset || reset_edges >= 2)) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB: hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
    end
    reset_before = !hresetn;
    reset_edges = hresetn ? 0 : reset_edges + 1;
    if (hresetn)
      left_first_reset = 1;

    if (!hresetn) begin
      // Every transfer on the bus is lost with the fabric reset
      foreach (pending[i])
        results[pending[i].id] = '{ABORTED, 32'd0, 0, hclk_cycle};
      pending.delete();
      if (address_valid)
        results[address_phase.id] = '{ABORTED, 32'd0, 0, hclk_cycle};
      if (data_valid)
        results[data_phase.id] = '{ABORTED, 32'd0, data_waits, data_address_cycle};
      address_valid = 0;
      data_valid = 0;
      error_first_seen = 0;
      other_waits_left = 0;
      drive_address();
    end else begin
      // Response rules of the slave
      if (!(data_valid && data_phase.to_dut)) begin
        if (hreadyout !== 1'b1)
          fail("AHB: hreadyout low with no access pending");
        if (hresp !== 1'b0)
          fail("AHB: hresp ERROR with no access pending");
      end else begin
        if (error_first_seen && (hresp !== 1'b1 || hreadyout !== 1'b1))
          fail("AHB: ERROR response did not last exactly two cycles");
        if (!error_first_seen && hresp === 1'b1 && hreadyout === 1'b1)
          fail("AHB: ERROR response without its first cycle");
        if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
          fail("AHB: hreadyout unknown");
      end
      error_first_seen = data_valid && data_phase.to_dut && hresp === 1'b1 && hreadyout === 1'b0;

      if (hready) begin
        // Data phase ends
        if (data_valid) begin
          result_t result;
          result.status = (data_phase.to_dut && hresp === 1'b1) ? ERROR : OKAY;
          result.data = data_phase.to_dut ? hrdata : 32'd0;
          result.waits = data_waits;
          result.address_cycle = data_address_cycle;
          if (data_phase.to_dut && !data_phase.write && result.status == OKAY && $isunknown(hrdata))
            fail($sformatf("AHB: hrdata unknown in read of %h", data_phase.address));
          // Every register sits behind the crossing, so an access without a wait state was never taken
          if (data_phase.to_dut && data_waits == 0)
            fail($sformatf("AHB: access to %h ended without a wait state", data_phase.address));
          results[data_phase.id] = result;
          transfers_done++;
          if (result.status == ERROR)
            errors_seen++;
        end

        // An IDLE transfer right after an ERROR must see a zero-wait OKAY,
        // which the response rules above check in its data phase
        if (data_valid && data_phase.to_dut && hresp === 1'b1 && address_valid && address_phase.to_dut
            && !address_phase.trans[1])
          idle_after_error++;

        // Address phase moves to the data phase
        data_valid = address_valid && address_phase.trans[1];
        if (address_valid && !address_phase.trans[1])
          results[address_phase.id] = '{OKAY, 32'd0, 0, hclk_cycle};
        if (data_valid) begin
          data_phase = address_phase;
          data_waits = 0;
          data_address_cycle = hclk_cycle;
          if (data_phase.to_dut)
            other_waits_left = 0;
          else if (other_wait_exact >= 0)
            other_waits_left = other_wait_exact;
          else
            other_waits_left = $urandom_range(other_wait_max);
          hwdata <= data_phase.write ? data_phase.data : 32'($urandom);
        end
        address_valid = 0;
        if (pending.size() != 0) begin
          address_phase = pending.pop_front();
          address_valid = 1;
        end
        drive_address();
      end else begin
        if (address_valid && address_phase.to_dut && address_phase.trans[1])
          held_address_cycles++;
        data_waits++;
        if (other_waits_left != 0)
          other_waits_left--;
        if (data_waits == wait_limit)
          fail($sformatf("AHB: data phase of %h longer than %0d cycles", data_phase.address, wait_limit));
      end
    end

    bus_dut_owns <= data_valid && data_phase.to_dut;
    bus_other_ready <= !data_valid || other_waits_left == 0;
  end

  // Transfers
  function automatic int queue_transfer(bit to_dut, bit write, logic [11:0] address, logic [31:0] data,
                                        logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    transfer_t transfer;
    transfer.id = next_id++;
    transfer.to_dut = to_dut;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = trans;
    pending.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic wait_result(input int id, output int status, output logic [31:0] data);
    while (!results.exists(id))
      @(posedge hclk);
    status = results[id].status;
    data = results[id].data;
    last_address_cycle = results[id].address_cycle;
    results.delete(id);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int status);
    logic [31:0] ignored;
    int id = queue_transfer(1, 1, address, data, 3'($urandom_range(2)));
    wait_result(id, status, ignored);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int status);
    int id = queue_transfer(1, 0, address, 32'd0, 3'($urandom_range(2)));
    wait_result(id, status, data);
  endtask

  // Register access that must succeed
  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int status;
    write(address, data, status);
    if (status != OKAY)
      fail($sformatf("AHB: write of %h to %h ended with status %0d", data, address, status));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    int status;
    logic [31:0] data;
    read(address, data, status);
    if (status != OKAY)
      fail($sformatf("AHB: read of %h ended with status %0d", address, status));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB: read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

endmodule
