// Testbench of band_extractor with behavioural observation and band RAMs against the generated band images.
`timescale 1ps / 1ps

module band_extractor_tb;

  localparam int MAX_CYCLES  = 4200;
  localparam int TIMEOUT     = 6000;
  localparam logic [127:0] UNTOUCHED = {4{32'hdead_beef}};

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #470 clk = ~clk;

  string folder;
  int    corrupt;
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $realtime, text);
    end
  endtask

  // DUT AND RAMS
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic         done;
  logic         band = 1'b0;
  logic [31:0]  frequency = '0;
  logic [31:0]  start_index = '0;
  logic [3:0]   fine_delay = '0;
  logic [3:0]   frac_delay = '0;
  logic [3:0]   obs_ce;
  logic [7:0]   obs_addr;
  logic [127:0] obs_rdata [4];
  logic [1:0]   band_ce;
  logic         band_we;
  logic [7:0]   band_addr;
  logic [127:0] band_wdata;
  logic [127:0] band_rdata [2];

  band_extractor u_dut (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .abort       (abort),
    .done        (done),
    .band        (band),
    .frequency   (frequency),
    .start_index (start_index),
    .fine_delay  (fine_delay),
    .frac_delay  (frac_delay),
    .obs_ce      (obs_ce),
    .obs_addr    (obs_addr),
    .obs_rdata0  (obs_rdata[0]),
    .obs_rdata1  (obs_rdata[1]),
    .obs_rdata2  (obs_rdata[2]),
    .obs_rdata3  (obs_rdata[3]),
    .band_ce     (band_ce),
    .band_we     (band_we),
    .band_addr   (band_addr),
    .band_wdata  (band_wdata)
  );

  for (genvar ram = 0; ram < 4; ram++) begin : g_obs
    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (obs_ce[ram]),
      .we    (1'b0),
      .addr  (obs_addr),
      .wdata (128'd0),
      .rdata (obs_rdata[ram])
    );
  end

  for (genvar ram = 0; ram < 2; ram++) begin : g_band
    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (band_ce[ram]),
      .we    (band_we),
      .addr  (band_addr),
      .wdata (band_wdata),
      .rdata (band_rdata[ram])
    );
  end

  // PORT MONITOR
  // Idle request ports must be zero, because memory_router ORs the units' requests.
  int  obs_reads = 0;
  int  band_writes = 0;
  bit  done_allowed = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (obs_ce == 4'd0 && obs_addr != 8'd0) report("obs_addr nonzero without obs_ce");
      if (!$onehot0(obs_ce)) report($sformatf("obs_ce %b is not one-hot", obs_ce));
      if (band_ce == 2'd0 && (band_we || band_addr != 8'd0 || band_wdata != 128'd0))
        report("band request nonzero without band_ce");
      if (band_ce != 2'd0 && band_ce != (band ? 2'b10 : 2'b01))
        report($sformatf("band_ce %b for band %0d", band_ce, band));
      if (band_ce != 2'd0 && !band_we) report("band RAM read by the extractor");
      if (done && !done_allowed) report("done outside a complete step");
      if (obs_ce != 4'd0) obs_reads++;
      if (band_ce != 2'd0) band_writes++;
    end
  end

  // STEPS
  task automatic load_case(input int index);
    for (int ram = 0; ram < 4; ram++) begin
      string name = $sformatf("%s/case%0d/obs%0d.hex", folder, index, ram);
      case (ram)
        0: $readmemh(name, g_obs[0].u_ram.u_macro.mem);
        1: $readmemh(name, g_obs[1].u_ram.u_macro.mem);
        2: $readmemh(name, g_obs[2].u_ram.u_macro.mem);
        default: $readmemh(name, g_obs[3].u_ram.u_macro.mem);
      endcase
    end
    for (int word = 0; word < 256; word++) begin
      g_band[0].u_ram.u_macro.mem[word] = UNTOUCHED;
      g_band[1].u_ram.u_macro.mem[word] = UNTOUCHED;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Runs one step to done and returns the cycles from the start pulse to done
  task automatic run_step(output int cycles);
    obs_reads = 0;
    band_writes = 0;
    done_allowed = 1'b1;
    pulse_start();
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      report("no done");
    end
    @(negedge clk);
    if (done) report("done longer than one cycle");
    done_allowed = 1'b0;
  endtask

  task automatic check_band(input int index, input string name, input int cycles);
    logic [127:0] expected [256];
    int           errors_before = errors;
    $readmemh($sformatf("%s/case%0d/band.hex", folder, index), expected);
    if (corrupt != 0) begin
      expected[index] = expected[index] ^ 128'd1;
    end
    for (int word = 0; word < 256; word++) begin
      logic [127:0] got;
      logic [127:0] other;
      got   = band ? g_band[1].u_ram.u_macro.mem[word] : g_band[0].u_ram.u_macro.mem[word];
      other = band ? g_band[0].u_ram.u_macro.mem[word] : g_band[1].u_ram.u_macro.mem[word];
      if (got !== expected[word]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (got[32*lane +: 32] !== expected[word][32*lane +: 32]) begin
            report($sformatf("%s: band sample %0d is %08x, expected %08x", name, 4 * word + lane,
                             got[32*lane +: 32], expected[word][32*lane +: 32]));
          end
        end
      end
      if (other !== UNTOUCHED) report($sformatf("%s: other band RAM word %0d written", name, word));
    end
    if (obs_reads != 1024) report($sformatf("%s: %0d observation reads, expected 1024", name, obs_reads));
    if (band_writes != 256) report($sformatf("%s: %0d band writes, expected 256", name, band_writes));
    if (cycles > MAX_CYCLES) report($sformatf("%s: %0d cycles, more than %0d", name, cycles, MAX_CYCLES));
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s: %0d cycles from start to done", name, cycles);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Aborts a step after delay cycles and checks that it goes quiet without done
  task automatic abort_step(input int delay, input string name);
    int errors_before = errors;
    pulse_start();
    repeat (delay) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    repeat (3) @(negedge clk);
    repeat (200) begin
      if (obs_ce != 4'd0 || band_ce != 2'd0 || band_we || done) begin
        report($sformatf("%s: requests or done after the abort", name));
        break;
      end
      @(negedge clk);
    end
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    int    list;
    int    index;
    int    band_value;
    int    fine_value;
    int    fraction_value;
    int    cycles;
    int    most_cycles;
    string name;
    logic [31:0] frequency_value;
    logic [31:0] start_value;

    most_cycles = 0;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "band_extractor_tb: +cases=FOLDER is required");
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "band_extractor_tb: cannot open %s/cases.txt", folder);
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // A start with its abort during the phase multiply and another during the stream
    load_case(0);
    abort_step(10, "abort_in_multiply");
    abort_step(2500, "abort_in_stream");

    while ($fscanf(list, "%d %d %h %h %h %h %s\n", index, band_value, frequency_value, start_value,
                   fine_value, fraction_value, name) == 7) begin
      load_case(index);
      band        = band_value[0];
      frequency   = frequency_value;
      start_index = start_value;
      fine_delay  = fine_value[3:0];
      frac_delay  = fraction_value[3:0];
      run_step(cycles);
      check_band(index, name, cycles);
      most_cycles = (cycles > most_cycles) ? cycles : most_cycles;
      repeat (5) @(negedge clk);
    end
    $fclose(list);

    $display("FIGURE extract_cycles %0d", most_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 10) begin
      $fatal(1, "band_extractor_tb: %0d errors", errors);
    end
    $display("PASS band_extractor_tb");
    $finish;
  end

endmodule
