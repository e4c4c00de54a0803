// Netlist testbench of the clock controllers and the hclk mux in shift, capture and functional mode.
`timescale 1ps / 1fs

module controller_tb;

  localparam real CORE_PERIOD = 941.176;
  localparam real SMP_PERIOD  = 1017.25;
  localparam real HCLK_PERIOD = 4000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int  PHASES      = 8;
  localparam int  SHIFT_COUNT = 4;

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [1:0]  test_domain = 2'b00;
  wire  [63:0] coef_data;
  wire         coef_valid;
  wire         coef_first;
  wire         coef_last;
  wire         coef_enable;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [15:0] scan_out;

  int errors = 0;

  // FREE-RUNNING CLOCKS
  // Start offsets keep the three functional clocks out of step with each other and with scan_clk.
  initial begin
    #(137.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(411.0);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #(1290.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  oeq dut (
    .obs_data    (32'd0),
    .obs_valid   (1'b0),
    .ref_data    (64'd0),
    .ref_valid   (1'b0),
    .trigger     (1'b0),
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_first  (coef_first),
    .coef_last   (coef_last),
    .coef_enable (coef_enable),
    .coef_ready  (1'b0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .hwrite      (1'b0),
    .hready      (1'b1),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .test_domain (test_domain),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // TREE ROOTS
  // The netlist of the delay runs names its instances with '__' in place of the dots.
`ifdef SDF
  wire core_root = dut.u_core_clock_controller__u_mux__u_cell.Y;
  wire smp_root  = dut.u_smp_clock_controller__u_mux__u_cell.Y;
  wire hclk_root = dut.u_hclk_mux__u_cell.Y;

  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("FAIL controller_tb: compiled for delays, but no +sdf=FILE given");
      $fatal(1);
    end
    $sdf_annotate(sdf_file, dut);
    $display("delays annotated from %s", sdf_file);
  end
`else
  wire core_root = dut.\u_core_clock_controller.u_mux.u_cell .Y;
  wire smp_root  = dut.\u_smp_clock_controller.u_mux.u_cell .Y;
  wire hclk_root = dut.\u_hclk_mux.u_cell .Y;

  initial $display("zero delay: no SDF annotated");
`endif

  // PORT TO ROOT DELAYS
  // Measured from the last rising edge of each clock port, and read in functional mode.
  realtime core_rise = 0.0;
  realtime smp_rise = 0.0;
  realtime hclk_rise = 0.0;
  realtime core_delay = 0.0;
  realtime smp_delay = 0.0;
  realtime hclk_delay = 0.0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge smp_clk) smp_rise = $realtime;
  always @(posedge hclk) hclk_rise = $realtime;
  always @(posedge core_root) core_delay = $realtime - core_rise;
  always @(posedge smp_root) smp_delay = $realtime - smp_rise;
  always @(posedge hclk_root) hclk_delay = $realtime - hclk_rise;

  // The plain hclk mux can cut one hclk phase short when test_mode changes. The rule that test_mode
  // changes only under all three resets keeps that phase inside the reset, and the resets must then
  // stay asserted for at least 8 full pulses on the hclk root.
  wire all_in_reset = ~core_rst_n & ~smp_rst_n & ~hresetn;

  clock_monitor #(.NAME("core root"), .FUNCTION_PERIOD(CORE_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) core_monitor (.clock(core_root), .tolerate(1'b0));
  clock_monitor #(.NAME("smp root"), .FUNCTION_PERIOD(SMP_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) smp_monitor (.clock(smp_root), .tolerate(1'b0));
  clock_monitor #(.NAME("hclk root"), .FUNCTION_PERIOD(HCLK_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) hclk_monitor (.clock(hclk_root), .tolerate(all_in_reset));

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  task automatic clear_monitors();
    core_monitor.clear();
    smp_monitor.clear();
    hclk_monitor.clear();
  endtask

  task automatic expect_pulses(input string stage, input string root, input int function_pulses, input int scan_pulses,
                               input int function_expected, input int scan_expected);
    if ($test$plusargs("verbose"))
      $display("%0.3f ns %s: %s root %0d functional, %0d scan pulses", $realtime / 1000.0, stage, root, function_pulses,
               scan_pulses);
    if (function_pulses != function_expected || scan_pulses != scan_expected)
      report($sformatf("%s: %s root gave %0d functional and %0d scan pulses, expected %0d and %0d", stage, root,
                       function_pulses, scan_pulses, function_expected, scan_expected));
  endtask

  // TESTER STEPS
  // scan_clk is held low between pulses, so scan_en and test_domain only ever change while it is low.
  task automatic scan_pulses(input int count);
    repeat (count) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 2.0);
  endtask

  task automatic wait_phase(input int clock_index, input int step);
    case (clock_index)
      0: begin
        @(posedge core_clk);
        #(CORE_PERIOD * step / PHASES);
      end
      1: begin
        @(posedge smp_clk);
        #(SMP_PERIOD * step / PHASES);
      end
      default: begin
        @(posedge hclk);
        #(HCLK_PERIOD * step / PHASES);
      end
    endcase
  endtask

  task automatic shift(input string stage);
    clear_monitors();
    scan_en = 1'b1;
    scan_pulses(SHIFT_COUNT);
    expect_pulses({stage, ", shift"}, "core", core_monitor.function_pulses, core_monitor.scan_pulses, 0, SHIFT_COUNT);
    expect_pulses({stage, ", shift"}, "smp", smp_monitor.function_pulses, smp_monitor.scan_pulses, 0, SHIFT_COUNT);
    expect_pulses({stage, ", shift"}, "hclk", hclk_monitor.function_pulses, hclk_monitor.scan_pulses, 0, SHIFT_COUNT);
  endtask

  // One capture window: scan_en falls at the given phase of the chosen functional clock,
  // and scan_clk gives the hclk flops their single capture pulse inside the window.
  task automatic capture(input logic [1:0] domain, input int clock_index, input int step);
    string stage;
    stage = $sformatf("capture, test_domain %b, scan_en falling at %0d/%0d of %0s", domain, step, PHASES,
                      clock_index == 0 ? "core_clk" : "smp_clk");
    test_domain = domain;
    shift(stage);
    clear_monitors();
    wait_phase(clock_index, step);
    scan_en = 1'b0;
    #(16 * SMP_PERIOD);
    scan_pulses(1);
    expect_pulses(stage, "core", core_monitor.function_pulses, core_monitor.scan_pulses, domain == 2'b01 ? 2 : 0, 0);
    expect_pulses(stage, "smp", smp_monitor.function_pulses, smp_monitor.scan_pulses, domain == 2'b10 ? 2 : 0, 0);
    expect_pulses(stage, "hclk", hclk_monitor.function_pulses, hclk_monitor.scan_pulses, 0, 1);
  endtask

  // test_mode falls at the given phase of hclk and rises at the mirrored phase, while all three resets
  // are asserted and scan_clk is low. Functional mode in between must give full pulses on every root.
  task automatic mode_change(input int step);
    string stage;
    stage = $sformatf("test_mode change at %0d/%0d of hclk under reset", step, PHASES);
    test_domain = 2'b00;
    shift(stage);
    scan_en = 1'b0;
    #(4 * SMP_PERIOD);
    clear_monitors();
    wait_phase(2, step);
    test_mode = 1'b0;
    #(8 * HCLK_PERIOD);
    if (step == 0)
      $display("port to root in functional mode: core %0.1f ps, smp %0.1f ps, hclk %0.1f ps", core_delay, smp_delay,
               hclk_delay);
`ifdef SDF
    if (step == 0 && (core_delay <= 0.0 || smp_delay <= 0.0 || hclk_delay <= 0.0))
      report("the annotated delays do not reach the roots");
`endif
    if (core_monitor.function_pulses < 30 || smp_monitor.function_pulses < 30 || hclk_monitor.function_pulses < 7)
      report($sformatf("%s: %0d, %0d and %0d functional pulses on the core, smp and hclk roots in 8 hclk periods",
                       stage, core_monitor.function_pulses, smp_monitor.function_pulses, hclk_monitor.function_pulses));
    wait_phase(2, PHASES - 1 - step);
    test_mode = 1'b1;
    #(2 * HCLK_PERIOD);
  endtask

  function automatic int error_count();
    return errors + core_monitor.errors + smp_monitor.errors + hclk_monitor.errors;
  endfunction

  task automatic summary(input string part, input int count);
    if (count == 0)
      $display("%-44s pass", part);
    else
      $display("%-44s fail, %0d errors", part, count);
  endtask

  // SEQUENCE
  initial begin
    int first_error;
    int mode_errors;
    int capture_errors;
    int domain_errors;

    // Power-up in shift mode under reset, which also clears the window flops.
    scan_pulses(2);
    shift("power-up");

    // DR9: test_mode changes under reset
    first_error = error_count();
    for (int step = 0; step < PHASES; step++)
      mode_change(step);
    shift("after the mode changes");
    scan_pulses(8);
    if (hclk_monitor.tolerated > 0 && hclk_monitor.pulses_since_short < 8)
      report($sformatf("only %0d full pulses on the hclk root between the last short phase and the reset release",
                       hclk_monitor.pulses_since_short));
    $display("short hclk root phases inside the reset: %0d", hclk_monitor.tolerated);
    mode_errors = error_count() - first_error;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    hresetn = 1'b1;

    // DR5: scan_en falling at every phase of the selected clock
    first_error = error_count();
    for (int step = 0; step < PHASES; step++)
      capture(2'b01, 0, step);
    for (int step = 0; step < PHASES; step++)
      capture(2'b10, 1, step);
    capture_errors = error_count() - first_error;

    // DR8: no domain or both domains selected
    first_error = error_count();
    for (int step = 0; step < PHASES; step += 2) begin
      capture(2'b11, 0, step);
      capture(2'b11, 1, step + 1);
      capture(2'b00, 0, step + 1);
      capture(2'b00, 1, step);
    end
    shift("end");
    domain_errors = error_count() - first_error;

    summary("test_mode changes under reset, hclk root", mode_errors);
    summary("capture windows of the selected domain", capture_errors);
    summary("capture windows with test_domain 11 and 00", domain_errors);
    if (error_count() == 0) begin
      $display("PASS controller_tb");
      $finish;
    end
    $display("FAIL controller_tb: %0d errors", error_count());
    $fatal(1);
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL controller_tb: time-out");
    $fatal(1);
  end

endmodule
