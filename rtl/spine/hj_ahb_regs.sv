// AHB-Lite slave on hclk, fabric side of the register crossing
//
// A selected transfer is taken in its address phase, and its data phase is
// extended until the core has done the access through a four-phase req/ack
// handshake. A core reset is caught by a flag that the core reset clears at
// once. The request is held low while the flag is down, so the core never
// sees a request raised during its reset. An access whose request was up
// when the reset came is raised again once the core is back; an access that
// sees the core down for longer than DOWN_CYCLES ends with a two-cycle ERROR
// and never reaches the core after the reset. After such an abort, and after
// our own reset, no request is raised until ack has read low for eight
// cycles, so a stale ack can never complete a later access.
module hj_ahb_regs (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        hreset_released,
  input  logic        core_reset_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic        htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Crossing to the core side
  output logic        req,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data
);

  localparam logic [3:0] QUIET_CYCLES = 4'd8;
  localparam logic [2:0] DOWN_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PENDING,
    STATE_WAIT,
    STATE_ERROR
  } state_e;

  // Core reset flag and ack synchronizers
  logic core_up;
  logic core_up_sync;
  logic core_down;
  logic ack_sync;

  hj_reset_sync u_core_flag (
    .clk     (hclk),
    .arst_n  (core_reset_n),
    .rst_n   (core_up),
    .released()
  );

  hj_sync u_core_flag_sync (
    .clk   (hclk),
    .arst_n(1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  hj_sync u_ack_sync (
    .clk   (hclk),
    .arst_n(1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  assign core_down = !core_up_sync;

  // Quiet period after a reset or an abort
  logic [3:0] quiet_count;
  logic       link_ready;

  assign link_ready = quiet_count == QUIET_CYCLES;

  always_ff @(posedge hclk) begin
    if (!hreset_n || core_down) begin
      quiet_count <= '0;
    end else if (!link_ready) begin
      quiet_count <= ack_sync ? 4'd0 : quiet_count + 4'd1;
    end
  end

  // Transfer state
  state_e      state;
  logic        selected;
  logic [9:0]  pending_address;
  logic        pending_write;
  logic [2:0]  down_count;
  logic        down_timeout;
  logic        raise;

  assign selected = hsel && htrans && hready;
  assign down_timeout = core_down && down_count == DOWN_CYCLES;
  assign raise = state == STATE_PENDING && !core_down && link_ready && !ack_sync;

  // The core flag falls a few cycles after the core reset ends. A pending
  // transfer waits out that delay before it is refused, so that an access
  // in the first cycle after the core reset is carried out.
  always_ff @(posedge hclk) begin
    if (state != STATE_PENDING || !core_down) begin
      down_count <= '0;
    end else if (!down_timeout) begin
      down_count <= down_count + 3'd1;
    end
  end

  // A transfer is taken in its address phase even while the reset
  // synchronizer is still releasing, because the master may start one in
  // the first cycle after hresetn rises. A master in reset never selects,
  // and a transfer taken before the reset is dropped with the master.
  // The taken transfer is held for one more edge in reset, which covers a
  // synchronizer that resolves an edge late, but only while hresetn is still
  // high (hreset_released, the synchronizer's first stage), so that a new
  // fabric reset, or a flop that powers up set, leaves hreadyout high from
  // the first edge of the reset. The flag must not hold itself, or it would
  // keep hreadyout low through the whole reset and leave a pending transfer
  // with no address behind it.
  logic early_transfer;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      hresp <= 1'b0;
      req <= 1'b0;
      hrdata <= '0;
      if (selected || (early_transfer && hreset_released)) begin
        state <= STATE_PENDING;
        hreadyout <= 1'b0;
        early_transfer <= selected;
      end else begin
        state <= STATE_IDLE;
        hreadyout <= 1'b1;
        early_transfer <= 1'b0;
      end
    end else begin
      early_transfer <= 1'b0;
      case (state)
        STATE_IDLE: begin
          hresp <= 1'b0;
          if (selected) begin
            state <= STATE_PENDING;
            hreadyout <= 1'b0;
          end
        end
        STATE_PENDING: begin
          if (down_timeout) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (raise) begin
            state <= STATE_WAIT;
            req <= 1'b1;
          end
        end
        STATE_WAIT: begin
          // The request was up when the core reset came, so the core may
          // have done the access before its reset, which undid it, but not
          // after it. The access is raised again once the core is back.
          if (core_down) begin
            state <= STATE_PENDING;
            req <= 1'b0;
          end else if (ack_sync) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            req <= 1'b0;
            if (!write) begin
              hrdata <= read_data;
            end
          end
        end
        STATE_ERROR: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
      // The core flag falls at once with the core reset, but core_down
      // follows it only two or three edges later. Holding the request low
      // on the flag itself keeps a request raised in that time from the core.
      if (!core_up) begin
        req <= 1'b0;
      end
    end
  end

  // The address phase is held here until the request goes up. The crossing
  // registers have no reset, so that a fabric reset cannot change them under
  // an access that the core has already seen.
  always_ff @(posedge hclk) begin
    if (selected) begin
      pending_address <= haddr;
      pending_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (raise) begin
      address <= pending_address;
      write <= pending_write;
      write_data <= hwdata;
    end
  end

endmodule
