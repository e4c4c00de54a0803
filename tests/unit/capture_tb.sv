// Testbench of capture_front, both FIFOs, capture_writer and memory_router against expected RAM contents.
`timescale 1ps / 1fs

module capture_tb;

  localparam real SMP_HALF  = 508.625;
  localparam real CORE_HALF = 470.588;
  localparam real H_HALF    = 2000.0;
  localparam int  OBS_SAMPLES = 4096;
  localparam int  REF_SAMPLES = 1024;

  logic smp_clk = 1'b0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #(SMP_HALF) smp_clk = ~smp_clk;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(H_HALF) hclk = ~hclk;

  int errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // RESETS AS BUILT AT THE TOP
  logic smp_reset;
  logic core_reset;
  logic core_reset_in_smp;
  logic smp_reset_in_core;

  reset_sync u_smp_reset (
    .clk        (smp_clk),
    .reset_n_in (smp_rst_n),
    .test_mode  (1'b0),
    .reset_out  (smp_reset)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (1'b0),
    .reset_out  (core_reset)
  );

  synchronizer u_core_reset_sync (
    .clk      (smp_clk),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_in_smp)
  );

  synchronizer u_smp_reset_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (smp_reset),
    .data_out (smp_reset_in_core)
  );

  // SAMPLE SIDE
  logic [31:0] obs_data = '0;
  logic        obs_valid = 1'b0;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic        trigger = 1'b0;
  logic        arm_req = 1'b0;
  logic [11:0] arm_coarse_delay = '0;
  logic        arm_ack;
  logic        arm_overflow;
  logic [31:0] arm_start_index;

  logic        fifo_obs_write;
  logic [63:0] fifo_obs_data;
  logic        fifo_obs_full;
  logic        fifo_ref_write;
  logic [63:0] fifo_ref_data;
  logic        fifo_ref_full;

  capture_front u_front (
    .clk              (smp_clk),
    .reset            (smp_reset),
    .obs_data         (obs_data),
    .obs_valid        (obs_valid),
    .ref_data         (ref_data),
    .ref_valid        (ref_valid),
    .trigger          (trigger),
    .arm_req          (arm_req),
    .arm_coarse_delay (arm_coarse_delay),
    .arm_ack          (arm_ack),
    .arm_overflow     (arm_overflow),
    .arm_start_index  (arm_start_index),
    .fifo_obs_write   (fifo_obs_write),
    .fifo_obs_data    (fifo_obs_data),
    .fifo_obs_full    (fifo_obs_full),
    .fifo_ref_write   (fifo_ref_write),
    .fifo_ref_data    (fifo_ref_data),
    .fifo_ref_full    (fifo_ref_full)
  );

  // FIFOS
  logic        obs_read_enable;
  logic [63:0] obs_read_data;
  logic        obs_empty;
  logic        ref_read_enable;
  logic [63:0] ref_read_data;
  logic        ref_empty;

  cdc_fifo u_fifo_obs (
    .write_clk    (smp_clk),
    .write_reset  (smp_reset | core_reset_in_smp),
    .write_enable (fifo_obs_write),
    .write_data   (fifo_obs_data),
    .full         (fifo_obs_full),
    .read_clk     (core_clk),
    .read_reset   (core_reset | smp_reset_in_core),
    .read_enable  (obs_read_enable),
    .read_data    (obs_read_data),
    .empty        (obs_empty)
  );

  cdc_fifo u_fifo_ref (
    .write_clk    (smp_clk),
    .write_reset  (smp_reset | core_reset_in_smp),
    .write_enable (fifo_ref_write),
    .write_data   (fifo_ref_data),
    .full         (fifo_ref_full),
    .read_clk     (core_clk),
    .read_reset   (core_reset | smp_reset_in_core),
    .read_enable  (ref_read_enable),
    .read_data    (ref_read_data),
    .empty        (ref_empty)
  );

  // CORE SIDE
  logic         writer_start = 1'b0;
  logic         writer_abort = 1'b0;
  logic         writer_done;
  logic [3:0]   writer_obs_ce;
  logic         writer_obs_we;
  logic [7:0]   writer_obs_addr;
  logic [127:0] writer_obs_wdata;
  logic         writer_ref_ce;
  logic         writer_ref_we;
  logic [7:0]   writer_ref_addr;
  logic [127:0] writer_ref_wdata0;
  logic [127:0] writer_ref_wdata1;

  capture_writer u_writer (
    .clk             (core_clk),
    .reset           (core_reset),
    .start           (writer_start),
    .abort           (writer_abort),
    .done            (writer_done),
    .obs_read_enable (obs_read_enable),
    .obs_read_data   (obs_read_data),
    .obs_empty       (obs_empty),
    .ref_read_enable (ref_read_enable),
    .ref_read_data   (ref_read_data),
    .ref_empty       (ref_empty),
    .obs_ce          (writer_obs_ce),
    .obs_we          (writer_obs_we),
    .obs_addr        (writer_obs_addr),
    .obs_wdata       (writer_obs_wdata),
    .ref_ce          (writer_ref_ce),
    .ref_we          (writer_ref_we),
    .ref_addr        (writer_ref_addr),
    .ref_wdata0      (writer_ref_wdata0),
    .ref_wdata1      (writer_ref_wdata1)
  );

  logic [3:0]        obs_ram_ce;
  logic [3:0]        obs_ram_we;
  logic [3:0][7:0]   obs_ram_addr;
  logic [3:0][127:0] obs_ram_wdata;
  logic [3:0][127:0] obs_ram_rdata;
  logic [1:0]        ref_ram_ce;
  logic [1:0]        ref_ram_we;
  logic [1:0][7:0]   ref_ram_addr;
  logic [1:0][127:0] ref_ram_wdata;
  logic [1:0][127:0] ref_ram_rdata;

  memory_router u_router (
    .writer_obs_ce        (writer_obs_ce),
    .writer_obs_we        (writer_obs_we),
    .writer_obs_addr      (writer_obs_addr),
    .writer_obs_wdata     (writer_obs_wdata),
    .writer_ref_ce        (writer_ref_ce),
    .writer_ref_we        (writer_ref_we),
    .writer_ref_addr      (writer_ref_addr),
    .writer_ref_wdata0    (writer_ref_wdata0),
    .writer_ref_wdata1    (writer_ref_wdata1),
    .extractor_obs_ce     ('0),
    .extractor_obs_addr   ('0),
    .extractor_obs_rdata0 (),
    .extractor_obs_rdata1 (),
    .extractor_obs_rdata2 (),
    .extractor_obs_rdata3 (),
    .extractor_band_ce    ('0),
    .extractor_band_we    (1'b0),
    .extractor_band_addr  ('0),
    .extractor_band_wdata ('0),
    .gram_band_ce         ('0),
    .gram_band_addr       ('0),
    .gram_band_rdata0     (),
    .gram_band_rdata1     (),
    .gram_ref_ce          ('0),
    .gram_ref_addr        ('0),
    .gram_ref_rdata0      (),
    .gram_ref_rdata1      (),
    .gram_solve_ce        ('0),
    .gram_solve_we        (1'b0),
    .gram_solve_addr      ('0),
    .gram_solve_wdata     ('0),
    .solver_solve_ce      ('0),
    .solver_solve_we      (1'b0),
    .solver_solve_addr    ('0),
    .solver_solve_wdata   ('0),
    .solver_solve_rdata0  (),
    .solver_solve_rdata1  (),
    .stream_solve_ce      ('0),
    .stream_solve_addr    ('0),
    .stream_solve_rdata0  (),
    .stream_solve_rdata1  (),
    .control_solve_ce     ('0),
    .control_solve_addr   ('0),
    .control_solve_rdata0 (),
    .control_solve_rdata1 (),
    .obs_ram_ce           (obs_ram_ce),
    .obs_ram_we           (obs_ram_we),
    .obs_ram_addr         (obs_ram_addr),
    .obs_ram_wdata        (obs_ram_wdata),
    .obs_ram_rdata        (obs_ram_rdata),
    .ref_ram_ce           (ref_ram_ce),
    .ref_ram_we           (ref_ram_we),
    .ref_ram_addr         (ref_ram_addr),
    .ref_ram_wdata        (ref_ram_wdata),
    .ref_ram_rdata        (ref_ram_rdata),
    .band_ram_ce          (),
    .band_ram_we          (),
    .band_ram_addr        (),
    .band_ram_wdata       (),
    .band_ram_rdata       ('0),
    .solve_ram_ce         (),
    .solve_ram_we         (),
    .solve_ram_addr       (),
    .solve_ram_wdata      (),
    .solve_ram_rdata      ('0)
  );

  sram_256x128 u_obs_ram0 (.clk(core_clk), .ce(obs_ram_ce[0]), .we(obs_ram_we[0]), .addr(obs_ram_addr[0]), .wdata(obs_ram_wdata[0]), .rdata(obs_ram_rdata[0]));
  sram_256x128 u_obs_ram1 (.clk(core_clk), .ce(obs_ram_ce[1]), .we(obs_ram_we[1]), .addr(obs_ram_addr[1]), .wdata(obs_ram_wdata[1]), .rdata(obs_ram_rdata[1]));
  sram_256x128 u_obs_ram2 (.clk(core_clk), .ce(obs_ram_ce[2]), .we(obs_ram_we[2]), .addr(obs_ram_addr[2]), .wdata(obs_ram_wdata[2]), .rdata(obs_ram_rdata[2]));
  sram_256x128 u_obs_ram3 (.clk(core_clk), .ce(obs_ram_ce[3]), .we(obs_ram_we[3]), .addr(obs_ram_addr[3]), .wdata(obs_ram_wdata[3]), .rdata(obs_ram_rdata[3]));
  sram_256x128 u_ref_ram0 (.clk(core_clk), .ce(ref_ram_ce[0]), .we(ref_ram_we[0]), .addr(ref_ram_addr[0]), .wdata(ref_ram_wdata[0]), .rdata(ref_ram_rdata[0]));
  sram_256x128 u_ref_ram1 (.clk(core_clk), .ce(ref_ram_ce[1]), .we(ref_ram_we[1]), .addr(ref_ram_addr[1]), .wdata(ref_ram_wdata[1]), .rdata(ref_ram_rdata[1]));

  function automatic logic [127:0] ram_word(input int ram, input int address);
    case (ram)
      0: return u_obs_ram0.u_macro.mem[address];
      1: return u_obs_ram1.u_macro.mem[address];
      2: return u_obs_ram2.u_macro.mem[address];
      3: return u_obs_ram3.u_macro.mem[address];
      4: return u_ref_ram0.u_macro.mem[address];
      default: return u_ref_ram1.u_macro.mem[address];
    endcase
  endfunction

  task automatic clear_rams();
    for (int address = 0; address < 256; address++) begin
      u_obs_ram0.u_macro.mem[address] = {4{32'hdead0000}};
      u_obs_ram1.u_macro.mem[address] = {4{32'hdead0001}};
      u_obs_ram2.u_macro.mem[address] = {4{32'hdead0002}};
      u_obs_ram3.u_macro.mem[address] = {4{32'hdead0003}};
      u_ref_ram0.u_macro.mem[address] = {4{32'hdead0004}};
      u_ref_ram1.u_macro.mem[address] = {4{32'hdead0005}};
    end
  endtask

  // WRITER MONITOR
  int writer_done_count = 0;
  int writer_request_cycles = 0;

  always @(posedge core_clk) begin
    if (writer_done)
      writer_done_count++;
    if (writer_obs_ce != 0 || writer_obs_we || writer_obs_addr != 0 || writer_obs_wdata != 0
        || writer_ref_ce || writer_ref_we || writer_ref_addr != 0 || writer_ref_wdata0 != 0 || writer_ref_wdata1 != 0)
      writer_request_cycles++;
    if (writer_obs_ce != 0 && !$onehot(writer_obs_ce))
      report($sformatf("obs_ce %b is not one-hot", writer_obs_ce));
    if ((writer_obs_ce == 0) && (writer_obs_we || writer_obs_addr != 0 || writer_obs_wdata != 0))
      report("obs request outputs not zero without obs_ce");
    if (!writer_ref_ce && (writer_ref_we || writer_ref_addr != 0 || writer_ref_wdata0 != 0 || writer_ref_wdata1 != 0))
      report("ref request outputs not zero without ref_ce");
  end

  // STIMULUS LOG
  // Every smp_clk cycle driven since the sample side left reset, in the order the inputs see them.
  typedef struct packed {
    logic        obs_valid;
    logic [31:0] obs_data;
    logic        ref_valid;
    logic [63:0] ref_data;
  } cycle_t;

  cycle_t log_cycles[$];
  int     obs_density = 100;
  bit     ref_irregular = 1'b0;
  int     ref_phase = 0;
  int     ref_countdown = 0;
  bit     trigger_pending = 1'b0;
  int     trigger_offset = 0;
  int     trigger_index = -1;
  int     quiet_cycles = 0;

  always @(negedge smp_clk) begin
    cycle_t entry;
    bit     fire;
    if (smp_reset) begin
      log_cycles.delete();
      quiet_cycles = 4;
    end
    entry.obs_data = $urandom();
    entry.ref_data = {$urandom(), $urandom()};
    if (smp_reset || quiet_cycles > 0) begin
      if (!smp_reset)
        quiet_cycles--;
      entry.obs_valid = 1'b0;
      entry.ref_valid = 1'b0;
      fire = 1'b0;
    end else begin
      entry.obs_valid = $urandom_range(99) < obs_density;
      if (ref_irregular) begin
        entry.ref_valid = ref_countdown == 0;
        ref_countdown = (ref_countdown == 0) ? $urandom_range(6, 3) : ref_countdown - 1;
      end else begin
        entry.ref_valid = (log_cycles.size() % 4) == ref_phase;
      end
      fire = trigger_pending && (ref_irregular || ((log_cycles.size() - ref_phase + 4) % 4) == trigger_offset);
      if (fire) begin
        trigger_pending = 1'b0;
        trigger_index = log_cycles.size();
      end
      log_cycles.push_back(entry);
    end
    obs_valid <= entry.obs_valid;
    obs_data  <= entry.obs_data;
    ref_valid <= entry.ref_valid;
    ref_data  <= entry.ref_data;
    trigger   <= fire;
  end

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Fires a trigger pulse at the given offset after a ref_valid and returns its cycle in the log.
  task automatic fire_trigger(input int offset, output int index);
    trigger_offset = offset;
    trigger_pending = 1'b1;
    while (trigger_pending)
      @(posedge smp_clk);
    index = trigger_index;
  endtask

  task automatic writer_pulse(input bit abort_pulse);
    @(negedge core_clk);
    if (abort_pulse)
      writer_abort = 1'b1;
    else
      writer_start = 1'b1;
    @(negedge core_clk);
    writer_abort = 1'b0;
    writer_start = 1'b0;
  endtask

  task automatic raise_arm(input int delay);
    @(negedge hclk);
    arm_coarse_delay = delay[11:0];
    arm_req = 1'b1;
  endtask

  task automatic lower_arm();
    @(negedge hclk);
    arm_req = 1'b0;
  endtask

  task automatic wait_ack(input logic level, input int limit, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < limit && !seen; cycle++) begin
      @(posedge hclk);
      seen = arm_ack == level;
    end
  endtask

  // EXPECTED CAPTURE
  task automatic check_capture(input int trigger_at, input int delay, input logic [31:0] start_index);
    int          start_at;
    int          obs_number;
    int          skipped;
    int          taken;
    int          refs;
    logic [31:0] first_number;
    logic [31:0] expected_sample;
    logic [31:0] stored_sample;
    logic [127:0] word;
    int          mismatches;

    start_at = -1;
    for (int index = trigger_at; index < log_cycles.size() && start_at < 0; index++)
      if (log_cycles[index].ref_valid)
        start_at = index;
    if (start_at < 0) begin
      report("no ref_valid after the trigger");
      return;
    end

    obs_number = 0;
    for (int index = 0; index < start_at; index++)
      if (log_cycles[index].obs_valid)
        obs_number++;

    mismatches = 0;
    skipped = 0;
    taken = 0;
    first_number = 'x;
    for (int index = start_at; index < log_cycles.size() && taken < OBS_SAMPLES; index++) begin
      if (log_cycles[index].obs_valid) begin
        if (skipped < delay) begin
          skipped++;
        end else begin
          if (taken == 0)
            first_number = obs_number;
          expected_sample = log_cycles[index].obs_data;
          word = ram_word(taken / 1024, (taken % 1024) / 4);
          stored_sample = word[32 * (taken % 4) +: 32];
          if (stored_sample !== expected_sample) begin
            mismatches++;
            if (mismatches <= 5)
              report($sformatf("obs sample %0d: RAM %h, expected %h", taken, stored_sample, expected_sample));
          end
          taken++;
        end
        obs_number++;
      end
    end
    if (taken != OBS_SAMPLES)
      report($sformatf("log holds only %0d observation samples after the start", taken));
    if (start_index !== first_number)
      report($sformatf("start index %0d, expected %0d", start_index, first_number));

    refs = 0;
    for (int index = start_at; index < log_cycles.size() && refs < REF_SAMPLES; index++) begin
      if (log_cycles[index].ref_valid) begin
        for (int band = 0; band < 2; band++) begin
          expected_sample = log_cycles[index].ref_data[32 * band +: 32];
          word = ram_word(4 + band, refs / 4);
          stored_sample = word[32 * (refs % 4) +: 32];
          if (stored_sample !== expected_sample) begin
            mismatches++;
            if (mismatches <= 5)
              report($sformatf("ref sample %0d band %0d: RAM %h, expected %h", refs, band, stored_sample, expected_sample));
          end
        end
        refs++;
      end
    end
    if (refs != REF_SAMPLES)
      report($sformatf("log holds only %0d reference samples after the start", refs));
    if (mismatches > 0)
      report($sformatf("%0d samples differ", mismatches));
  endtask

  // ONE CAPTURE
  // Starts the writer, arms with the coarse delay, triggers at the given offset after a ref_valid
  // and checks the RAMs, the start index and the overflow flag.
  task automatic run_capture(input int delay, input int offset, input int density, input bit irregular,
                             input bit early_trigger, input bit late_trigger);
    int          trigger_at;
    int          dummy;
    int          done_before;
    bit          seen;
    logic [31:0] start_index;
    logic        overflow;

    $display("capture: S %0d, trigger offset %0d, obs density %0d%%, irregular ref %0d, early trigger %0d, second trigger %0d",
             delay, offset, density, irregular, early_trigger, late_trigger);
    obs_density = density;
    ref_irregular = irregular;
    clear_rams();
    done_before = writer_done_count;
    writer_pulse(1'b0);

    if (early_trigger) begin
      fire_trigger(offset, dummy);
      smp_cycles(3);
    end

    raise_arm(delay);
    smp_cycles(40);
    if (!u_front.armed)
      report("not armed 40 cycles after the arm request");
    fire_trigger(offset, trigger_at);

    if (late_trigger) begin
      smp_cycles(37);
      fire_trigger(0, dummy);
      smp_cycles(2);
      fire_trigger(3, dummy);
    end

    wait_ack(1'b1, 6000, seen);
    if (!seen)
      report("no arm acknowledge");
    start_index = arm_start_index;
    overflow = arm_overflow;
    lower_arm();
    wait_ack(1'b0, 20, seen);
    if (!seen)
      report("arm acknowledge did not fall");

    for (int cycle = 0; cycle < 2000 && writer_done_count == done_before; cycle++)
      @(posedge core_clk);
    if (writer_done_count != done_before + 1)
      report($sformatf("writer done pulses: %0d", writer_done_count - done_before));
    if (overflow)
      report("overflow flag set");
    check_capture(trigger_at, delay, start_index);
  endtask

  // SEQUENCE
  initial begin
    int  trigger_at;
    bit  seen;
    int  done_before;
    int  writes_seen;

    #(40000.0);
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(20000.0);

    // trigger phases with S = 0 and S = 4095
    ref_phase = 1;
    run_capture(0, 0, 100, 1'b0, 1'b1, 1'b1);
    run_capture(0, 1, 100, 1'b0, 1'b0, 1'b0);
    run_capture(0, 2, 80, 1'b0, 1'b1, 1'b0);
    run_capture(0, 3, 100, 1'b0, 1'b0, 1'b1);
    ref_phase = 2;
    run_capture(4095, 0, 100, 1'b0, 1'b0, 1'b1);
    run_capture(4095, 1, 70, 1'b0, 1'b1, 1'b0);
    run_capture(4095, 2, 100, 1'b0, 1'b0, 1'b0);
    run_capture(4095, 3, 100, 1'b0, 1'b1, 1'b1);
    run_capture(1, 1, 100, 1'b0, 1'b0, 1'b0);
    run_capture($urandom_range(4094, 2), 0, 60, 1'b1, 1'b1, 1'b1);

    // overflow while the writer does not read, then a writer abort
    $display("capture: overflow and writer abort");
    writer_pulse(1'b0);
    raise_arm(5);
    smp_cycles(40);
    force u_fifo_obs.read_enable = 1'b0;
    fire_trigger(0, trigger_at);
    smp_cycles(400);
    release u_fifo_obs.read_enable;
    wait_ack(1'b1, 6000, seen);
    if (!seen || !arm_overflow)
      report($sformatf("overflow run: acknowledge %b, overflow %b", seen, arm_overflow));
    lower_arm();
    wait_ack(1'b0, 20, seen);
    done_before = writer_done_count;
    writer_pulse(1'b1);
    repeat (3) @(posedge core_clk);
    writer_request_cycles = 0;
    repeat (200) @(posedge core_clk);
    if (writer_request_cycles != 0 || writer_done_count != done_before)
      report($sformatf("after abort: %0d request cycles, %0d done pulses", writer_request_cycles, writer_done_count - done_before));

    // capture after the abort with no capture step in the writer: every word is drained and dropped
    $display("capture: writer idle");
    done_before = writer_done_count;
    writer_request_cycles = 0;
    raise_arm(3);
    smp_cycles(40);
    fire_trigger(1, trigger_at);
    wait_ack(1'b1, 6000, seen);
    if (!seen || arm_overflow)
      report($sformatf("idle writer run: acknowledge %b, overflow %b", seen, arm_overflow));
    lower_arm();
    wait_ack(1'b0, 20, seen);
    repeat (200) @(posedge core_clk);
    if (writer_request_cycles != 0 || writer_done_count != done_before || !obs_empty || !ref_empty)
      report($sformatf("idle writer: %0d request cycles, %0d done pulses, empty %b %b",
                       writer_request_cycles, writer_done_count - done_before, obs_empty, ref_empty));

    // request withdrawn before the acknowledge
    $display("capture: arm request withdrawn");
    writer_pulse(1'b0);
    raise_arm(0);
    smp_cycles(40);
    fire_trigger(2, trigger_at);
    smp_cycles(1000);
    lower_arm();
    smp_cycles(8);
    writes_seen = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge smp_clk);
      if (fifo_obs_write || fifo_ref_write)
        writes_seen++;
      if (arm_ack)
        report("acknowledge after a withdrawn request");
    end
    if (writes_seen != 0)
      report($sformatf("%0d FIFO writes after the disarm", writes_seen));
    writer_pulse(1'b1);
    run_capture(17, 2, 100, 1'b0, 1'b0, 1'b0);

    // sample-side reset in the middle of a capture
    $display("capture: smp_rst_n during a capture");
    writer_pulse(1'b0);
    raise_arm(0);
    smp_cycles(40);
    fire_trigger(1, trigger_at);
    smp_cycles(800);
    smp_rst_n = 1'b0;
    #(32000.0);
    lower_arm();
    smp_rst_n = 1'b1;
    writer_pulse(1'b1);
    #(40000.0);
    run_capture(100, 3, 90, 1'b0, 1'b0, 1'b0);

    // core-side reset in the middle of a capture
    $display("capture: core_rst_n during a capture");
    writer_pulse(1'b0);
    raise_arm(0);
    smp_cycles(40);
    fire_trigger(0, trigger_at);
    smp_cycles(800);
    core_rst_n = 1'b0;
    #(32000.0);
    lower_arm();
    core_rst_n = 1'b1;
    #(40000.0);
    run_capture(4095, 1, 100, 1'b0, 1'b1, 1'b1);

    if (errors != 0)
      $fatal(1, "FAIL capture_tb: %0d errors", errors);
    $display("PASS capture_tb");
    $finish;
  end

  initial begin
    #(2.0e9);
    $fatal(1, "FAIL capture_tb: time-out");
  end

endmodule
