// Watches one output through reset and reports whether it stayed known
`timescale 1ns / 1ps
module hj_reset_watch #(
  parameter NAME = "",
  parameter int WIDTH = 1,
  parameter bit CHECKED = 1'b1,
  parameter bit HOLD_CHECK = 1'b0,
  parameter logic [WIDTH-1:0] HOLD_VALUE = '0,
  parameter bit IDLE_CHECK = 1'b0,
  parameter logic [WIDTH-1:0] IDLE_VALUE = '0
) (
  input  logic             sample_clk,
  input  logic             hold,
  input  logic             released,
  input  logic             idle,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output logic             failed
);

  realtime first_known = -1.0;
  realtime first_failure = -1.0;
  string failure = "";
  int hold_samples = 0;
  int released_samples = 0;
  int idle_samples = 0;

  initial begin
    wait (!$isunknown(value));
    first_known = $realtime;
  end

  task automatic note_failure(input string text);
    if (first_failure < 0.0) begin
      first_failure = $realtime;
      failure = text;
    end
  endtask

  // Checks, sampled mid-cycle
  always @(negedge sample_clk) begin
    if (hold && HOLD_CHECK) begin
      hold_samples++;
      if (value !== HOLD_VALUE) begin
        note_failure($sformatf("%0h in reset, expected %0h", value, HOLD_VALUE));
      end
    end
    if (released) begin
      released_samples++;
      if ($isunknown(value)) begin
        note_failure($sformatf("%0h after reset", value));
      end
    end
    if (idle && IDLE_CHECK) begin
      idle_samples++;
      if (value !== IDLE_VALUE) begin
        note_failure($sformatf("%0h when idle, expected %0h", value, IDLE_VALUE));
      end
    end
  end

  // A window that was never sampled counts as a failure, so that a broken
  // testbench cannot pass quietly.
  always @(posedge report) begin
    if (HOLD_CHECK && hold_samples == 0) begin
      note_failure("reset window never sampled");
    end
    if (released_samples == 0 || (IDLE_CHECK && idle_samples == 0)) begin
      note_failure("window after reset never sampled");
    end
    print_line();
  end

  task automatic print_line();
    string known;
    string rules;
    if (first_known < 0.0) begin
      known = "never";
    end else begin
      known = $sformatf("%8.3f ns", first_known);
    end
    rules = "known after reset";
    if (HOLD_CHECK) begin
      rules = {rules, $sformatf(", %0h in reset", HOLD_VALUE)};
    end
    if (IDLE_CHECK) begin
      rules = {rules, $sformatf(", %0h when idle", IDLE_VALUE)};
    end
    if (!CHECKED) begin
      $display("%-22s -     known from %-11s  not checked", NAME, known);
    end else if (first_failure < 0.0) begin
      $display("%-22s PASS  known from %-11s  %s", NAME, known, rules);
    end else begin
      $display("%-22s FAIL  known from %-11s  %s at %0.3f ns", NAME, known, failure, first_failure);
    end
  endtask

  assign failed = CHECKED && first_failure >= 0.0;

endmodule
