// Pulse classifier for one clock tree root in a netlist simulation.
`timescale 1ps / 1fs

module clock_monitor #(
  parameter string NAME            = "clock",
  parameter real   FUNCTION_PERIOD = 1000.0,
  parameter real   SCAN_PERIOD     = 10000.0,
  parameter real   TOLERANCE       = 0.05
) (
  input wire clock,
  input wire tolerate    // short phases are expected while this is high
);

  int  function_pulses = 0;
  int  scan_pulses = 0;
  int  errors = 0;
  int  tolerated = 0;
  int  pulses_since_short = 0;
  real last_rise = -1.0;
  real last_fall = -1.0;
  real previous_function_fall = -1.0;

  function automatic bit near(input real width, input real target);
    return width >= target * (1.0 - TOLERANCE) && width <= target * (1.0 + TOLERANCE);
  endfunction

  // A short phase while tolerate is high is counted apart, and the full pulses after it are counted
  // so that the testbench can require enough of them before the resets are released.
  task automatic report(input string text);
    if (tolerate === 1'b1) begin
      tolerated++;
      pulses_since_short = 0;
      return;
    end
    errors++;
    if (errors <= 10)
      $display("FAIL %0.3f ns %s: %s", $realtime / 1000.0, NAME, text);
  endtask

  // Counters restart at the beginning of every phase of the test sequence.
  task automatic clear();
    function_pulses = 0;
    scan_pulses = 0;
    previous_function_fall = -1.0;
  endtask

  // EDGES
  always @(clock) begin
    if (clock === 1'b1) begin
      if (last_fall >= 0.0 && $realtime - last_fall < FUNCTION_PERIOD / 2.0 * (1.0 - TOLERANCE))
        report($sformatf("runt low phase of %0.1f ps", $realtime - last_fall));
      last_rise = $realtime;
    end else if (clock === 1'b0) begin
      if (last_rise >= 0.0 && near($realtime - last_rise, FUNCTION_PERIOD / 2.0)) begin
        if (previous_function_fall >= 0.0 && !near(last_rise - previous_function_fall, FUNCTION_PERIOD / 2.0))
          report($sformatf("low phase of %0.1f ps between two functional pulses", last_rise - previous_function_fall));
        function_pulses++;
        pulses_since_short++;
        previous_function_fall = $realtime;
      end else if (last_rise >= 0.0 && near($realtime - last_rise, SCAN_PERIOD / 2.0)) begin
        scan_pulses++;
        pulses_since_short++;
        previous_function_fall = -1.0;
      end else if (last_rise >= 0.0) begin
        report($sformatf("high phase of %0.1f ps", $realtime - last_rise));
        previous_function_fall = -1.0;
      end
      last_fall = $realtime;
    end else if ($realtime > 0.0) begin
      report($sformatf("clock is %b", clock));
    end
  end

endmodule
