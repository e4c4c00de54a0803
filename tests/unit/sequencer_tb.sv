// Testbench of sequencer and core_control with stub engines and a stub capture side.
`timescale 1ps / 1fs

module sequencer_tb;

  localparam real H_HALF    = 2000.0;
  localparam real CORE_HALF = 470.588;
  localparam real SMP_HALF  = 508.625;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;

  always #(H_HALF) hclk = ~hclk;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SMP_HALF) smp_clk = ~smp_clk;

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

  // RESETS
  logic h_reset;
  logic core_reset;
  logic smp_reset;
  logic core_reset_in_h;
  logic smp_reset_in_h;
  logic h_reset_in_core;
  logic smp_reset_in_core;
  logic h_reset_in_smp;
  logic core_reset_in_smp;

  reset_sync u_hreset (.clk(hclk), .reset_n_in(hresetn), .test_mode(1'b0), .reset_out(h_reset));
  reset_sync u_core_reset (.clk(core_clk), .reset_n_in(core_rst_n), .test_mode(1'b0), .reset_out(core_reset));
  reset_sync u_smp_reset (.clk(smp_clk), .reset_n_in(smp_rst_n), .test_mode(1'b0), .reset_out(smp_reset));
  reset_sync u_core_reset_in_h (.clk(hclk), .reset_n_in(core_rst_n), .test_mode(1'b0), .reset_out(core_reset_in_h));
  reset_sync u_smp_reset_in_h (.clk(hclk), .reset_n_in(smp_rst_n), .test_mode(1'b0), .reset_out(smp_reset_in_h));
  reset_sync u_hreset_in_core (.clk(core_clk), .reset_n_in(hresetn), .test_mode(1'b0), .reset_out(h_reset_in_core));
  reset_sync u_smp_reset_in_core (.clk(core_clk), .reset_n_in(smp_rst_n), .test_mode(1'b0), .reset_out(smp_reset_in_core));
  reset_sync u_hreset_in_smp (.clk(smp_clk), .reset_n_in(hresetn), .test_mode(1'b0), .reset_out(h_reset_in_smp));
  reset_sync u_core_reset_in_smp (.clk(smp_clk), .reset_n_in(core_rst_n), .test_mode(1'b0), .reset_out(core_reset_in_smp));

  // SEQUENCER
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic [1:0]   band_enable = 2'b11;
  logic [11:0]  delay_coarse = 12'h123;
  logic [31:0]  band0_frequency = 32'h1000_0000;
  logic [31:0]  band1_frequency = 32'h2000_0000;
  logic [31:0]  band0_offset = 32'h0000_0011;
  logic [31:0]  band1_offset = 32'hF000_0022;
  logic [7:0]   band0_delay = 8'h3A;
  logic [7:0]   band1_delay = 8'hC5;
  logic [31:0]  diag_load = 32'h0000_0400;
  logic [31:0]  pivot_threshold = 32'h3580_0000;
  logic [1:0]   window_busy = 2'b00;

  logic         arm_req;
  logic [11:0]  arm_coarse_delay;
  logic         arm_ack;
  logic         arm_overflow;
  logic [31:0]  arm_start_index;
  logic         eng_req;
  logic         eng_stop;
  logic [2:0]   eng_step;
  logic         eng_band;
  logic [105:0] eng_config;
  logic         eng_ack;
  logic         eng_ack_cut;
  logic         solve_req;
  logic         solve_band;
  logic [33:0]  solve_config;
  logic         solve_ack;
  logic         solve_fail;

  logic         status_busy;
  logic [2:0]   status_step;
  logic         status_done;
  logic [1:0]   status_fail;
  logic         status_overflow;
  logic         status_aborted;
  logic [31:0]  capture_index;
  logic [1:0]   solve_owned;
  logic         update_done;
  logic         update_error;

  sequencer u_sequencer (
    .clk              (hclk),
    .reset            (h_reset),
    .start            (start),
    .abort            (abort),
    .band_enable      (band_enable),
    .delay_coarse     (delay_coarse),
    .band0_frequency  (band0_frequency),
    .band1_frequency  (band1_frequency),
    .band0_offset     (band0_offset),
    .band1_offset     (band1_offset),
    .band0_delay      (band0_delay),
    .band1_delay      (band1_delay),
    .diag_load        (diag_load),
    .pivot_threshold  (pivot_threshold),
    .core_reset_in_h  (core_reset_in_h),
    .core_reset_seen  (),
    .smp_reset_in_h   (smp_reset_in_h),
    .window_busy      (window_busy),
    .arm_req          (arm_req),
    .arm_coarse_delay (arm_coarse_delay),
    .arm_ack          (arm_ack),
    .arm_overflow     (arm_overflow),
    .arm_start_index  (arm_start_index),
    .eng_req          (eng_req),
    .eng_stop         (eng_stop),
    .eng_step         (eng_step),
    .eng_band         (eng_band),
    .eng_config       (eng_config),
    .eng_ack          (eng_ack),
    .eng_ack_cut      (eng_ack_cut),
    .solve_req        (solve_req),
    .solve_band       (solve_band),
    .solve_config     (solve_config),
    .solve_ack        (solve_ack),
    .solve_fail       (solve_fail),
    .status_busy      (status_busy),
    .status_step      (status_step),
    .status_done      (status_done),
    .status_fail      (status_fail),
    .status_overflow  (status_overflow),
    .status_aborted   (status_aborted),
    .capture_index    (capture_index),
    .solve_owned      (solve_owned),
    .update_done      (update_done),
    .update_error     (update_error)
  );

  // SAMPLE SIDE STAND-IN
  // The arm receiver is the real one, the capture is a counter.
  logic        arm;
  logic        disarm;
  logic        capture_done = 1'b0;
  int          capture_cycles = 60;
  logic        overflow_next = 1'b0;
  logic [31:0] start_index_next = 32'h0001_0000;
  int          capture_count = 0;
  logic        capturing = 1'b0;
  int          arm_count = 0;
  int          disarm_count = 0;

  arm_receiver u_arm_receiver (
    .clk          (smp_clk),
    .reset        (smp_reset | core_reset_in_smp | h_reset_in_smp),
    .arm_req      (arm_req),
    .capture_done (capture_done),
    .arm_ack      (arm_ack),
    .arm          (arm),
    .disarm       (disarm)
  );

  always @(posedge smp_clk) begin
    capture_done <= 1'b0;
    if (arm) begin
      arm_count++;
      capturing     <= 1'b1;
      capture_count <= capture_cycles;
      check(arm_coarse_delay == delay_coarse_expected, "arm coarse delay differs from the shadow copy");
    end else if (disarm) begin
      disarm_count++;
      capturing <= 1'b0;
    end else if (capturing && capture_count <= 1) begin
      capturing       <= 1'b0;
      capture_done    <= 1'b1;
      arm_overflow    <= overflow_next;
      arm_start_index <= start_index_next;
    end else if (capturing) begin
      capture_count <= capture_count - 1;
    end
  end

  // CORE CONTROL AND STUB ENGINES
  logic        capture_start;
  logic        capture_abort;
  logic        capture_finished;
  logic        extract_start;
  logic        extract_abort;
  logic        extract_finished;
  logic        gram_start;
  logic        gram_abort;
  logic        gram_finished;
  logic        stream_start;
  logic        stream_abort;
  logic        stream_finished;
  logic        solver_start;
  logic        solver_abort;
  logic        solver_finished;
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
  logic [1:0]  solver_fail_band = 2'b00;
  logic        capture_busy;
  logic        extract_busy;
  logic        gram_busy;
  logic        stream_busy;
  logic        solver_busy;
  int          capture_length = 150;
  int          extract_length = 100;
  int          gram_length = 120;
  int          solver_length = 100;
  int          stream_length = 100;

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
    .window_req         (1'b0),
    .window_band        (1'b0),
    .window_address     (8'd0),
    .window_ack         (),
    .window_data        (),
    .capture_start      (capture_start),
    .capture_abort      (capture_abort),
    .capture_done       (capture_finished),
    .extract_start      (extract_start),
    .extract_abort      (extract_abort),
    .extract_done       (extract_finished),
    .gram_start         (gram_start),
    .gram_abort         (gram_abort),
    .gram_done          (gram_finished),
    .stream_start       (stream_start),
    .stream_abort       (stream_abort),
    .stream_done        (stream_finished),
    .step_band          (step_band),
    .step_frequency     (step_frequency),
    .step_start_index   (step_start_index),
    .step_fine_delay    (step_fine_delay),
    .step_frac_delay    (step_frac_delay),
    .step_band_enable   (step_band_enable),
    .step_diag_load     (step_diag_load),
    .solver_start       (solver_start),
    .solver_abort       (solver_abort),
    .solver_done        (solver_finished),
    .solver_fail        (solver_fail_band[solver_band]),
    .solver_band        (solver_band),
    .solver_band_enable (solver_band_enable),
    .solver_threshold   (solver_threshold),
    .solve_ce           (),
    .solve_addr         (),
    .solve_rdata0       (64'd0),
    .solve_rdata1       (64'd0)
  );

  stub_engine u_capture (.clk(core_clk), .reset(core_reset), .start(capture_start), .abort(capture_abort), .cycles(capture_length), .done(capture_finished), .busy(capture_busy));
  stub_engine u_extract (.clk(core_clk), .reset(core_reset), .start(extract_start), .abort(extract_abort), .cycles(extract_length), .done(extract_finished), .busy(extract_busy));
  stub_engine u_gram (.clk(core_clk), .reset(core_reset), .start(gram_start), .abort(gram_abort), .cycles(gram_length), .done(gram_finished), .busy(gram_busy));
  stub_engine u_solver (.clk(core_clk), .reset(core_reset), .start(solver_start), .abort(solver_abort), .cycles(solver_length), .done(solver_finished), .busy(solver_busy));
  stub_engine #(.DONE_ON_ABORT(1'b1)) u_stream (.clk(core_clk), .reset(core_reset), .start(stream_start), .abort(stream_abort), .cycles(stream_length), .done(stream_finished), .busy(stream_busy));

  // STEP LOG
  // Each engine start is logged with its band, in core_clk order.
  string       step_log[$];
  int          abort_log = 0;
  realtime     gram1_start_time;
  realtime     gram1_end_time;
  realtime     solve0_start_time;
  realtime     solve0_end_time;
  logic [11:0] delay_coarse_expected = 12'h123;
  logic [31:0] frequency_expected[2];
  logic [7:0]  delay_expected[2];
  logic [1:0]  band_enable_expected;
  logic [31:0] diag_load_expected;
  logic [31:0] threshold_expected;

  always @(posedge core_clk) begin
    if (capture_start)
      step_log.push_back("C");
    if (extract_start) begin
      step_log.push_back($sformatf("E%0d", step_band));
      check(step_frequency == frequency_expected[step_band], $sformatf("extract %0d frequency 0x%08h", step_band, step_frequency));
      check({step_frac_delay, step_fine_delay} == delay_expected[step_band], "extract delays differ from the shadow copy");
      check(step_start_index == start_index_next, "extract start index differs from the capture");
    end
    if (gram_start) begin
      step_log.push_back($sformatf("G%0d", step_band));
      check(step_band_enable == band_enable_expected, "Gram band enable differs from the shadow copy");
      check(step_diag_load == diag_load_expected, "Gram diagonal load differs from the shadow copy");
      if (step_band)
        gram1_start_time = $realtime;
    end
    if (gram_finished && step_band)
      gram1_end_time = $realtime;
    if (solver_start) begin
      step_log.push_back($sformatf("S%0d", solver_band));
      check(solver_band_enable == band_enable_expected, "solver band enable differs from the shadow copy");
      check(solver_threshold == threshold_expected, "solver threshold differs from the shadow copy");
      if (!solver_band)
        solve0_start_time = $realtime;
    end
    if (solver_finished && !solver_band)
      solve0_end_time = $realtime;
    if (stream_start) begin
      step_log.push_back("T");
      check(step_band_enable == band_enable_expected, "stream band enable differs from the shadow copy");
    end
    if (capture_abort | extract_abort | gram_abort | stream_abort | solver_abort)
      abort_log++;
  end

  // STATUS LOG
  logic [2:0] step_last = 3'd0;
  string      status_log = "";
  int         done_events = 0;
  int         error_events = 0;

  always @(posedge hclk) begin
    if (status_step != step_last)
      status_log = {status_log, $sformatf("%0d", status_step)};
    step_last <= status_step;
    if (update_done)
      done_events++;
    if (update_error)
      error_events++;
    check(!(update_done && update_error), "done and error in one cycle");
  end

  // Arm follows the capture request by 4 hclk cycles
  int eng_rise_cycle = -1;
  int cycle = 0;
  int arm_gap = -1;
  logic eng_req_last = 1'b0;
  logic arm_req_last = 1'b0;

  always @(posedge hclk) begin
    cycle++;
    eng_req_last <= eng_req;
    arm_req_last <= arm_req;
    if (eng_req & ~eng_req_last & (eng_step == 3'd1))
      eng_rise_cycle = cycle;
    if (arm_req & ~arm_req_last)
      arm_gap = cycle - eng_rise_cycle;
  end

  // Ownership: a solve RAM used by a raised request is always flagged
  always @(posedge hclk) begin
    if (eng_req && eng_step == 3'd3)
      check(solve_owned[eng_band], "Gram request without ownership of its solve RAM");
    if (eng_req && eng_step == 3'd4)
      check(solve_owned == 2'b11, "stream request without ownership of both solve RAMs");
    if (solve_req)
      check(solve_owned[solve_band], "solve request without ownership of its solve RAM");
    if (eng_ack && eng_step == 3'd3)
      check(solve_owned[eng_band] || !eng_req, "Gram RAM released before the acknowledge fell");
  end

  // STREAM STOP LOG
  // Core_clk cycles of the stream's done and of its first cut in the latest stream step
  int core_cycle = 0;
  int stream_done_cycle = -1;
  int stream_cut_cycle = -1;
  int stop_outcomes[4] = '{0, 0, 0, 0};  // whole, done in the cut cycle, done in the first stop cycle, cut
  int stop_longest = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (stream_start) begin
      stream_done_cycle = -1;
      stream_cut_cycle  = -1;
    end
    if (stream_finished && stream_done_cycle < 0)
      stream_done_cycle = core_cycle;
    if (stream_abort && stream_cut_cycle < 0)
      stream_cut_cycle = core_cycle;
  end

  // HELPERS
  task automatic set_expected();
    delay_coarse_expected = delay_coarse;
    frequency_expected[0] = band0_frequency + band0_offset;
    frequency_expected[1] = band1_frequency + band1_offset;
    delay_expected[0]     = band0_delay;
    delay_expected[1]     = band1_delay;
    band_enable_expected  = band_enable;
    diag_load_expected    = diag_load;
    threshold_expected    = pivot_threshold;
  endtask

  task automatic pulse_start();
    @(negedge hclk);
    start = 1'b1;
    @(negedge hclk);
    start = 1'b0;
  endtask

  task automatic pulse_abort();
    @(negedge hclk);
    abort = 1'b1;
    @(negedge hclk);
    abort = 1'b0;
  endtask

  task automatic clear_logs();
    step_log.delete();
    status_log   = "";
    done_events  = 0;
    error_events = 0;
    abort_log    = 0;
    arm_count    = 0;
    disarm_count = 0;
    arm_gap      = -1;
  endtask

  task automatic wait_idle(input int limit);
    int guard;
    guard = 0;
    @(negedge hclk);
    while (status_busy && guard < limit) begin
      @(negedge hclk);
      guard++;
    end
    check(!status_busy, "update did not end");
  endtask

  // Channels have returned to zero on both sides
  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((eng_req | eng_ack | solve_req | solve_ack | arm_req | arm_ack) && guard < 200) begin
      @(negedge hclk);
      guard++;
    end
    repeat (4) @(negedge hclk);
  endtask

  function automatic string joined();
    string text;
    text = "";
    foreach (step_log[i])
      text = {text, step_log[i], " "};
    // Gram 1 and solve 0 run side by side, so their order is free
    for (int i = 0; i + 5 <= text.len(); i++)
      if (text.substr(i, i + 4) == "S0 G1")
        text = {text.substr(0, i - 1), "G1 S0", text.substr(i + 5, text.len() - 1)};
    return text;
  endfunction

  task automatic run_update(input logic [1:0] enable, input string expected_steps, input string expected_status);
    band_enable = enable;
    set_expected();
    clear_logs();
    pulse_start();
    wait_idle(20000);
    wait_quiet();
    check(joined() == expected_steps, $sformatf("bands %b ran '%s', expected '%s'", enable, joined(), expected_steps));
    check(status_log == expected_status, $sformatf("bands %b STATUS.STEP went '%s', expected '%s'", enable, status_log, expected_status));
  endtask

  task automatic reset_domain(input int which, input int hclk_cycles);
    @(negedge hclk);
    case (which)
      0: core_rst_n = 1'b0;
      1: smp_rst_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    repeat (hclk_cycles) @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    hresetn    = 1'b1;
  endtask

  // Abort in a given STATUS.STEP, by ABORT or by a reset of one domain
  task automatic abort_in_step(input logic [2:0] step, input int cause, input logic [1:0] enable);
    int guard;
    band_enable = enable;
    set_expected();
    clear_logs();
    pulse_start();
    guard = 0;
    while (status_step != step && guard < 20000) begin
      @(negedge hclk);
      guard++;
    end
    check(status_step == step, $sformatf("step %0d never reached", step));
    repeat (6) @(negedge hclk);
    case (cause)
      0: pulse_abort();
      1: reset_domain(0, 8);
      2: reset_domain(1, 8);
      default: reset_domain(2, 8);
    endcase
    // An ABORT in the stream step ends the update on the core's acknowledge
    repeat ((cause == 0 && step == 3'd5) ? 7 : 4) @(negedge hclk);
    check(!status_busy, $sformatf("still busy after abort cause %0d in step %0d", cause, step));
    if (cause != 3) begin
      check(status_aborted && !status_done && !status_overflow && status_fail == 2'b00,
            $sformatf("STATUS not ABORTED alone after cause %0d in step %0d", cause, step));
      check(error_events == 1 && done_events == 0, $sformatf("abort cause %0d in step %0d gave %0d error events", cause, step, error_events));
    end else begin
      check(status_step == 3'd0 && !status_aborted && !status_done, "STATUS not at reset values after hresetn");
    end
    if (cause == 0 || cause == 3)
      check(abort_log >= 1, $sformatf("no engine abort for cause %0d in step %0d", cause, step));
    repeat (40) @(negedge hclk);
    check(!(capture_busy | extract_busy | gram_busy | solver_busy | stream_busy), "an engine still runs after the abort");
    wait_quiet();

    // The next update runs in full from fresh requests
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 T ", "123450");
    check(status_done && !status_aborted, $sformatf("update after abort cause %0d in step %0d did not end DONE", cause, step));
  endtask

  // ABORT (cause 0) or smp_rst_n (cause 1) a set number of hclk cycles after the stream
  // request rises, with the stream stub set to a given length. The update must end within
  // 8 hclk cycles, DONE exactly when the stub gave its done.
  task automatic stop_stream(input int cause, input int offset, input int length, input logic second_abort);
    int   guard;
    int   end_cycle;
    int   outcome;
    logic stop_seen;
    logic step_held;
    logic cut_at_end;
    logic whole;
    stream_length = length;
    band_enable   = 2'b01;
    set_expected();
    clear_logs();
    pulse_start();
    guard = 0;
    while (!(eng_req && eng_step == 3'd4) && guard < 20000) begin
      @(negedge hclk);
      guard++;
    end
    repeat (offset) @(negedge hclk);
    check(status_busy && status_step == 3'd5 && eng_req,
          $sformatf("stream request not out at offset %0d, length %0d", offset, length));

    // Stop, then follow STATUS for 12 cycles
    if (cause == 0)
      abort = 1'b1;
    else
      smp_rst_n = 1'b0;
    #1;
    step_held  = status_busy && status_step == 3'd5;
    stop_seen  = 1'b0;
    end_cycle  = 0;
    cut_at_end = 1'b0;
    for (int i = 1; i <= 12; i++) begin
      @(negedge hclk);
      abort = second_abort && (i == 2);
      if (i == 8)
        smp_rst_n = 1'b1;
      stop_seen |= eng_stop;
      if (end_cycle == 0 && !status_busy) begin
        end_cycle  = i;
        cut_at_end = eng_ack_cut;
      end else if (end_cycle == 0) begin
        step_held &= (status_step == 3'd5);
      end
    end
    check(!eng_stop && !eng_req, "eng_stop or the stream request left up after the end");
    wait_quiet();

    // Outcome by the stub's done against the core's cut
    whole = (stream_done_cycle >= 0);
    if (!whole)
      outcome = 3;
    else if (stream_cut_cycle < 0 || stream_done_cycle < stream_cut_cycle)
      outcome = 0;
    else if (stream_done_cycle == stream_cut_cycle)
      outcome = 1;
    else
      outcome = 2;
    stop_outcomes[outcome]++;
    if (end_cycle > stop_longest)
      stop_longest = end_cycle;

    check(end_cycle >= 1 && end_cycle <= 8,
          $sformatf("stream stop by cause %0d at offset %0d, length %0d: end after %0d hclk cycles", cause, offset, length, end_cycle));
    check(step_held, $sformatf("stream stop by cause %0d at offset %0d, length %0d: BUSY or STEP 5 left before the end", cause, offset, length));
    check(stop_seen, $sformatf("stream stop by cause %0d at offset %0d, length %0d: eng_stop not raised", cause, offset, length));
    check(cut_at_end == !whole,
          $sformatf("stream stop by cause %0d at offset %0d, length %0d: eng_ack_cut %b with stream done %b", cause, offset, length, cut_at_end, whole));
    check(status_done == whole && status_aborted == !whole && !status_overflow && status_fail == 2'b00 &&
          done_events == int'(whole) && error_events == int'(!whole),
          $sformatf("stream stop by cause %0d at offset %0d, length %0d: DONE %b ABORTED %b with stream done %b",
                    cause, offset, length, status_done, status_aborted, whole));
    check(!stream_busy, "stream still running after the stop");
  endtask

  // TESTS
  int updates_before;

  initial begin
    $display("sequencer_tb: start");
    repeat (3) @(posedge hclk);
    #1;
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    repeat (6) @(posedge hclk);

    // Update order for each band setting
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 T ", "123450");
    check(status_done && done_events == 1 && error_events == 0, "both bands: not DONE once");
    check(arm_gap == 4, $sformatf("arm request %0d hclk cycles after the capture request", arm_gap));
    check(arm_count == 1, "not exactly one arm");
    check(capture_index == start_index_next, "CAPTURE_INDEX differs from the arm acknowledge");
    check(solve0_start_time < gram1_end_time && gram1_start_time < solve0_end_time, "solve 0 did not run beside Gram 1");

    run_update(2'b01, "C E0 G0 S0 T ", "123450");
    check(status_done && done_events == 1, "band 0 alone: not DONE");
    run_update(2'b10, "C E1 G1 S1 T ", "123450");
    check(status_done && done_events == 1, "band 1 alone: not DONE");

    // Both bands disabled: DONE at once, nothing runs
    run_update(2'b00, "", "");
    check(status_done && done_events == 1 && arm_count == 0, "no band: not DONE at once");

    // Shadow configuration: later writes change nothing in the running update
    band_enable = 2'b11;
    set_expected();
    clear_logs();
    pulse_start();
    repeat (3) @(negedge hclk);
    band0_frequency = 32'hDEAD_BEEF;
    band1_offset    = 32'h1234_5678;
    band0_delay     = 8'hFF;
    diag_load       = 32'h5555_5555;
    pivot_threshold = 32'h0;
    delay_coarse    = 12'hFFF;
    band_enable     = 2'b01;

    // START while busy is ignored
    pulse_start();
    wait_idle(20000);
    wait_quiet();
    check(joined() == "C E0 E1 G0 G1 S0 S1 T ", $sformatf("shadow test ran '%s'", joined()));
    check(done_events == 1, "START while busy started a second update");
    band0_frequency = 32'h1000_0000;
    band1_offset    = 32'hF000_0022;
    band0_delay     = 8'h3A;
    diag_load       = 32'h0000_0400;
    pivot_threshold = 32'h3580_0000;
    delay_coarse    = 12'h123;

    // Pivot failure of one band: the other still runs, nothing is streamed
    solver_fail_band = 2'b01;
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 ", "12340");
    check(status_fail == 2'b01 && !status_done && error_events == 1, "band 0 failure not reported alone");
    solver_fail_band = 2'b10;
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 ", "12340");
    check(status_fail == 2'b10 && error_events == 1, "band 1 failure not reported alone");
    solver_fail_band = 2'b11;
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 ", "12340");
    check(status_fail == 2'b11 && error_events == 1, "double failure not reported");
    solver_fail_band = 2'b10;
    run_update(2'b01, "C E0 G0 S0 T ", "123450");
    check(status_done && status_fail == 2'b00, "failure of a disabled band was reported");
    solver_fail_band = 2'b00;

    // FIFO overflow ends the update at the arm acknowledge
    overflow_next = 1'b1;
    run_update(2'b11, "C ", "10");
    check(status_overflow && !status_done && !status_aborted && error_events == 1, "overflow not reported");
    check(abort_log == 1, "capture step not aborted after the overflow");
    overflow_next = 1'b0;
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 T ", "123450");
    check(!status_overflow && status_done, "OVERFLOW not cleared by the next START");

    // New capture index is taken from each arm acknowledge
    start_index_next = 32'hCAFE_0042;
    run_update(2'b10, "C E1 G1 S1 T ", "123450");
    check(capture_index == 32'hCAFE_0042, "CAPTURE_INDEX not updated");

    // ABORT and each foreign reset in every step
    for (int cause = 0; cause < 4; cause++) begin
      abort_in_step(3'd1, cause, 2'b11);
      abort_in_step(3'd2, cause, 2'b11);
      abort_in_step(3'd3, cause, 2'b11);
      abort_in_step(3'd4, cause, 2'b11);
      abort_in_step(3'd5, cause, 2'b11);
    end
    abort_in_step(3'd4, 0, 2'b01);

    // STREAM STOP
    // The stops sweep the end of the stream in hclk steps, and the stream length moves the
    // phase in core_clk steps.
    for (int cause = 0; cause < 2; cause++)
      for (int offset = 19; offset <= 24; offset++)
        for (int length = 100; length <= 104; length++)
          stop_stream(cause, offset, length, cause == 0 && length == 102);
    $display("sequencer_tb: %0d stream stops whole, %0d with done in the cut cycle, %0d with done in the first stop cycle and %0d cut, the longest ending after %0d hclk cycles",
             stop_outcomes[0], stop_outcomes[1], stop_outcomes[2], stop_outcomes[3], stop_longest);
    check(stop_outcomes[0] > 0 && stop_outcomes[1] > 0 && stop_outcomes[2] > 0 && stop_outcomes[3] > 0,
          "the stream stops did not reach every outcome");
    stream_length = 100;

    // ABORT before the stream request is raised ends the update at once
    band_enable = 2'b01;
    set_expected();
    clear_logs();
    pulse_start();
    begin
      int guard;
      guard = 0;
      while (!solve_req && guard < 20000) begin
        @(negedge hclk);
        guard++;
      end
      window_busy = 2'b10;
      while (status_step != 3'd5 && guard < 40000) begin
        @(negedge hclk);
        guard++;
      end
    end
    repeat (4) @(negedge hclk);
    check(status_step == 3'd5 && !eng_req, "stream request raised during a window read of its RAM");
    abort = 1'b1;
    #1;
    check(!status_busy && status_aborted && update_error, "ABORT before the stream request did not end the update at once");
    @(negedge hclk);
    abort       = 1'b0;
    window_busy = 2'b00;
    repeat (8) begin
      @(negedge hclk);
      check(!eng_req && !eng_stop, "stream requested or stopped after the update ended");
    end
    wait_quiet();
    check(joined() == "C E0 G0 S0 " && error_events == 1 && done_events == 0, $sformatf("ABORT before the stream request ran '%s'", joined()));

    // core_rst_n in the stream step ends the update at the second hclk edge, without eng_stop
    clear_logs();
    pulse_start();
    begin
      int guard;
      guard = 0;
      while (!(eng_req && eng_step == 3'd4) && guard < 20000) begin
        @(negedge hclk);
        guard++;
      end
    end
    repeat (6) @(negedge hclk);
    check(eng_req && status_step == 3'd5, "stream request not out before core_rst_n");
    core_rst_n = 1'b0;
    @(negedge hclk);
    check(!status_busy && status_aborted, "core_rst_n in the stream step did not end the update at the second hclk edge");
    repeat (8) begin
      check(!eng_stop, "eng_stop raised after core_rst_n");
      @(negedge hclk);
    end
    check(!eng_req && !eng_stop, "stream request or eng_stop up after core_rst_n");
    core_rst_n = 1'b1;
    wait_quiet();
    check(error_events == 1 && done_events == 0 && status_aborted, "core_rst_n in the stream step not one ABORTED end");
    run_update(2'b11, "C E0 E1 G0 G1 S0 S1 T ", "123450");
    check(status_done && !status_aborted, "update after the stream stops did not end DONE");

    // ABORT while idle is ignored
    clear_logs();
    pulse_abort();
    repeat (4) @(negedge hclk);
    check(!status_aborted && error_events == 0, "ABORT while idle had an effect");

    // START while the core is in reset waits for it
    clear_logs();
    set_expected();
    band_enable = 2'b11;
    @(negedge hclk);
    core_rst_n = 1'b0;
    repeat (10) @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    pulse_start();
    check(status_busy, "START within the core reset release was not taken");
    wait_idle(20000);
    wait_quiet();
    check(status_done && !status_aborted, "update started during the core reset release did not complete");
    check(joined() == "C E0 E1 G0 G1 S0 S1 T ", $sformatf("update after core reset ran '%s'", joined()));

    // START while smp is still in reset holds the capture request
    clear_logs();
    @(negedge hclk);
    smp_rst_n = 1'b0;
    repeat (2) @(posedge hclk);
    pulse_start();
    repeat (6) @(negedge hclk);
    check(!eng_req && !arm_req, "capture requested while smp is in reset");
    repeat (4) @(posedge hclk);
    #1;
    smp_rst_n = 1'b1;
    wait_idle(20000);
    wait_quiet();
    check(status_done, "update started during an smp reset did not complete");

    // A window read in flight holds the Gram request, and ownership comes first
    band_enable = 2'b11;
    set_expected();
    clear_logs();
    pulse_start();
    begin
      int guard;
      guard = 0;
      while (!(status_step == 3'd2 && eng_band) && guard < 20000) begin
        @(negedge hclk);
        guard++;
      end
      window_busy = 2'b01;
      while (!solve_owned[0] && guard < 40000) begin
        @(negedge hclk);
        guard++;
        check(!(eng_req && eng_step == 3'd3), "Gram request raised before ownership");
      end
      repeat (20) begin
        @(negedge hclk);
        check(!(eng_req && eng_step == 3'd3), "Gram request raised while a window read of its RAM is in flight");
      end
      check(solve_owned[0] && status_step == 3'd3, "Gram 0 step not waiting with ownership");
      window_busy = 2'b10;
      guard = 0;
      while (!(eng_req && eng_step == 3'd3) && guard < 20) begin
        @(negedge hclk);
        guard++;
      end
      check(eng_req && eng_step == 3'd3, "Gram 0 request not raised after the window read of band 0");
      while (!(eng_step == 3'd3 && eng_band) && guard < 40000) begin
        @(negedge hclk);
        guard++;
      end
      repeat (20) begin
        @(negedge hclk);
        check(!(eng_req && eng_step == 3'd3), "Gram 1 request raised while a window read of its RAM is in flight");
      end
      check(solve_req, "solve 0 held by a window read of band 1");
      window_busy = 2'b00;
    end
    wait_idle(20000);
    wait_quiet();
    check(joined() == "C E0 E1 G0 G1 S0 S1 T " && step_log[4] == "S0", $sformatf("window hold test ran '%s'", joined()));
    check(status_done, "window hold test did not end DONE");

    // Ownership of both RAMs through the stream until its acknowledge falls
    clear_logs();
    pulse_start();
    begin
      int guard;
      guard = 0;
      while (!(eng_req && eng_step == 3'd4) && guard < 40000) begin
        @(negedge hclk);
        guard++;
      end
      while (!eng_ack && guard < 40000) begin
        @(negedge hclk);
        check(solve_owned == 2'b11, "stream lost ownership");
        guard++;
      end
    end
    wait_idle(20000);
    wait_quiet();
    check(solve_owned == 2'b00, "ownership left after the update");

    repeat (10) @(posedge hclk);
    $display("sequencer_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("sequencer_tb: FAIL");
      $fatal(1);
    end
    $display("sequencer_tb: PASS");
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("sequencer_tb: FAIL watchdog");
    $fatal(1);
  end

endmodule
