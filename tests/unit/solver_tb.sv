// Testbench of solver: complete solves on both solve RAMs, compared word for word with the model.
`timescale 1ns / 1ps

module solver_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic        band = 1'b0;
  logic [1:0]  band_enable = 2'b11;
  logic [31:0] threshold = '0;
  logic        done;
  logic        fail;
  logic [1:0]  solve_ce;
  logic        solve_we;
  logic [7:0]  solve_addr;
  logic [63:0] solve_wdata;
  logic [63:0] solve_rdata0;
  logic [63:0] solve_rdata1;

  solver dut (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .abort        (abort),
    .done         (done),
    .band         (band),
    .band_enable  (band_enable),
    .threshold    (threshold),
    .fail         (fail),
    .solve_ce     (solve_ce),
    .solve_we     (solve_we),
    .solve_addr   (solve_addr),
    .solve_wdata  (solve_wdata),
    .solve_rdata0 (solve_rdata0),
    .solve_rdata1 (solve_rdata1)
  );

  always #0.5 clk = ~clk;

  // SOLVE RAMS
  // Read data is valid only in the cycle after the read; otherwise it is noise.
  logic [63:0] ram [2][256];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (solve_ce[r] && solve_we)
        ram[r][solve_addr] <= solve_wdata;
    end
    solve_rdata0 <= (solve_ce[0] && !solve_we) ? ram[0][solve_addr] : {$urandom, $urandom};
    solve_rdata1 <= (solve_ce[1] && !solve_we) ? ram[1][solve_addr] : {$urandom, $urandom};
  end

  // PORT CHECKS
  int errors = 0;
  longint cycle = 0;
  longint last_read [256];
  logic   pivot_read [256];
  int longest_update = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (solve_ce == 2'b11) begin
        errors++;
        $display("ERROR: both solve RAMs enabled");
      end
      if (solve_ce == 2'b00 && (solve_we || solve_addr != 0 || solve_wdata != 0)) begin
        errors++;
        $display("ERROR: idle memory request not zero at cycle %0d", cycle);
      end
      if (solve_ce != 2'b00 && !solve_we) begin
        last_read[solve_addr] <= cycle;
        pivot_read[solve_addr] <= (dut.phase == dut.PHASE_PIVOT);
      end
      // element updates write back within 9 cycles of their read; r(k) is not an element update
      if (solve_ce != 2'b00 && solve_we && solve_addr < 8'd230 && !pivot_read[solve_addr]) begin
        if (cycle - last_read[solve_addr] > 9) begin
          errors++;
          $display("ERROR: word %0d written %0d cycles after its read", solve_addr, cycle - last_read[solve_addr]);
        end
        if (int'(cycle - last_read[solve_addr]) > longest_update)
          longest_update <= int'(cycle - last_read[solve_addr]);
      end
    end
  end

  // CASES
  typedef struct {
    string       name;
    logic        band;
    logic [1:0]  band_enable;
    logic [31:0] threshold;
    logic        fail;
    logic [63:0] initial_words [256];
    logic [63:0] final_words [256];
  } solve_case_t;

  solve_case_t cases [$];

  task automatic read_cases(input string path);
    int file;
    int count;
    int fields;
    solve_case_t entry;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    fields = $fscanf(file, "%d\n", count);
    for (int n = 0; n < count; n++) begin
      int band_value, enable_value, fail_value;
      fields = $fscanf(file, "%s %d %d %h %d\n", entry.name, band_value, enable_value, entry.threshold, fail_value);
      if (fields != 5) begin
        $display("FAIL: bad case header in %s", path);
        $fatal(1);
      end
      entry.band = band_value[0];
      entry.band_enable = enable_value[1:0];
      entry.fail = fail_value[0];
      for (int j = 0; j < 256; j++) begin
        fields = $fscanf(file, "%h\n", word);
        entry.initial_words[j] = word;
      end
      for (int j = 0; j < 256; j++) begin
        fields = $fscanf(file, "%h\n", word);
        entry.final_words[j] = word;
      end
      cases.push_back(entry);
    end
    $fclose(file);
  endtask

  // Starts a solve and waits for done. Returns the cycles from start to done.
  task automatic run_solve(input solve_case_t entry, output int cycles);
    logic [63:0] other [256];
    for (int j = 0; j < 256; j++) begin
      ram[entry.band][j] = entry.initial_words[j];
      other[j] = {$urandom, $urandom};
      ram[~entry.band][j] = other[j];
    end
    @(posedge clk);
    start <= 1'b1;
    band <= entry.band;
    band_enable <= entry.band_enable;
    threshold <= entry.threshold;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      #0.1;
      cycles++;
    end while (!done && cycles < 40000);
    if (!done) begin
      errors++;
      $display("ERROR: %s: no done", entry.name);
    end
    for (int j = 0; j < 256; j++) begin
      if (ram[~entry.band][j] !== other[j]) begin
        errors++;
        $display("ERROR: %s: the other solve RAM changed at word %0d", entry.name, j);
      end
    end
  endtask

  task automatic check_case(input solve_case_t entry, input int cycles);
    int mismatches = 0;
    if (fail !== entry.fail) begin
      errors++;
      $display("ERROR: %s: fail %b, expected %b", entry.name, fail, entry.fail);
    end
    for (int j = 0; j < 256; j++) begin
      if (ram[entry.band][j] !== entry.final_words[j]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("ERROR: %s: word %0d is %016h, expected %016h", entry.name, j,
                   ram[entry.band][j], entry.final_words[j]);
      end
    end
    errors += mismatches;
    @(posedge clk);
    #0.1;
    if (done) begin
      errors++;
      $display("ERROR: %s: done longer than one cycle", entry.name);
    end
    if (fail !== entry.fail) begin
      errors++;
      $display("ERROR: %s: fail not held after done", entry.name);
    end
    $display("%-24s band %0d enable %b: %s, %0d cycles, %0d words differ", entry.name, entry.band,
             entry.band_enable, entry.fail ? "fails" : "solves", cycles, mismatches);
  endtask

  // An abort stops the solve at once and the next start runs normally
  task automatic check_abort(input solve_case_t entry, input int abort_cycle);
    int cycles;
    for (int j = 0; j < 256; j++)
      ram[entry.band][j] = entry.initial_words[j];
    @(posedge clk);
    start <= 1'b1;
    band <= entry.band;
    band_enable <= entry.band_enable;
    threshold <= entry.threshold;
    @(posedge clk);
    start <= 1'b0;
    repeat (abort_cycle) @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    for (cycles = 0; cycles < 200; cycles++) begin
      #0.1;
      if (done) begin
        errors++;
        $display("ERROR: done after abort");
      end
      if (cycles >= 2 && solve_ce != 2'b00) begin
        errors++;
        $display("ERROR: memory request %0d cycles after abort", cycles + 1);
      end
      @(posedge clk);
    end
    $display("abort after %0d cycles: checked", abort_cycle);
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    int cycles;
    int errors_before;
    if (!$value$plusargs("cases=%s", path))
      path = "build/unit/solver_cases.txt";
    read_cases(path);
    if (cases.size() == 0) begin
      $display("FAIL: no solver cases");
      $fatal(1);
    end
    for (int j = 0; j < 256; j++) begin
      last_read[j] = 0;
      pivot_read[j] = 1'b0;
    end
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    foreach (cases[n]) begin
      errors_before = errors;
      run_solve(cases[n], cycles);
      check_case(cases[n], cycles);
      if (errors == errors_before)
        passed++;
      else
        failed++;
    end

    foreach (cases[n]) begin
      if (n < 2) begin
        errors_before = errors;
        check_abort(cases[n], 300 + 2000 * n);
        run_solve(cases[n], cycles);
        check_case(cases[n], cycles);
        if (errors == errors_before)
          passed++;
        else
          failed++;
      end
    end

    $display("longest element read to write-back: %0d cycles", longest_update);
    $display("solver: %0d errors", errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0)
      $fatal(1);
    $finish;
  end

endmodule
