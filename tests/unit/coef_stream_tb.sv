// Testbench of coef_stream: 40 beats under random back-pressure, disabled bands and aborts.
`timescale 1ns / 1ps

module coef_stream_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic [1:0]  band_enable = 2'b11;
  logic        done;
  logic [1:0]  solve_ce;
  logic [7:0]  solve_addr;
  logic [63:0] solve_rdata0;
  logic [63:0] solve_rdata1;
  logic [63:0] coef_data;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic        coef_first;
  logic        coef_last;
  logic        coef_enable;

  coef_stream dut (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .abort        (abort),
    .done         (done),
    .band_enable  (band_enable),
    .solve_ce     (solve_ce),
    .solve_addr   (solve_addr),
    .solve_rdata0 (solve_rdata0),
    .solve_rdata1 (solve_rdata1),
    .coef_data    (coef_data),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_first   (coef_first),
    .coef_last    (coef_last),
    .coef_enable  (coef_enable)
  );

  always #0.5 clk = ~clk;

  // SOLVE RAMS, read data valid only in the cycle after the read
  logic [63:0] ram [2][256];

  always_ff @(posedge clk) begin
    solve_rdata0 <= solve_ce[0] ? ram[0][solve_addr] : {$urandom, $urandom};
    solve_rdata1 <= solve_ce[1] ? ram[1][solve_addr] : {$urandom, $urandom};
  end

  // MONITOR
  int errors = 0;
  int beat = 0;
  int ready_percent = 100;
  int done_count = 0;
  logic abort_seen = 1'b0;
  logic        held_valid = 1'b0;
  logic [66:0] held_beat;

  always_ff @(posedge clk) begin
    if (!reset) begin
      coef_ready <= ($urandom_range(99) < ready_percent);
      if (done)
        done_count <= done_count + 1;
      if (solve_ce == 2'b00 && solve_addr != 8'd0) begin
        errors++;
        $display("ERROR: address without a read");
      end
      // a beat offered must hold until it is taken
      if (held_valid && !coef_valid && !abort_seen) begin
        errors++;
        $display("ERROR: coef_valid dropped before the transfer");
      end
      if (held_valid && coef_valid && {coef_first, coef_last, coef_enable, coef_data} != held_beat) begin
        errors++;
        $display("ERROR: beat changed while not taken");
      end
      held_valid <= coef_valid && !coef_ready;
      held_beat <= {coef_first, coef_last, coef_enable, coef_data};
      if (coef_valid && coef_ready) begin
        logic        band_of_beat;
        logic [63:0] expected;
        band_of_beat = (beat >= 20);
        expected = band_enable[band_of_beat] ? ram[band_of_beat][230 + beat % 20] : 64'd0;
        if (coef_data !== expected || coef_enable !== band_enable[band_of_beat]
            || coef_first !== (beat == 0) || coef_last !== (beat == 39)) begin
          errors++;
          $display("ERROR: beat %0d: data %016h enable %b first %b last %b", beat, coef_data,
                   coef_enable, coef_first, coef_last);
        end
        beat <= beat + 1;
      end
    end
  end

  task automatic run_set(input logic [1:0] enables, input int percent, output int cycles);
    band_enable <= enables;
    ready_percent <= percent;
    beat <= 0;
    done_count <= 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      #0.1;
      cycles++;
    end while (!done && cycles < 5000);
    repeat (3) @(posedge clk);
    #0.1;
    if (beat != 40 || done_count != 1 || coef_valid) begin
      errors++;
      $display("ERROR: set with enable %b: %0d beats, %0d done pulses", enables, beat, done_count);
    end
  endtask

  // Runs a set with coef_ready high and aborts in the cycle that offers the last beat, which
  // is taken there or held by coef_ready low. done must follow the transfer alone.
  task automatic abort_at_last(input logic taken);
    int    cycles;
    string which;
    which = "held";
    if (taken)
      which = "taken";

    band_enable <= 2'b11;
    ready_percent <= 100;
    beat <= 0;
    done_count <= 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    cycles = 0;
    do begin
      @(posedge clk);
      #0.1;
      cycles++;
      if (!taken && coef_valid && beat == 38)
        ready_percent = 0;
    end while (!(coef_valid && coef_last && coef_ready == taken) && cycles < 5000);

    abort = 1'b1;
    abort_seen <= 1'b1;
    @(posedge clk);
    #0.1;
    abort = 1'b0;

    if (done !== taken) begin
      errors++;
      $display("ERROR: abort with the last beat %s: done %b", which, done);
    end
    repeat (10) begin
      @(posedge clk);
      #0.1;
      if (coef_valid || done) begin
        errors++;
        $display("ERROR: activity after an abort at the last beat");
      end
    end
    if (beat != (taken ? 40 : 39) || done_count != int'(taken)) begin
      errors++;
      $display("ERROR: abort with the last beat %s: %0d beats, %0d done pulses", which, beat, done_count);
    end
    $display("abort with the last beat %s: %0d beats, %0d done pulses", which, beat, done_count);
    abort_seen <= 1'b0;
    ready_percent <= 100;
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    int cycles;
    int errors_before;
    for (int b = 0; b < 2; b++)
      for (int j = 0; j < 256; j++)
        ram[b][j] = {$urandom, $urandom};
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    for (int trial = 0; trial < 8; trial++) begin
      logic [1:0] enables;
      int percent;
      enables = (trial % 3 == 0) ? 2'b11 : (trial % 3 == 1) ? 2'b01 : 2'b10;
      percent = (trial < 2) ? 100 : 20 + 10 * trial;
      errors_before = errors;
      run_set(enables, percent, cycles);
      $display("set %0d enable %b ready %0d%%: %0d cycles to done", trial, enables, percent, cycles);
      if (errors == errors_before)
        passed++;
      else
        failed++;
    end

    // abort in the middle of a set, then a full set from beat 0
    errors_before = errors;
    band_enable <= 2'b11;
    ready_percent <= 50;
    beat <= 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (30) @(posedge clk);
    abort <= 1'b1;
    abort_seen <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    #0.1;
    if (coef_valid) begin
      errors++;
      $display("ERROR: coef_valid high after abort");
    end
    repeat (20) begin
      @(posedge clk);
      #0.1;
      if (coef_valid || done || solve_ce != 2'b00) begin
        errors++;
        $display("ERROR: activity after abort");
      end
    end
    abort_seen <= 1'b0;
    run_set(2'b11, 70, cycles);
    $display("abort and restart: %0d cycles to done", cycles);
    if (errors == errors_before)
      passed++;
    else
      failed++;

    // abort in the cycle of the last beat, taken and held
    for (int taken = 1; taken >= 0; taken--) begin
      errors_before = errors;
      abort_at_last(taken[0]);
      if (errors == errors_before)
        passed++;
      else
        failed++;
    end

    $display("coef_stream: %0d errors", errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0)
      $fatal(1);
    $finish;
  end

endmodule
