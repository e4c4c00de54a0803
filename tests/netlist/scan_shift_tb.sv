// Netlist testbench that shifts a pseudo-random pattern through all 16 scan chains.
`timescale 1ps / 1fs

module scan_shift_tb;

  localparam real CORE_PERIOD = 941.176;
  localparam real SMP_PERIOD  = 1017.25;
  localparam real HCLK_PERIOD = 4000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int  CHAINS      = 16;
  localparam int  MAX_CYCLES  = 100_000;
  localparam int  CHECKED     = 256;  // cycles compared after the longest chain is flushed

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] coef_data;
  wire         coef_valid;
  wire         coef_first;
  wire         coef_last;
  wire         coef_enable;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  int          length [CHAINS];
  bit          inverts [CHAINS];
  logic [15:0] applied [MAX_CYCLES];
  int          compared [CHAINS];
  int          errors = 0;

  // FREE-RUNNING CLOCKS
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
  // Shift mode with every reset released.
  oeq dut (
    .obs_data    (32'd0),
    .obs_valid   (1'b0),
    .ref_data    (64'd0),
    .ref_valid   (1'b0),
    .trigger     (1'b0),
    .smp_clk     (smp_clk),
    .smp_rst_n   (1'b1),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_first  (coef_first),
    .coef_last   (coef_last),
    .coef_enable (coef_enable),
    .coef_ready  (1'b0),
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .hclk        (hclk),
    .hresetn     (1'b1),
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
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .test_domain (2'b00),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN TABLE
  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    flops;
    int    parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL scan_shift_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL scan_shift_tb: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, flops, parity) != 3 || index != chain || flops < 1)
        $fatal(1, "FAIL scan_shift_tb: bad line for chain %0d in %s", chain, path);
      length[chain] = flops;
      inverts[chain] = parity[0];
    end
    $fclose(file);
  endtask

  // SHIFT
  // scan_in changes at the middle of the low phase and scan_out is sampled just before the rising edge.
  // The bit shifted in before edge k appears on scan_out after edge k + length - 1.
  initial begin
    int          cycles;
    int          longest;
    logic [31:0] lfsr;
    logic        expected;

    read_table();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + CHECKED;
    if (cycles > MAX_CYCLES)
      $fatal(1, "FAIL scan_shift_tb: chains of %0d flops exceed the pattern store", longest);

    lfsr = 32'h1D87_2B41;
    #(SCAN_PERIOD);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      #(SCAN_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      applied[edge_index] = scan_in;
      #(SCAN_PERIOD / 4.0 - 100.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          expected = applied[edge_index - length[chain]][chain] ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("FAIL %0.3f ns: scan_out[%0d] is %b before edge %0d, expected %b", $realtime / 1000.0, chain,
                       scan_out[chain], edge_index, expected);
          end
        end
      end

      #(100.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %5d flops, %s, %0d bits compared", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain]);
    if (errors == 0) begin
      $display("PASS scan_shift_tb");
      $finish;
    end
    $display("FAIL scan_shift_tb: %0d mismatches", errors);
    $fatal(1);
  end

endmodule
