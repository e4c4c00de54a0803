// Testbench of core_control driven channel by channel, with stub engines.
`timescale 1ps / 1fs

module core_control_tb;

  localparam real H_HALF    = 2000.0;
  localparam real CORE_HALF = 470.588;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  always #(H_HALF) hclk = ~hclk;
  always #(CORE_HALF) core_clk = ~core_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("ERROR %0t ps: %s", $realtime, text);
    end
  endtask

  // STIMULUS
  logic         core_reset = 1'b1;
  logic         h_reset_in_core = 1'b0;
  logic         smp_reset_in_core = 1'b0;
  logic         eng_req = 1'b0;
  logic         eng_stop = 1'b0;
  logic [2:0]   eng_step = 3'd0;
  logic         eng_band = 1'b0;
  logic [105:0] eng_config = '0;
  logic         eng_ack;
  logic         eng_ack_cut;
  logic         solve_req = 1'b0;
  logic         solve_band = 1'b0;
  logic [33:0]  solve_config = '0;
  logic         solve_ack;
  logic         solve_fail;
  logic         window_req = 1'b0;
  logic         window_band = 1'b0;
  logic [7:0]   window_address = '0;
  logic         window_ack;
  logic [63:0]  window_data;

  logic        capture_start;
  logic        capture_abort;
  logic        capture_done;
  logic        extract_start;
  logic        extract_abort;
  logic        extract_done;
  logic        gram_start;
  logic        gram_abort;
  logic        gram_done;
  logic        stream_start;
  logic        stream_abort;
  logic        stream_done;
  logic        stream_engine_done;
  logic        stream_done_forced = 1'b0;
  logic        solver_start;
  logic        solver_abort;
  logic        solver_done;
  logic        solver_fail = 1'b0;
  logic        step_band;
  logic [31:0] step_frequency;
  logic [31:0] step_start_index;
  logic [3:0]  step_fine_delay;
  logic [3:0]  step_frac_delay;
  logic [1:0]  step_band_enable;
  logic [31:0] step_diag_load;
  logic        solver_band;
  logic [1:0]  solver_band_enable;
  logic [31:0] solver_threshold;
  logic [1:0]  solve_ce;
  logic [7:0]  solve_addr;
  logic [63:0] solve_rdata0;
  logic [63:0] solve_rdata1;

  logic        capture_busy;
  logic        extract_busy;
  logic        gram_busy;
  logic        stream_busy;
  logic        solver_busy;

  core_control u_core_control (
    .clk                (core_clk),
    .reset              (core_reset),
    .h_reset_sync_in    (h_reset_in_core),
    .smp_reset_in_core  (smp_reset_in_core),
    .eng_req            (eng_req),
    .eng_stop           (eng_stop),
    .eng_step           (eng_step),
    .eng_band           (eng_band),
    .eng_config         (eng_config),
    .eng_ack            (eng_ack),
    .eng_ack_cut        (eng_ack_cut),
    .solve_req          (solve_req),
    .solve_band         (solve_band),
    .solve_config       (solve_config),
    .solve_ack          (solve_ack),
    .solve_fail         (solve_fail),
    .window_req         (window_req),
    .window_band        (window_band),
    .window_address     (window_address),
    .window_ack         (window_ack),
    .window_data        (window_data),
    .capture_start      (capture_start),
    .capture_abort      (capture_abort),
    .capture_done       (capture_done),
    .extract_start      (extract_start),
    .extract_abort      (extract_abort),
    .extract_done       (extract_done),
    .gram_start         (gram_start),
    .gram_abort         (gram_abort),
    .gram_done          (gram_done),
    .stream_start       (stream_start),
    .stream_abort       (stream_abort),
    .stream_done        (stream_done),
    .step_band          (step_band),
    .step_frequency     (step_frequency),
    .step_start_index   (step_start_index),
    .step_fine_delay    (step_fine_delay),
    .step_frac_delay    (step_frac_delay),
    .step_band_enable   (step_band_enable),
    .step_diag_load     (step_diag_load),
    .solver_start       (solver_start),
    .solver_abort       (solver_abort),
    .solver_done        (solver_done),
    .solver_fail        (solver_fail),
    .solver_band        (solver_band),
    .solver_band_enable (solver_band_enable),
    .solver_threshold   (solver_threshold),
    .solve_ce           (solve_ce),
    .solve_addr         (solve_addr),
    .solve_rdata0       (solve_rdata0),
    .solve_rdata1       (solve_rdata1)
  );

  stub_engine u_capture (.clk(core_clk), .reset(core_reset), .start(capture_start), .abort(capture_abort), .cycles(60), .done(capture_done), .busy(capture_busy));
  stub_engine u_extract (.clk(core_clk), .reset(core_reset), .start(extract_start), .abort(extract_abort), .cycles(60), .done(extract_done), .busy(extract_busy));
  stub_engine u_gram (.clk(core_clk), .reset(core_reset), .start(gram_start), .abort(gram_abort), .cycles(60), .done(gram_done), .busy(gram_busy));
  stub_engine u_stream (.clk(core_clk), .reset(core_reset), .start(stream_start), .abort(stream_abort), .cycles(60), .done(stream_engine_done), .busy(stream_busy));
  stub_engine u_solver (.clk(core_clk), .reset(core_reset), .start(solver_start), .abort(solver_abort), .cycles(60), .done(solver_done), .busy(solver_busy));

  // The bench can add a stream done in a chosen core_clk cycle, as coef_stream gives one in the
  // cycle after an abort that met the last beat's transfer.
  assign stream_done = stream_engine_done | stream_done_forced;

  // Solve RAMs: a registered read of a word pattern, and a check that no engine shares the cycle
  always @(posedge core_clk) begin
    solve_rdata0 <= solve_ce[0] ? {32'hB0B0_0000 | {24'd0, solve_addr}, 32'h0000_1000 | {24'd0, solve_addr}} : 64'hx;
    solve_rdata1 <= solve_ce[1] ? {32'hB1B1_0000 | {24'd0, solve_addr}, 32'h0000_2000 | {24'd0, solve_addr}} : 64'hx;
    if (solve_ce[0] && ((gram_busy && step_band == 1'b0) || stream_busy || (solver_busy && solver_band == 1'b0)))
      check(1'b0, "window read of solve RAM 0 while an engine uses it");
    if (solve_ce[1] && ((gram_busy && step_band == 1'b1) || stream_busy || (solver_busy && solver_band == 1'b1)))
      check(1'b0, "window read of solve RAM 1 while an engine uses it");
  end

  // EVENT COUNTS
  int starts = 0;
  int aborts = 0;
  int ack_cycles = 0;

  always @(posedge core_clk) begin
    starts += int'(capture_start) + int'(extract_start) + int'(gram_start) + int'(stream_start) + int'(solver_start);
    aborts += int'(capture_abort) + int'(extract_abort) + int'(gram_abort) + int'(stream_abort) + int'(solver_abort);
    ack_cycles += int'(eng_ack);
  end

  // HANDSHAKE HELPERS
  // The hclk side changes its request only at hclk falling edges, as the sequencer's flops would.
  task automatic raise_step(input logic [2:0] step, input logic band, input logic [105:0] config_bus);
    @(negedge hclk);
    eng_step   = step;
    eng_band   = band;
    eng_config = config_bus;
    eng_req    = 1'b1;
  endtask

  task automatic drop_step();
    @(negedge hclk);
    eng_req = 1'b0;
  endtask

  task automatic wait_ack(input string what, output logic seen);
    int guard;
    guard = 0;
    while (!eng_ack && guard < 200) begin
      @(negedge hclk);
      guard++;
    end
    seen = eng_ack;
    check(eng_ack, {what, ": no acknowledge"});
  endtask

  task automatic wait_ack_low();
    int guard;
    guard = 0;
    while (eng_ack && guard < 50) begin
      @(negedge hclk);
      guard++;
    end
    check(!eng_ack, "acknowledge did not fall after the request");
  endtask

  // The stop reaches the core two core_clk edges after it rises, so the cut cycle is known and
  // the stream's done can be placed at an offset from it. A negative offset gives none.
  task automatic stop_stream(input int done_offset, output logic cut, output int ack_delay);
    raise_step(3'd4, 1'b0, '0);
    repeat (4) @(negedge hclk);
    check(stream_busy, "stream step to be stopped not running");
    @(negedge hclk);
    eng_stop = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    check(stream_abort, "eng_stop did not cut the stream two core_clk edges after it rose");
    stream_done_forced = (done_offset == 0);
    ack_delay = 0;
    while (!eng_ack && ack_delay < 20) begin
      @(negedge core_clk);
      ack_delay++;
      stream_done_forced = (done_offset == ack_delay);
    end
    stream_done_forced = 1'b0;
    cut = eng_ack_cut;
    check(eng_ack, "stopped stream step not acknowledged");
    check(!stream_busy, "stream engine still running after the stop");
    @(negedge hclk);
    eng_req  = 1'b0;
    eng_stop = 1'b0;
    wait_ack_low();
  endtask

  task automatic window_read(input logic band, input logic [7:0] word, output logic [63:0] data, output int hclk_cycles);
    int guard;
    @(negedge hclk);
    window_band    = band;
    window_address = word;
    window_req     = 1'b1;
    guard = 0;
    while (!window_ack && guard < 400) begin
      @(negedge hclk);
      guard++;
    end
    hclk_cycles = guard;
    check(window_ack, "window read not acknowledged");
    data = window_data;
    window_req = 1'b0;
    guard = 0;
    while (window_ack && guard < 50) begin
      @(negedge hclk);
      guard++;
    end
    check(!window_ack, "window acknowledge did not fall");
  endtask

  // TESTS
  logic        seen;
  logic        cut;
  logic [63:0] data;
  int          cycles;
  int          starts_before;
  int          aborts_before;
  int          ack_cycles_before;

  initial begin
    $display("core_control_tb: start");
    repeat (4) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (4) @(negedge hclk);
    check(eng_ack_cut == 1'b0, "eng_ack_cut not 0 after reset");

    // A normal step: configuration copied at acceptance, acknowledge held until the request falls
    raise_step(3'd2, 1'b1, {32'h1234_5678, 32'h9ABC_DEF0, 4'h7, 4'hB, 2'b10, 32'h0F0F_0F0F});
    repeat (3) @(negedge hclk);
    eng_config = '1;
    eng_band   = 1'b0;
    wait_ack("extract step", seen);
    check(step_band == 1'b1 && step_frequency == 32'h1234_5678 && step_start_index == 32'h9ABC_DEF0 &&
          step_fine_delay == 4'h7 && step_frac_delay == 4'hB && step_band_enable == 2'b10 &&
          step_diag_load == 32'h0F0F_0F0F, "step configuration not copied at acceptance");
    repeat (10) @(negedge hclk);
    check(eng_ack, "acknowledge fell while the request was high");
    drop_step();
    wait_ack_low();
    check(starts == 1, "the extract step did not start exactly once");

    // Each engine step code starts its own engine
    for (int step = 1; step <= 4; step++) begin
      starts_before = starts;
      raise_step(3'(step), 1'b0, '0);
      wait_ack($sformatf("step %0d", step), seen);
      check(!eng_ack_cut, $sformatf("step %0d acknowledged as cut", step));
      drop_step();
      wait_ack_low();
      check(starts == starts_before + 1, $sformatf("step %0d did not start one engine", step));
    end

    // Request falling before the end aborts the step, and no acknowledge follows
    starts_before = starts;
    aborts_before = aborts;
    raise_step(3'd3, 1'b0, '0);
    repeat (4) @(negedge hclk);
    check(gram_busy, "Gram step not running");
    drop_step();
    repeat (30) @(negedge hclk);
    check(!eng_ack && !gram_busy, "aborted step acknowledged or still running");
    check(aborts == aborts_before + 1, "no abort pulse for a fallen request");

    // A request held high across a core reset does not start a step
    raise_step(3'd4, 1'b0, '0);
    repeat (4) @(negedge hclk);
    check(stream_busy, "stream step not running");
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (8) @(negedge hclk);
    core_reset = 1'b0;
    starts_before = starts;
    repeat (30) @(negedge hclk);
    check(starts == starts_before && !eng_ack, "a request left high across a core reset started a step");
    drop_step();
    repeat (4) @(negedge hclk);
    raise_step(3'd4, 1'b0, '0);
    wait_ack("stream after the reset", seen);
    check(starts == starts_before + 1, "a fresh request after the reset did not start the stream");
    drop_step();
    wait_ack_low();

    // hresetn seen in the core aborts the step
    aborts_before = aborts;
    raise_step(3'd3, 1'b1, '0);
    repeat (4) @(negedge hclk);
    @(negedge core_clk);
    h_reset_in_core = 1'b1;
    repeat (3) @(negedge core_clk);
    check(aborts == aborts_before + 1 && !gram_busy, "hresetn in the core did not abort the step");
    drop_step();
    repeat (6) @(negedge hclk);
    h_reset_in_core = 1'b0;
    repeat (4) @(negedge hclk);
    check(!eng_ack, "acknowledge after an hresetn abort");

    // smp reset during a capture step aborts it without an acknowledge
    aborts_before = aborts;
    raise_step(3'd1, 1'b0, '0);
    repeat (4) @(negedge hclk);
    @(negedge core_clk);
    smp_reset_in_core = 1'b1;
    repeat (30) @(negedge hclk);
    smp_reset_in_core = 1'b0;
    check(aborts == aborts_before + 1 && !capture_busy && !eng_ack, "smp reset did not abort the capture step");
    starts_before = starts;
    repeat (10) @(negedge hclk);
    check(starts == starts_before, "capture restarted on a request that never fell");
    drop_step();
    repeat (4) @(negedge hclk);

    // smp reset does not touch other steps
    raise_step(3'd2, 1'b0, '0);
    repeat (2) @(negedge hclk);
    smp_reset_in_core = 1'b1;
    wait_ack("extract during an smp reset", seen);
    smp_reset_in_core = 1'b0;
    drop_step();
    wait_ack_low();

    // STREAM STOP
    // eng_stop cuts a stream step, and the acknowledge follows the 3 stop cycles
    starts_before = starts;
    aborts_before = aborts;
    stop_stream(-1, cut, cycles);
    check(starts == starts_before + 1 && aborts == aborts_before + 1, "eng_stop did not cut the stream step once");
    check(cut && cycles == 4, $sformatf("stop without done: acknowledge %0d core_clk cycles after the cut with eng_ack_cut %b, expected 4 and 1", cycles, cut));

    // A done in the cut cycle wins, and one in the first stop cycle is recorded
    stop_stream(0, cut, cycles);
    check(!cut && cycles == 1, $sformatf("done in the cut cycle: acknowledge %0d core_clk cycles after the cut with eng_ack_cut %b, expected 1 and 0", cycles, cut));
    stop_stream(1, cut, cycles);
    check(!cut && cycles == 4, $sformatf("done in the first stop cycle: acknowledge %0d core_clk cycles after the cut with eng_ack_cut %b, expected 4 and 0", cycles, cut));

    // A done in the cycle in which the request is seen falling gets no acknowledge
    raise_step(3'd4, 1'b0, '0);
    repeat (4) @(negedge hclk);
    @(negedge hclk);
    eng_req = 1'b0;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    check(stream_abort, "fallen request did not cut the stream two core_clk edges later");
    stream_done_forced = 1'b1;
    @(negedge core_clk);
    stream_done_forced = 1'b0;
    ack_cycles_before = ack_cycles;
    repeat (10) @(negedge core_clk);
    check(ack_cycles == ack_cycles_before && !eng_ack, "done with a fallen request acknowledged");

    // hresetn in the core during the stop ends the step without an acknowledge
    aborts_before     = aborts;
    ack_cycles_before = ack_cycles;
    raise_step(3'd4, 1'b0, '0);
    repeat (4) @(negedge hclk);
    @(negedge hclk);
    eng_stop = 1'b1;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    h_reset_in_core = 1'b1;
    repeat (10) @(negedge hclk);
    check(ack_cycles == ack_cycles_before && aborts == aborts_before + 1, "hresetn during the stop: acknowledge given or no cut");
    eng_req  = 1'b0;
    eng_stop = 1'b0;
    repeat (4) @(negedge hclk);
    h_reset_in_core = 1'b0;
    repeat (4) @(negedge hclk);
    check(ack_cycles == ack_cycles_before, "acknowledge after hresetn ended a stop");

    // eng_stop is ignored in the capture, extract and Gram steps
    for (int step = 1; step <= 3; step++) begin
      starts_before = starts;
      aborts_before = aborts;
      raise_step(3'(step), 1'b0, '0);
      repeat (4) @(negedge hclk);
      eng_stop = 1'b1;
      wait_ack($sformatf("step %0d with eng_stop", step), seen);
      check(aborts == aborts_before && starts == starts_before + 1 && !eng_ack_cut,
            $sformatf("eng_stop acted on step %0d", step));
      @(negedge hclk);
      eng_req  = 1'b0;
      eng_stop = 1'b0;
      wait_ack_low();
    end

    // Solve channel with its configuration and fail flag
    @(negedge hclk);
    solve_band   = 1'b1;
    solve_config = {2'b01, 32'h3580_0000};
    solver_fail  = 1'b1;
    solve_req    = 1'b1;
    begin
      int guard;
      guard = 0;
      while (!solve_ack && guard < 200) begin
        @(negedge hclk);
        guard++;
      end
    end
    check(solve_ack && solve_fail, "solve acknowledge without its fail flag");
    check(solver_band == 1'b1 && solver_band_enable == 2'b01 && solver_threshold == 32'h3580_0000, "solver configuration not copied");
    solve_req   = 1'b0;
    solver_fail = 1'b0;
    repeat (6) @(negedge hclk);
    check(!solve_ack, "solve acknowledge did not fall");
    aborts_before = aborts;
    @(negedge hclk);
    solve_band = 1'b0;
    solve_req  = 1'b1;
    repeat (4) @(negedge hclk);
    solve_req = 1'b0;
    repeat (10) @(negedge hclk);
    check(aborts == aborts_before + 1 && !solve_ack && !solver_busy, "solve step not aborted by its request");

    // Window reads: data of both bands, and a read waits while an engine uses the RAM
    window_read(1'b0, 8'd17, data, cycles);
    check(data == {32'hB0B0_0011, 32'h0000_1011}, "window data of band 0");
    $display("core_control_tb: window read acknowledged after %0d hclk cycles", cycles);
    window_read(1'b1, 8'd230, data, cycles);
    check(data == {32'hB1B1_00E6, 32'h0000_20E6}, "window data of band 1");

    raise_step(3'd3, 1'b0, '0);
    repeat (3) @(negedge hclk);
    check(gram_busy, "Gram step for the window test not running");
    window_read(1'b1, 8'd5, data, cycles);
    check(data == {32'hB1B1_0005, 32'h0000_2005} && gram_busy, "window read of the free RAM was held by the Gram step");
    window_read(1'b0, 8'd6, data, cycles);
    check(data == {32'hB0B0_0006, 32'h0000_1006}, "window read of the busy RAM returned wrong data");
    check(!gram_busy, "window read of the busy RAM was served before the engine finished");
    drop_step();
    wait_ack_low();

    raise_step(3'd4, 1'b0, '0);
    repeat (3) @(negedge hclk);
    window_read(1'b1, 8'd7, data, cycles);
    check(!stream_busy, "window read served while the stream owns both RAMs");
    drop_step();
    wait_ack_low();

    // A window request left high across a core reset is not served
    @(negedge hclk);
    window_req = 1'b1;
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (8) @(negedge hclk);
    core_reset = 1'b0;
    repeat (20) @(negedge hclk);
    check(!window_ack, "window request left high across a core reset was served");
    window_req = 1'b0;
    repeat (4) @(negedge hclk);
    window_read(1'b0, 8'd9, data, cycles);
    check(data == {32'hB0B0_0009, 32'h0000_1009}, "window read after a core reset");

    repeat (10) @(negedge hclk);
    $display("core_control_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("core_control_tb: FAIL");
      $fatal(1);
    end
    $display("core_control_tb: PASS");
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("core_control_tb: FAIL watchdog");
    $fatal(1);
  end

endmodule
