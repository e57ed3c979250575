// Four-state reset simulation of hj_gather with its eight slices
`timescale 1ns / 1ps

module hj_gather_reset_tb;

  import hj_pkg::*;

  localparam realtime CLK_PERIOD = 0.9375;
  localparam realtime HCLK_PERIOD = 1.875;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 40;
  localparam int IDLE_CYCLES = 40;

  // Clocks
  // The fabric clock starts at an odd offset, so that no hclk edge meets a
  // clk edge, as the two clocks are asynchronous.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #0.31;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // Inputs, all low
  logic                 rst_n;
  logic                 hresetn;
  logic [63:0]          s_axis_probe_tdata = '0;
  logic                 s_axis_probe_tvalid = 1'b0;
  logic                 s_axis_probe_tlast = 1'b0;
  logic                 m_axis_join_tready = 1'b0;
  logic                 m0_axi_arready = 1'b0;
  logic [255:0]         m0_axi_rdata = '0;
  logic [8:0]           m0_axi_rid = '0;
  logic [1:0]           m0_axi_rresp = '0;
  logic                 m0_axi_rlast = 1'b0;
  logic                 m0_axi_rvalid = 1'b0;
  logic                 m1_axi_arready = 1'b0;
  logic [255:0]         m1_axi_rdata = '0;
  logic [8:0]           m1_axi_rid = '0;
  logic [1:0]           m1_axi_rresp = '0;
  logic                 m1_axi_rlast = 1'b0;
  logic                 m1_axi_rvalid = 1'b0;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic [2:0]           ahb_hsize = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready = 1'b0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;

  // Outputs
  logic                 s_axis_probe_tready;
  logic [JOIN_BITS-1:0] m_axis_join_tdata;
  logic                 m_axis_join_tvalid;
  logic                 m_axis_join_tlast;
  logic [39:0]          m0_axi_araddr;
  logic [8:0]           m0_axi_arid;
  logic [7:0]           m0_axi_arlen;
  logic [2:0]           m0_axi_arsize;
  logic [1:0]           m0_axi_arburst;
  logic                 m0_axi_arvalid;
  logic                 m0_axi_rready;
  logic [39:0]          m1_axi_araddr;
  logic [8:0]           m1_axi_arid;
  logic [7:0]           m1_axi_arlen;
  logic [2:0]           m1_axi_arsize;
  logic [1:0]           m1_axi_arburst;
  logic                 m1_axi_arvalid;
  logic                 m1_axi_rready;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [31:0]          ahb_hrdata;
  logic [7:0]           scan_out;

  hj_gather dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .s_axis_probe_tdata (s_axis_probe_tdata),
    .s_axis_probe_tvalid(s_axis_probe_tvalid),
    .s_axis_probe_tready(s_axis_probe_tready),
    .s_axis_probe_tlast (s_axis_probe_tlast),
    .m_axis_join_tdata  (m_axis_join_tdata),
    .m_axis_join_tvalid (m_axis_join_tvalid),
    .m_axis_join_tready (m_axis_join_tready),
    .m_axis_join_tlast  (m_axis_join_tlast),
    .m0_axi_araddr      (m0_axi_araddr),
    .m0_axi_arid        (m0_axi_arid),
    .m0_axi_arlen       (m0_axi_arlen),
    .m0_axi_arsize      (m0_axi_arsize),
    .m0_axi_arburst     (m0_axi_arburst),
    .m0_axi_arvalid     (m0_axi_arvalid),
    .m0_axi_arready     (m0_axi_arready),
    .m0_axi_rdata       (m0_axi_rdata),
    .m0_axi_rid         (m0_axi_rid),
    .m0_axi_rresp       (m0_axi_rresp),
    .m0_axi_rlast       (m0_axi_rlast),
    .m0_axi_rvalid      (m0_axi_rvalid),
    .m0_axi_rready      (m0_axi_rready),
    .m1_axi_araddr      (m1_axi_araddr),
    .m1_axi_arid        (m1_axi_arid),
    .m1_axi_arlen       (m1_axi_arlen),
    .m1_axi_arsize      (m1_axi_arsize),
    .m1_axi_arburst     (m1_axi_arburst),
    .m1_axi_arvalid     (m1_axi_arvalid),
    .m1_axi_arready     (m1_axi_arready),
    .m1_axi_rdata       (m1_axi_rdata),
    .m1_axi_rid         (m1_axi_rid),
    .m1_axi_rresp       (m1_axi_rresp),
    .m1_axi_rlast       (m1_axi_rlast),
    .m1_axi_rvalid      (m1_axi_rvalid),
    .m1_axi_rready      (m1_axi_rready),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Check windows
  // The handshake outputs must be low from the first clk edge after rst_n
  // falls until every slice has seen its own rst_n rise.
  logic core_reset_seen = 1'b0;
  logic fabric_reset_seen = 1'b0;
  logic idle = 1'b0;
  logic report = 1'b0;
  logic slices_in_reset;
  logic core_hold;
  logic core_released;
  logic fabric_hold;
  logic fabric_released;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_reset_seen <= 1'b1;
    end
  end

  assign slices_in_reset = {dut.u_slice0.rst_n, dut.u_slice1.rst_n, dut.u_slice2.rst_n, dut.u_slice3.rst_n,
                            dut.u_slice4.rst_n, dut.u_slice5.rst_n, dut.u_slice6.rst_n, dut.u_slice7.rst_n}
                           !== 8'hFF;
  assign core_hold = core_reset_seen && (rst_n !== 1'b1 || slices_in_reset);
  assign core_released = core_reset_seen && rst_n === 1'b1;
  assign fabric_hold = fabric_reset_seen && hresetn !== 1'b1;
  assign fabric_released = fabric_reset_seen && hresetn === 1'b1;

  // Reset sequence
  // The resets start unknown and fall just after time zero, so that the
  // asynchronous reset flops see a falling edge. They rise between clock
  // edges, the fabric reset a little after the core reset.
  realtime core_release_time;
  realtime fabric_release_time;
  realtime slices_left_time = -1.0;

  initial begin
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (3) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    fabric_release_time = $realtime;

    repeat (SETTLE_CYCLES) @(posedge clk);
    idle = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("rst_n rose at %0.3f ns, hresetn at %0.3f ns, slices out of reset at %0.3f ns",
             core_release_time, fabric_release_time, slices_left_time);
    report = 1'b1;
    #1;
    finish_run();
  end

  always @(negedge clk) begin
    if (core_released && !slices_in_reset && slices_left_time < 0.0) begin
      slices_left_time = $realtime;
    end
  end

  // Watched outputs
  localparam int WATCHES = 22;
  logic [WATCHES-1:0] failed;

  hj_reset_watch #(.NAME("s_axis_probe_tready"), .HOLD_CHECK(1), .IDLE_CHECK(1), .IDLE_VALUE(1'b1)) u_watch_tready (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(s_axis_probe_tready), .failed(failed[0]));
  hj_reset_watch #(.NAME("m_axis_join_tvalid"), .HOLD_CHECK(1), .IDLE_CHECK(1)) u_watch_tvalid (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m_axis_join_tvalid), .failed(failed[1]));
  hj_reset_watch #(.NAME("m_axis_join_tlast")) u_watch_tlast (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m_axis_join_tlast), .failed(failed[2]));
  hj_reset_watch #(.NAME("m0_axi_arvalid"), .HOLD_CHECK(1), .IDLE_CHECK(1)) u_watch_arvalid0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_arvalid), .failed(failed[3]));
  hj_reset_watch #(.NAME("m1_axi_arvalid"), .HOLD_CHECK(1), .IDLE_CHECK(1)) u_watch_arvalid1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_arvalid), .failed(failed[4]));
  hj_reset_watch #(.NAME("m0_axi_rready"), .HOLD_CHECK(1), .IDLE_CHECK(1), .IDLE_VALUE(1'b1)) u_watch_rready0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_rready), .failed(failed[5]));
  hj_reset_watch #(.NAME("m1_axi_rready"), .HOLD_CHECK(1), .IDLE_CHECK(1), .IDLE_VALUE(1'b1)) u_watch_rready1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_rready), .failed(failed[6]));

  // Constant burst shape: two beats of 32 bytes, INCR
  hj_reset_watch #(.NAME("m0_axi_arlen"), .WIDTH(8), .IDLE_CHECK(1), .IDLE_VALUE(8'd1)) u_watch_arlen0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_arlen), .failed(failed[7]));
  hj_reset_watch #(.NAME("m0_axi_arsize"), .WIDTH(3), .IDLE_CHECK(1), .IDLE_VALUE(3'd5)) u_watch_arsize0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_arsize), .failed(failed[8]));
  hj_reset_watch #(.NAME("m0_axi_arburst"), .WIDTH(2), .IDLE_CHECK(1), .IDLE_VALUE(2'd1)) u_watch_arburst0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_arburst), .failed(failed[9]));
  hj_reset_watch #(.NAME("m1_axi_arlen"), .WIDTH(8), .IDLE_CHECK(1), .IDLE_VALUE(8'd1)) u_watch_arlen1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_arlen), .failed(failed[10]));
  hj_reset_watch #(.NAME("m1_axi_arsize"), .WIDTH(3), .IDLE_CHECK(1), .IDLE_VALUE(3'd5)) u_watch_arsize1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_arsize), .failed(failed[11]));
  hj_reset_watch #(.NAME("m1_axi_arburst"), .WIDTH(2), .IDLE_CHECK(1), .IDLE_VALUE(2'd1)) u_watch_arburst1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_arburst), .failed(failed[12]));

  // Fabric side: ready and OKAY while hresetn is low and while no access is pending
  hj_reset_watch #(.NAME("ahb_hreadyout"), .HOLD_CHECK(1), .HOLD_VALUE(1'b1), .IDLE_CHECK(1), .IDLE_VALUE(1'b1)) u_watch_hreadyout (
    .sample_clk(hclk), .hold(fabric_hold), .released(fabric_released), .idle(idle), .report(report),
    .value(ahb_hreadyout), .failed(failed[13]));
  hj_reset_watch #(.NAME("ahb_hresp"), .HOLD_CHECK(1), .IDLE_CHECK(1)) u_watch_hresp (
    .sample_clk(hclk), .hold(fabric_hold), .released(fabric_released), .idle(idle), .report(report),
    .value(ahb_hresp), .failed(failed[14]));

  // Scan outputs carry data only in shift mode, so only their being known is checked
  hj_reset_watch #(.NAME("scan_out"), .WIDTH(8)) u_watch_scan_out (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(scan_out), .failed(failed[15]));

  // Data fields, qualified by a valid or a completed read
  hj_reset_watch #(.NAME("m_axis_join_tdata"), .WIDTH(JOIN_BITS), .CHECKED(0)) u_watch_tdata (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m_axis_join_tdata), .failed(failed[16]));
  hj_reset_watch #(.NAME("m0_axi_araddr"), .WIDTH(40), .CHECKED(0)) u_watch_araddr0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_araddr), .failed(failed[17]));
  hj_reset_watch #(.NAME("m0_axi_arid"), .WIDTH(9), .CHECKED(0)) u_watch_arid0 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m0_axi_arid), .failed(failed[18]));
  hj_reset_watch #(.NAME("m1_axi_araddr"), .WIDTH(40), .CHECKED(0)) u_watch_araddr1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_araddr), .failed(failed[19]));
  hj_reset_watch #(.NAME("m1_axi_arid"), .WIDTH(9), .CHECKED(0)) u_watch_arid1 (
    .sample_clk(clk), .hold(core_hold), .released(core_released), .idle(idle), .report(report),
    .value(m1_axi_arid), .failed(failed[20]));
  hj_reset_watch #(.NAME("ahb_hrdata"), .WIDTH(32), .CHECKED(0)) u_watch_hrdata (
    .sample_clk(hclk), .hold(fabric_hold), .released(fabric_released), .idle(idle), .report(report),
    .value(ahb_hrdata), .failed(failed[21]));

  // Verdict
  task automatic finish_run();
    int count;
    count = 0;
    for (int i = 0; i < WATCHES; i++) begin
      if (failed[i] !== 1'b0) begin
        count++;
      end
    end
    if (count == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL, failing outputs: %0d", count);
    end
    $finish;
  endtask

endmodule
