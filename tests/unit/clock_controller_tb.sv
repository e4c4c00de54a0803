// Testbench of the two clock controllers: pulse counts and widths in shift, capture and functional mode.
`timescale 1ps / 1fs

module clock_controller_tb;

  localparam real CORE_HALF = 470.588;
  localparam real SMP_HALF  = 508.625;
  localparam real SCAN_HALF = 5000.0;
  localparam real TOLERANCE = 0.01;

  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] test_domain = 2'b00;
  logic       core_out;
  logic       smp_out;

  int errors = 0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SMP_HALF) smp_clk = ~smp_clk;

  // DEVICES UNDER TEST
  clock_controller u_core (
    .func_clock (core_clk),
    .scan_clock (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .select     (test_domain == 2'b01),
    .clock_out  (core_out)
  );

  clock_controller u_smp (
    .func_clock (smp_clk),
    .scan_clock (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .select     (test_domain == 2'b10),
    .clock_out  (smp_out)
  );

  // PULSE MONITORS
  int  core_scan_pulses = 0;
  int  core_func_pulses = 0;
  int  smp_scan_pulses = 0;
  int  smp_func_pulses = 0;
  int  core_clk_edges = 0;
  int  smp_clk_edges = 0;
  real core_rise = 0.0;
  real core_fall = 0.0;
  real smp_rise = 0.0;
  real smp_fall = 0.0;
  bit  core_rise_scan;
  bit  smp_rise_scan;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  always @(posedge core_clk) core_clk_edges++;
  always @(posedge smp_clk) smp_clk_edges++;

  always @(posedge core_out) begin
    if (core_fall > 0.0 && $realtime - core_fall < CORE_HALF - TOLERANCE)
      report($sformatf("core low phase of %0.3f ps", $realtime - core_fall));
    core_rise = $realtime;
    core_rise_scan = scan_en;
    if (scan_en)
      core_scan_pulses++;
    else
      core_func_pulses++;
  end

  always @(negedge core_out) begin
    real width;
    width = $realtime - core_rise;
    core_fall = $realtime;
    if (core_rise_scan && (width < SCAN_HALF - TOLERANCE || width > SCAN_HALF + TOLERANCE))
      report($sformatf("core scan pulse of %0.3f ps", width));
    if (!core_rise_scan && (width < CORE_HALF - TOLERANCE || width > CORE_HALF + TOLERANCE))
      report($sformatf("core functional pulse of %0.3f ps", width));
  end

  always @(posedge smp_out) begin
    if (smp_fall > 0.0 && $realtime - smp_fall < CORE_HALF - TOLERANCE)
      report($sformatf("smp low phase of %0.3f ps", $realtime - smp_fall));
    smp_rise = $realtime;
    smp_rise_scan = scan_en;
    if (scan_en)
      smp_scan_pulses++;
    else
      smp_func_pulses++;
  end

  always @(negedge smp_out) begin
    real width;
    width = $realtime - smp_rise;
    smp_fall = $realtime;
    if (smp_rise_scan && (width < SCAN_HALF - TOLERANCE || width > SCAN_HALF + TOLERANCE))
      report($sformatf("smp scan pulse of %0.3f ps", width));
    if (!smp_rise_scan && (width < SMP_HALF - TOLERANCE || width > SMP_HALF + TOLERANCE))
      report($sformatf("smp functional pulse of %0.3f ps", width));
  end

  task automatic clear_counts();
    core_scan_pulses = 0;
    core_func_pulses = 0;
    smp_scan_pulses = 0;
    smp_func_pulses = 0;
    core_clk_edges = 0;
    smp_clk_edges = 0;
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  // CAPTURE WINDOW
  // One shift of four scan_clk pulses, then scan_en falls at the given phase of the reference clock.
  task automatic capture_window(input bit on_smp, input int phase);
    int core_expected;
    int smp_expected;
    scan_en = 1'b1;
    #(SCAN_HALF);
    clear_counts();
    repeat (4) scan_pulse();
    if (core_scan_pulses != 4 || smp_scan_pulses != 4 || core_func_pulses != 0 || smp_func_pulses != 0)
      report($sformatf("shift: core %0d/%0d smp %0d/%0d scan/functional pulses", core_scan_pulses, core_func_pulses, smp_scan_pulses, smp_func_pulses));

    if (on_smp) begin
      @(posedge smp_clk);
      #(2.0 * SMP_HALF * phase / 8.0);
    end else begin
      @(posedge core_clk);
      #(2.0 * CORE_HALF * phase / 8.0);
    end
    clear_counts();
    scan_en = 1'b0;

    // A scan_clk pulse in capture clocks the hclk flops and must not reach these trees.
    #(15000.0);
    scan_pulse();
    #(15000.0);
    core_expected = (test_domain == 2'b01) ? 2 : 0;
    smp_expected  = (test_domain == 2'b10) ? 2 : 0;
    if (core_func_pulses != core_expected || smp_func_pulses != smp_expected || core_scan_pulses != 0 || smp_scan_pulses != 0)
      report($sformatf("capture, test_domain %b, %s phase %0d/8: core %0d smp %0d functional pulses, expected %0d and %0d",
                       test_domain, on_smp ? "smp" : "core", phase, core_func_pulses, smp_func_pulses, core_expected, smp_expected));
  endtask

  // SEQUENCE
  initial begin
    // functional mode
    #(20000.0);
    clear_counts();
    #(100000.0);
    if (core_func_pulses != core_clk_edges || smp_func_pulses != smp_clk_edges || core_func_pulses < 100)
      report($sformatf("functional: core %0d of %0d edges, smp %0d of %0d edges", core_func_pulses, core_clk_edges, smp_func_pulses, smp_clk_edges));

    // shift and capture
    @(negedge core_clk);
    test_mode = 1'b1;
    for (int domain = 0; domain < 4; domain++) begin
      test_domain = domain[1:0];
      for (int phase = 0; phase < 8; phase++) begin
        capture_window(1'b0, phase);
        capture_window(1'b1, phase);
      end
    end

    // scan_en held low through a long capture
    test_domain = 2'b01;
    scan_en = 1'b1;
    #(SCAN_HALF);
    scan_pulse();
    clear_counts();
    scan_en = 1'b0;
    #(500000.0);
    if (core_func_pulses != 2 || smp_func_pulses != 0)
      report($sformatf("long capture: core %0d smp %0d functional pulses", core_func_pulses, smp_func_pulses));

    // back to functional mode
    scan_en = 1'b1;
    #(SCAN_HALF);
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_domain = 2'b00;
    #(20000.0);
    clear_counts();
    #(50000.0);
    if (core_func_pulses != core_clk_edges || smp_func_pulses != smp_clk_edges)
      report($sformatf("functional after test: core %0d of %0d, smp %0d of %0d", core_func_pulses, core_clk_edges, smp_func_pulses, smp_clk_edges));

    if (errors != 0)
      $fatal(1, "FAIL clock_controller_tb: %0d errors", errors);
    $display("PASS clock_controller_tb");
    $finish;
  end

  initial begin
    #(20.0e6);
    $fatal(1, "FAIL clock_controller_tb: time-out");
  end

endmodule
