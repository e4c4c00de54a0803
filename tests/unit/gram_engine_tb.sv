// Testbench of gram_engine with behavioural band, reference and solve RAMs against the generated solve RAM words.
`timescale 1ps / 1ps

module gram_engine_tb #(
  parameter int LANES = 4
);

  localparam int ENTRIES = 230;
  localparam int TIMEOUT = 200000;
  localparam logic [63:0] UNTOUCHED = 64'hdead_beef_0bad_f00d;
  localparam logic [63:0] UNREAD = '1;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #470 clk = ~clk;

  string folder;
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
  logic [1:0]   band_enable = 2'b11;
  logic [31:0]  diag_load = '0;
  logic [1:0]   band_ce;
  logic [7:0]   band_addr;
  logic [127:0] band_rdata0;
  logic [127:0] band_rdata1;
  logic [1:0]   ref_ce;
  logic [7:0]   ref_addr;
  logic [127:0] ref_rdata0;
  logic [127:0] ref_rdata1;
  logic [1:0]   solve_ce;
  logic         solve_we;
  logic [7:0]   solve_addr;
  logic [63:0]  solve_wdata;
  logic [63:0]  solve_rdata0;
  logic [63:0]  solve_rdata1;

  gram_engine #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .abort       (abort),
    .done        (done),
    .band        (band),
    .band_enable (band_enable),
    .diag_load   (diag_load),
    .band_ce     (band_ce),
    .band_addr   (band_addr),
    .band_rdata0 (band_rdata0),
    .band_rdata1 (band_rdata1),
    .ref_ce      (ref_ce),
    .ref_addr    (ref_addr),
    .ref_rdata0  (ref_rdata0),
    .ref_rdata1  (ref_rdata1),
    .solve_ce    (solve_ce),
    .solve_we    (solve_we),
    .solve_addr  (solve_addr),
    .solve_wdata (solve_wdata)
  );

  gram_ram_model #(.WIDTH(128)) u_band_ram0 (.clk(clk), .ce(band_ce[0]), .we(1'b0), .addr(band_addr), .wdata('0), .rdata(band_rdata0));
  gram_ram_model #(.WIDTH(128)) u_band_ram1 (.clk(clk), .ce(band_ce[1]), .we(1'b0), .addr(band_addr), .wdata('0), .rdata(band_rdata1));
  gram_ram_model #(.WIDTH(128)) u_ref_ram0 (.clk(clk), .ce(ref_ce[0]), .we(1'b0), .addr(ref_addr), .wdata('0), .rdata(ref_rdata0));
  gram_ram_model #(.WIDTH(128)) u_ref_ram1 (.clk(clk), .ce(ref_ce[1]), .we(1'b0), .addr(ref_addr), .wdata('0), .rdata(ref_rdata1));
  gram_ram_model #(.WIDTH(64)) u_solve_ram0 (.clk(clk), .ce(solve_ce[0]), .we(solve_we), .addr(solve_addr), .wdata(solve_wdata), .rdata(solve_rdata0));
  gram_ram_model #(.WIDTH(64)) u_solve_ram1 (.clk(clk), .ce(solve_ce[1]), .we(solve_we), .addr(solve_addr), .wdata(solve_wdata), .rdata(solve_rdata1));

  // REQUEST CHECKS
  logic       running = 1'b0;
  logic       other_enabled;
  logic [1:0] own_mask;
  int         quiet_cycles = 0;
  int         done_pulses = 0;

  assign other_enabled = band_enable[~band];
  assign own_mask = band ? 2'b10 : 2'b01;

  always @(posedge clk) begin
    if (!reset) begin
      if (band_ce == 2'b00 && band_addr != '0) report("band_addr not 0 while band_ce is 0");
      if (ref_ce == 2'b00 && ref_addr != '0) report("ref_addr not 0 while ref_ce is 0");
      if (solve_ce == 2'b00 && (solve_we || solve_addr != '0 || solve_wdata != '0)) report("solve request not 0 while solve_ce is 0");
      if (band_ce != 2'b00 && band_ce != (other_enabled ? 2'b11 : own_mask)) report($sformatf("band_ce %b", band_ce));
      if (ref_ce != 2'b00 && ref_ce != own_mask) report($sformatf("ref_ce %b", ref_ce));
      if (solve_ce != 2'b00 && (solve_ce != own_mask || !solve_we)) report($sformatf("solve_ce %b we %b", solve_ce, solve_we));
      if (!running && quiet_cycles >= 3 && (band_ce != '0 || ref_ce != '0 || solve_ce != '0)) begin
        report("memory request while idle");
      end
      quiet_cycles <= running ? 0 : quiet_cycles + 1;
      if (done) begin
        done_pulses++;
        if (!running) report("done while not running");
      end
    end
  end

  // STIMULUS
  logic [63:0]  expected [ENTRIES];
  logic [31:0]  config_words [4];
  int           cycles;
  int           abort_cycle;

  task automatic clear_solve_rams();
    for (int j = 0; j < 256; j++) begin
      u_solve_ram0.memory[j] = UNTOUCHED ^ 64'(j);
      u_solve_ram1.memory[j] = UNTOUCHED ^ 64'(j);
      u_solve_ram0.writes[j] = 0;
      u_solve_ram1.writes[j] = 0;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_to_done();
    cycles = 1;
    running = 1'b1;
    while (!done && cycles < TIMEOUT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!done) begin
      report("no done before the time-out");
    end
    @(posedge clk);
    #1;
    if (done) report("done longer than one cycle");
    running = 1'b0;
  endtask

  task automatic check_words();
    logic [63:0] word;
    logic [63:0] other_word;
    int          count;
    int          other_count;
    for (int j = 0; j < 256; j++) begin
      word = band ? u_solve_ram1.memory[j] : u_solve_ram0.memory[j];
      count = band ? u_solve_ram1.writes[j] : u_solve_ram0.writes[j];
      other_word = band ? u_solve_ram0.memory[j] : u_solve_ram1.memory[j];
      other_count = band ? u_solve_ram0.writes[j] : u_solve_ram1.writes[j];
      if (other_count != 0 || other_word != (UNTOUCHED ^ 64'(j))) report($sformatf("other solve RAM word %0d written", j));
      if (j >= ENTRIES) begin
        if (count != 0 || word != (UNTOUCHED ^ 64'(j))) report($sformatf("solve word %0d written", j));
      end else begin
        if (count != 1) report($sformatf("solve word %0d written %0d times", j, count));
        if (word !== expected[j]) report($sformatf("solve word %0d is %016h, expected %016h", j, word, expected[j]));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "FAIL gram_engine_tb: no +case=FOLDER");
    end
    foreach (expected[j]) expected[j] = UNREAD;
    foreach (config_words[k]) config_words[k] = '1;
    $readmemh({folder, "/band0.hex"}, u_band_ram0.memory);
    $readmemh({folder, "/band1.hex"}, u_band_ram1.memory);
    $readmemh({folder, "/ref0.hex"}, u_ref_ram0.memory);
    $readmemh({folder, "/ref1.hex"}, u_ref_ram1.memory);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/config.hex"}, config_words);
    foreach (expected[j]) begin
      if (expected[j] == UNREAD) $fatal(1, "FAIL gram_engine_tb: %s/expected.hex is missing or short", folder);
    end
    if (config_words[3] == '1) $fatal(1, "FAIL gram_engine_tb: %s/config.hex is missing or short", folder);
    band = config_words[0][0];
    band_enable = config_words[1][1:0];
    diag_load = config_words[2];
    abort_cycle = int'(config_words[3]);
    clear_solve_rams();

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    // Aborted step: requests fall within 3 cycles and no done follows.
    if (abort_cycle > 0) begin
      pulse_start();
      running = 1'b1;
      repeat (abort_cycle) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      running = 1'b0;
      repeat (2000) @(negedge clk);
      if (done_pulses != 0) report("done after abort");
      clear_solve_rams();
    end

    pulse_start();
    run_to_done();
    repeat (50) @(negedge clk);
    if (done_pulses != 1) report($sformatf("%0d done pulses", done_pulses));
    check_words();

    if (errors == 0) begin
      $display("PASS gram_engine_tb LANES=%0d case=%s cycles=%0d", LANES, folder, cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL gram_engine_tb LANES=%0d case=%s errors=%0d", LANES, folder, errors);
    end
  end

endmodule
