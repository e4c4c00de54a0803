// Netlist testbench that releases the three resets from an all-unknown start and watches the control outputs.
`timescale 1ps / 1fs

module xcheck_tb;

  localparam real CORE_PERIOD  = 941.176;
  localparam real SMP_PERIOD   = 1017.25;
  localparam real HCLK_PERIOD  = 4000.0;
  localparam real CLOCK_START  = 1290.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 300;  // hclk cycles checked after the resets end
  localparam int  READ_CYCLE   = 20;
  localparam logic [11:0] READ_ADDRESS = 12'h000;

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] obs_data = '0;
  logic        obs_valid = 1'b0;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic        coef_ready = 1'b0;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'b010;
  wire         hready;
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

  bit checking = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int hclk_checks = 0;

  // A single slave on the bus, so hready follows hreadyout. An unknown hreadyout is reported, not waited on.
  assign hready = hreadyout !== 1'b0;

  // CLOCKS
  // All three start within the first hclk period and run from there on.
  initial begin
    #(137.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(411.0);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #(CLOCK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  oeq dut (
    .obs_data    (obs_data),
    .obs_valid   (obs_valid),
    .ref_data    (ref_data),
    .ref_valid   (ref_valid),
    .trigger     (1'b0),
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_first  (coef_first),
    .coef_last   (coef_last),
    .coef_enable (coef_enable),
    .coef_ready  (coef_ready),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .hwrite      (hwrite),
    .hready      (hready),
    .haddr       (haddr),
    .htrans      (htrans),
    .hsize       (hsize),
    .hwdata      (32'd0),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .test_domain (2'b00),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // INPUT TRAFFIC
  // Known pseudo-random values on the sample and coefficient ports, so that only the reset decides what is known.
  logic [31:0] smp_lfsr = 32'h6A09_E667;
  logic [31:0] core_lfsr = 32'hBB67_AE85;

  always @(posedge smp_clk) begin
    smp_lfsr  <= {smp_lfsr[30:0], smp_lfsr[31] ^ smp_lfsr[21] ^ smp_lfsr[1] ^ smp_lfsr[0]};
    obs_data  <= smp_lfsr;
    ref_data  <= {smp_lfsr, ~smp_lfsr};
    obs_valid <= smp_lfsr[3];
    ref_valid <= smp_lfsr[7] & smp_lfsr[9];
  end

  always @(posedge core_clk) begin
    core_lfsr  <= {core_lfsr[30:0], core_lfsr[31] ^ core_lfsr[21] ^ core_lfsr[1] ^ core_lfsr[0]};
    coef_ready <= core_lfsr[5];
  end

  // OUTPUT CHECKS
  // Outputs come from flops, so each one is sampled once per cycle of its own clock, away from the launching edge.
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if (^{coef_valid, coef_first, coef_last, coef_enable} === 1'bx)
        report($sformatf("coef_valid %b, coef_first %b, coef_last %b, coef_enable %b", coef_valid, coef_first,
                         coef_last, coef_enable));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      if (^{hreadyout, hresp, irq} === 1'bx)
        report($sformatf("hreadyout %b, hresp %b, irq %b", hreadyout, hresp, irq));
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] read_data;

    // Minimum reset, counted from the start of hclk, released between clock edges.
    #(CLOCK_START + RESET_CYCLES * HCLK_PERIOD + 300.0);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    if (^{coef_valid, coef_first, coef_last, coef_enable, hreadyout, hresp, irq} === 1'bx)
      report("control outputs unknown at the end of the reset");

    // One register read in the AHB address and data phases
    repeat (READ_CYCLE) @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = READ_ADDRESS;
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    while (hreadyout === 1'b0)
      @(negedge hclk);
    read_data = hrdata;
    $display("read of 0x%03h returned 0x%08h with hresp %b", READ_ADDRESS, read_data, hresp);
    if (^read_data === 1'bx)
      report($sformatf("read data 0x%08h has unknown bits", read_data));

    repeat (RUN_CYCLES - READ_CYCLE) @(posedge hclk);
    $display("%0d core_clk and %0d hclk cycles checked", core_checks, hclk_checks);
    if (errors == 0) begin
      $display("PASS xcheck_tb");
      $finish;
    end
    $display("FAIL xcheck_tb: %0d errors", errors);
    $fatal(1);
  end

endmodule
