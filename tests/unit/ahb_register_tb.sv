// Testbench of ahb_slave and register_file with the window path through core_control.
`timescale 1ps / 1fs

module ahb_register_tb;

  localparam real H_HALF    = 2000.0;
  localparam real CORE_HALF = 470.588;

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CONTROL         = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] BAND_ENABLE     = 12'h014;
  localparam logic [11:0] DELAY_COARSE    = 12'h018;
  localparam logic [11:0] BAND0_FREQ      = 12'h01C;
  localparam logic [11:0] BAND1_FREQ      = 12'h020;
  localparam logic [11:0] BAND0_OFFSET    = 12'h024;
  localparam logic [11:0] BAND1_OFFSET    = 12'h028;
  localparam logic [11:0] BAND0_DELAY     = 12'h02C;
  localparam logic [11:0] BAND1_DELAY     = 12'h030;
  localparam logic [11:0] DIAG_LOAD       = 12'h034;
  localparam logic [11:0] PIVOT_THRESHOLD = 12'h038;
  localparam logic [11:0] UPDATE_COUNT    = 12'h03C;
  localparam logic [11:0] CAPTURE_INDEX   = 12'h040;
  localparam logic [11:0] WINDOW_BAND     = 12'h044;
  localparam logic [11:0] WINDOW          = 12'h800;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;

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

  // RESETS
  logic h_reset;
  logic core_reset;
  logic core_reset_in_h;
  logic h_reset_in_core;

  reset_sync u_hreset (.clk(hclk), .reset_n_in(hresetn), .test_mode(1'b0), .reset_out(h_reset));
  reset_sync u_core_reset (.clk(core_clk), .reset_n_in(core_rst_n), .test_mode(1'b0), .reset_out(core_reset));
  reset_sync u_core_reset_in_h (.clk(hclk), .reset_n_in(core_rst_n), .test_mode(1'b0), .reset_out(core_reset_in_h));
  reset_sync u_hreset_in_core (.clk(core_clk), .reset_n_in(hresetn), .test_mode(1'b0), .reset_out(h_reset_in_core));

  // The sequencer's registered copy of core_reset_in_h
  logic core_reset_seen;

  always_ff @(posedge hclk) begin
    if (h_reset)
      core_reset_seen <= 1'b0;
    else
      core_reset_seen <= core_reset_in_h;
  end

  // AHB SIGNALS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_write_data;
  logic        access_ready;
  logic        access_error;
  logic [31:0] access_read_data;

  // Sequencer side, driven by the testbench
  logic        start;
  logic        abort;
  logic        status_busy = 1'b0;
  logic [2:0]  status_step = 3'd0;
  logic        status_done = 1'b0;
  logic [1:0]  status_fail = 2'b00;
  logic        status_overflow = 1'b0;
  logic        status_aborted = 1'b0;
  logic [31:0] capture_index = 32'h1234_5678;
  logic        update_done = 1'b0;
  logic        update_error = 1'b0;
  logic [1:0]  solve_owned = 2'b00;
  logic [1:0]  window_busy;

  logic [1:0]  band_enable;
  logic [11:0] delay_coarse;
  logic [31:0] band0_frequency;
  logic [31:0] band1_frequency;
  logic [31:0] band0_offset;
  logic [31:0] band1_offset;
  logic [7:0]  band0_delay;
  logic [7:0]  band1_delay;
  logic [31:0] diag_load;
  logic [31:0] pivot_threshold;

  logic        window_req;
  logic        window_band;
  logic [7:0]  window_address;
  logic        window_ack;
  logic [63:0] window_data;

  ahb_slave u_ahb_slave (
    .clk               (hclk),
    .reset             (h_reset),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hreadyout),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  register_file u_register_file (
    .clk               (hclk),
    .reset             (h_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .band_enable       (band_enable),
    .delay_coarse      (delay_coarse),
    .band0_frequency   (band0_frequency),
    .band1_frequency   (band1_frequency),
    .band0_offset      (band0_offset),
    .band1_offset      (band1_offset),
    .band0_delay       (band0_delay),
    .band1_delay       (band1_delay),
    .diag_load         (diag_load),
    .pivot_threshold   (pivot_threshold),
    .start             (start),
    .abort             (abort),
    .status_busy       (status_busy),
    .status_step       (status_step),
    .status_done       (status_done),
    .status_fail       (status_fail),
    .status_overflow   (status_overflow),
    .status_aborted    (status_aborted),
    .capture_index     (capture_index),
    .update_done       (update_done),
    .update_error      (update_error),
    .solve_owned       (solve_owned),
    .core_reset_seen   (core_reset_seen),
    .window_req        (window_req),
    .window_band       (window_band),
    .window_address    (window_address),
    .window_ack        (window_ack),
    .window_data       (window_data),
    .window_busy       (window_busy),
    .irq               (irq)
  );

  // CORE SIDE OF THE WINDOW
  logic [1:0]  solve_ce;
  logic [7:0]  solve_addr;
  logic [63:0] solve_rdata0;
  logic [63:0] solve_rdata1;

  core_control u_core_control (
    .clk                (core_clk),
    .reset              (core_reset),
    .h_reset_sync_in    (h_reset_in_core),
    .smp_reset_in_core  (1'b0),
    .eng_req            (1'b0),
    .eng_stop           (1'b0),
    .eng_step           (3'd0),
    .eng_band           (1'b0),
    .eng_config         ('0),
    .eng_ack            (),
    .eng_ack_cut        (),
    .solve_req          (1'b0),
    .solve_band         (1'b0),
    .solve_config       ('0),
    .solve_ack          (),
    .solve_fail         (),
    .window_req         (window_req),
    .window_band        (window_band),
    .window_address     (window_address),
    .window_ack         (window_ack),
    .window_data        (window_data),
    .capture_start      (),
    .capture_abort      (),
    .capture_done       (1'b0),
    .extract_start      (),
    .extract_abort      (),
    .extract_done       (1'b0),
    .gram_start         (),
    .gram_abort         (),
    .gram_done          (1'b0),
    .stream_start       (),
    .stream_abort       (),
    .stream_done        (1'b0),
    .step_band          (),
    .step_frequency     (),
    .step_start_index   (),
    .step_fine_delay    (),
    .step_frac_delay    (),
    .step_band_enable   (),
    .step_diag_load     (),
    .solver_start       (),
    .solver_abort       (),
    .solver_done        (1'b0),
    .solver_fail        (1'b0),
    .solver_band        (),
    .solver_band_enable (),
    .solver_threshold   (),
    .solve_ce           (solve_ce),
    .solve_addr         (solve_addr),
    .solve_rdata0       (solve_rdata0),
    .solve_rdata1       (solve_rdata1)
  );

  // Solve RAM contents are a function of band and word, registered like the macro.
  function automatic logic [63:0] ram_word(input logic band, input logic [7:0] word);
    return {8'hA0 | {7'd0, band}, 16'h0000 | {8'd0, word}, 8'h5C, 8'h30 | {7'd0, band}, 16'h0000 | {8'd0, ~word}, 8'h11};
  endfunction

  function automatic logic [31:0] ram_half(input logic band, input logic [7:0] word, input logic imaginary);
    logic [63:0] full;
    full = ram_word(band, word);
    return imaginary ? full[63:32] : full[31:0];
  endfunction

  int solve_reads = 0;

  always @(posedge core_clk) begin
    solve_rdata0 <= solve_ce[0] ? ram_word(1'b0, solve_addr) : 64'hx;
    solve_rdata1 <= solve_ce[1] ? ram_word(1'b1, solve_addr) : 64'hx;
    if (|solve_ce)
      solve_reads++;
    if (solve_ce == 2'b11)
      check(1'b0, "both solve RAMs enabled by one window read");
  end

  // AHB MASTER
  // One transfer per queue entry, pipelined, with hready taken from hreadyout.
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
  } transfer_t;

  typedef struct {
    logic        error;
    logic        error_first_seen;
    logic [31:0] data;
    int          waits;
  } result_t;

  transfer_t queue[$];
  result_t   results[$];

  logic      address_valid = 1'b0;
  transfer_t address_phase;
  logic      data_valid = 1'b0;
  transfer_t data_phase;
  int        data_waits = 0;
  logic      data_error_first = 1'b0;

  always @(posedge hclk) begin
    if (hreadyout) begin
      if (data_valid) begin
        result_t result;
        result.error            = hresp;
        result.error_first_seen = data_error_first;
        result.data             = hrdata;
        result.waits            = data_waits;
        results.push_back(result);
      end
      data_valid       <= address_valid;
      data_phase       <= address_phase;
      data_waits       <= 0;
      data_error_first <= 1'b0;
      hwdata           <= address_valid ? address_phase.data : 32'd0;
      if (queue.size() != 0) begin
        transfer_t next;
        next = queue.pop_front();
        address_valid <= next.trans[1];
        address_phase <= next;
        hsel          <= next.trans != 2'b00;
        htrans        <= next.trans;
        haddr         <= next.address;
        hwrite        <= next.write;
        hsize         <= next.size;
      end else begin
        address_valid <= 1'b0;
        hsel          <= 1'b0;
        htrans        <= 2'b00;
        haddr         <= 12'hFFC;
        hwrite        <= 1'b0;
      end
    end else begin
      data_waits <= data_waits + 1;
      if (hresp)
        data_error_first <= 1'b1;
    end
  end

  task automatic push(input logic write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
    transfer_t entry;
    entry.write   = write;
    entry.address = address;
    entry.data    = data;
    entry.size    = size;
    entry.trans   = trans;
    queue.push_back(entry);
  endtask

  task automatic drain(input int count);
    int guard;
    guard = 0;
    while ((results.size() < count) && (guard < 2000)) begin
      @(posedge hclk);
      guard++;
    end
    check(results.size() >= count, "AHB transfers did not complete");
    repeat (2) @(posedge hclk);
  endtask

  // Single transfers with their response checked
  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    results.delete();
    push(1'b1, address, data);
    drain(1);
    check(!results[0].error, $sformatf("write 0x%03h answered ERROR", address));
    check(results[0].waits == 0, $sformatf("write 0x%03h took wait states", address));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    results.delete();
    push(1'b0, address, 32'd0);
    drain(1);
    check(!results[0].error, $sformatf("read 0x%03h answered ERROR", address));
    data = results[0].data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    check(data === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    check(results[0].waits == 0 || address[11], $sformatf("register read 0x%03h took wait states", address));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    results.delete();
    push(write, address, 32'hFFFF_FFFF, size);
    drain(1);
    check(results[0].error, $sformatf("transfer to 0x%03h size %0d was not answered ERROR", address, size));
    check(results[0].error_first_seen, $sformatf("ERROR to 0x%03h lacked its first cycle", address));
  endtask

  // Pulses of the sequencer side
  int   start_count = 0;
  int   abort_count = 0;
  int   window_requests = 0;
  logic window_req_last = 1'b0;

  always @(posedge hclk)
    window_req_last <= window_req;

  always @(posedge hclk) begin
    if (start)
      start_count++;
    if (abort)
      abort_count++;
    if (window_req & ~window_req_last)
      window_requests++;
  end

  // Event pulse of one cycle, driven between edges
  task automatic pulse_event(input logic done, input logic error);
    @(negedge hclk);
    update_done  = done;
    update_error = error;
    @(negedge hclk);
    update_done  = 1'b0;
    update_error = 1'b0;
  endtask

  // Reset length is 8 hclk periods, the minimum the interface allows.
  task automatic pulse_hreset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // TESTS
  logic [31:0] value;
  int          reads_before;

  initial begin
    $display("ahb_register_tb: start");
    repeat (3) @(posedge hclk);
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);

    // Reset values
    expect_read(ID, 32'h4F45_5131);
    expect_read(CONTROL, 32'd0);
    expect_read(STATUS, 32'd0);
    expect_read(IRQ_STATUS, 32'd0);
    expect_read(IRQ_ENABLE, 32'd0);
    expect_read(BAND_ENABLE, 32'd3);
    expect_read(DELAY_COARSE, 32'd0);
    expect_read(BAND0_FREQ, 32'd0);
    expect_read(BAND1_FREQ, 32'd0);
    expect_read(BAND0_OFFSET, 32'd0);
    expect_read(BAND1_OFFSET, 32'd0);
    expect_read(BAND0_DELAY, 32'd0);
    expect_read(BAND1_DELAY, 32'd0);
    expect_read(DIAG_LOAD, 32'd0);
    expect_read(PIVOT_THRESHOLD, 32'h3580_0000);
    expect_read(UPDATE_COUNT, 32'd0);
    expect_read(CAPTURE_INDEX, 32'h1234_5678);
    expect_read(WINDOW_BAND, 32'd0);
    check(irq === 1'b0, "irq high after reset");

    // Read-write registers and their field widths
    write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    write_word(BAND_ENABLE, 32'hFFFF_FFFC);
    write_word(DELAY_COARSE, 32'hFFFF_FFFF);
    write_word(BAND0_FREQ, 32'h1111_2222);
    write_word(BAND1_FREQ, 32'h3333_4444);
    write_word(BAND0_OFFSET, 32'h5555_6666);
    write_word(BAND1_OFFSET, 32'h7777_8888);
    write_word(BAND0_DELAY, 32'hFFFF_FFA5);
    write_word(BAND1_DELAY, 32'hFFFF_FF5A);
    write_word(DIAG_LOAD, 32'h9999_AAAA);
    write_word(PIVOT_THRESHOLD, 32'hBBBB_CCCC);
    write_word(WINDOW_BAND, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'd3);
    expect_read(BAND_ENABLE, 32'd0);
    expect_read(DELAY_COARSE, 32'h0000_0FFF);
    expect_read(BAND0_FREQ, 32'h1111_2222);
    expect_read(BAND1_FREQ, 32'h3333_4444);
    expect_read(BAND0_OFFSET, 32'h5555_6666);
    expect_read(BAND1_OFFSET, 32'h7777_8888);
    expect_read(BAND0_DELAY, 32'h0000_00A5);
    expect_read(BAND1_DELAY, 32'h0000_005A);
    expect_read(DIAG_LOAD, 32'h9999_AAAA);
    expect_read(PIVOT_THRESHOLD, 32'hBBBB_CCCC);
    expect_read(WINDOW_BAND, 32'd1);
    check(band_enable == 2'b00 && delay_coarse == 12'hFFF && band0_frequency == 32'h1111_2222 &&
          band1_frequency == 32'h3333_4444 && band0_offset == 32'h5555_6666 && band1_offset == 32'h7777_8888 &&
          band0_delay == 8'hA5 && band1_delay == 8'h5A && diag_load == 32'h9999_AAAA &&
          pivot_threshold == 32'hBBBB_CCCC, "configuration outputs differ from the registers");

    // Back-to-back write then read of one register, with no wait state
    results.delete();
    push(1'b1, DIAG_LOAD, 32'h0BAD_F00D);
    push(1'b0, DIAG_LOAD, 32'd0);
    push(1'b1, BAND_ENABLE, 32'd2);
    push(1'b0, BAND_ENABLE, 32'd0);
    push(1'b0, DIAG_LOAD, 32'd0);
    drain(5);
    check(results[1].data === 32'h0BAD_F00D, "read right behind a write missed the written value");
    check(results[3].data === 32'd2, "BAND_ENABLE read right behind its write was stale");
    check(results[4].data === 32'h0BAD_F00D, "second read of DIAG_LOAD differs");
    for (int i = 0; i < 5; i++)
      check(results[i].waits == 0 && !results[i].error, "back-to-back register transfer waited or failed");

    // Unmapped registers read 0 and ignore writes
    write_word(12'h048, 32'hFFFF_FFFF);
    write_word(12'h7FC, 32'hFFFF_FFFF);
    write_word(12'h080, 32'hFFFF_FFFF);
    expect_read(12'h048, 32'd0);
    expect_read(12'h07C, 32'd0);
    expect_read(12'h400, 32'd0);
    expect_read(12'h7FC, 32'd0);
    expect_read(12'h084, 32'd0);
    expect_read(DIAG_LOAD, 32'h0BAD_F00D);

    // Read-only registers ignore writes with OKAY
    write_word(ID, 32'd0);
    write_word(STATUS, 32'hFFFF_FFFF);
    write_word(UPDATE_COUNT, 32'hFFFF_FFFF);
    write_word(CAPTURE_INDEX, 32'd0);
    expect_read(ID, 32'h4F45_5131);
    expect_read(UPDATE_COUNT, 32'd0);
    expect_read(CAPTURE_INDEX, 32'h1234_5678);

    // STATUS fields come from the sequencer
    status_busy     = 1'b1;
    status_step     = 3'd5;
    status_done     = 1'b1;
    status_fail     = 2'b10;
    status_overflow = 1'b1;
    status_aborted  = 1'b1;
    expect_read(STATUS, 32'h0000_01DB);
    status_busy     = 1'b0;
    status_step     = 3'd3;
    status_done     = 1'b0;
    status_fail     = 2'b01;
    status_overflow = 1'b0;
    status_aborted  = 1'b0;
    expect_read(STATUS, 32'h0000_0026);
    status_step = 3'd0;
    status_fail = 2'b00;

    // CONTROL gives pulses and reads 0
    start_count = 0;
    abort_count = 0;
    write_word(CONTROL, 32'd1);
    write_word(CONTROL, 32'd2);
    write_word(CONTROL, 32'd3);
    write_word(CONTROL, 32'hFFFF_FFFC);
    expect_read(CONTROL, 32'd0);
    check(start_count == 2, $sformatf("START pulses %0d, expected 2", start_count));
    check(abort_count == 2, $sformatf("ABORT pulses %0d, expected 2", abort_count));

    // Wrong size, unaligned address and window writes answer ERROR and change nothing
    start_count = 0;
    expect_error(1'b1, DIAG_LOAD, 3'b000);
    expect_error(1'b1, DIAG_LOAD, 3'b001);
    expect_error(1'b1, DIAG_LOAD, 3'b011);
    expect_error(1'b0, ID, 3'b000);
    expect_error(1'b1, CONTROL, 3'b001);
    expect_error(1'b1, 12'h035, 3'b010);
    expect_error(1'b0, 12'h002, 3'b010);
    reads_before = window_requests;
    expect_error(1'b1, WINDOW, 3'b010);
    expect_error(1'b1, 12'hFFC, 3'b010);
    expect_read(DIAG_LOAD, 32'h0BAD_F00D);
    check(start_count == 0, "a failed CONTROL write started an update");
    check(window_requests == reads_before, "a window write reached the core");

    // ERROR followed at once by a good transfer
    results.delete();
    push(1'b1, BAND0_FREQ, 32'hDEAD_0001, 3'b000);
    push(1'b1, BAND0_FREQ, 32'hCAFE_0002);
    push(1'b0, BAND0_FREQ, 32'd0);
    drain(3);
    check(results[0].error && !results[1].error && !results[2].error, "ERROR did not end cleanly");
    check(results[2].data === 32'hCAFE_0002, "write after an ERROR was lost");

    // IDLE and BUSY transfers have no effect
    results.delete();
    push(1'b1, BAND1_FREQ, 32'h0000_0000, 3'b010, 2'b00);
    push(1'b1, BAND1_FREQ, 32'h0000_0000, 3'b010, 2'b01);
    push(1'b0, BAND1_FREQ, 32'd0);
    drain(1);
    check(results[0].data === 32'h3333_4444, "IDLE or BUSY transfer wrote a register");

    // Window reads of a free RAM, with wait states, both halves and both bands
    write_word(WINDOW_BAND, 32'd0);
    results.delete();
    push(1'b0, WINDOW + 12'h000, 32'd0);
    push(1'b0, WINDOW + 12'h004, 32'd0);
    push(1'b0, WINDOW + 12'h3F8, 32'd0);
    push(1'b1, WINDOW_BAND, 32'd1);
    push(1'b0, WINDOW + 12'h7FC, 32'd0);
    push(1'b0, WINDOW + 12'h008, 32'd0);
    drain(6);
    check(results[0].data === ram_half(1'b0, 8'd0, 1'b0), "window real part of band 0 word 0");
    check(results[1].data === ram_half(1'b0, 8'd0, 1'b1), "window imaginary part of band 0 word 0");
    check(results[2].data === ram_half(1'b0, 8'd127, 1'b0), "window band 0 word 127");
    check(results[4].data === ram_half(1'b1, 8'd255, 1'b1), "window read right after WINDOW_BAND used the old band");
    check(results[5].data === ram_half(1'b1, 8'd1, 1'b0), "window band 1 word 1");
    check(results[0].waits > 0, "window read took no wait state");
    for (int i = 0; i < 6; i++)
      check(!results[i].error, "window read of a free RAM answered ERROR");
    $display("ahb_register_tb: window read wait states %0d", results[0].waits);

    // Window read of an owned RAM is refused, the other one is served
    solve_owned = 2'b10;
    reads_before = solve_reads;
    expect_error(1'b0, WINDOW + 12'h010, 3'b010);
    write_word(WINDOW_BAND, 32'd0);
    expect_read(WINDOW + 12'h010, ram_half(1'b0, 8'd2, 1'b0));
    solve_owned = 2'b01;
    expect_error(1'b0, WINDOW + 12'h010, 3'b010);
    solve_owned = 2'b11;
    write_word(WINDOW_BAND, 32'd1);
    expect_error(1'b0, WINDOW + 12'h010, 3'b010);
    solve_owned = 2'b00;
    check(solve_reads == reads_before + 1, "refused window read reached the RAM");

    // Window busy is raised for the band being read
    fork
      begin
        results.delete();
        push(1'b0, WINDOW + 12'h020, 32'd0);
        drain(1);
      end
      begin
        int seen;
        seen = 0;
        repeat (12) begin
          @(posedge hclk);
          if (window_busy == 2'b10)
            seen++;
          if (window_busy[0])
            check(1'b0, "window busy flagged the wrong band");
        end
        check(seen > 0, "window busy never flagged the band being read");
      end
    join

    // Window read while the core is in reset
    @(negedge hclk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    expect_error(1'b0, WINDOW + 12'h018, 3'b010);
    repeat (8) @(posedge hclk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    expect_read(WINDOW + 12'h018, ram_half(1'b1, 8'd3, 1'b0));

    // Core reset while a window read waits
    fork
      begin
        results.delete();
        push(1'b0, WINDOW + 12'h028, 32'd0);
        drain(1);
        check(results[0].error, "window read cut by a core reset was not answered ERROR");
      end
      begin
        wait (window_req);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(posedge hclk);
        core_rst_n = 1'b1;
      end
    join
    repeat (6) @(posedge hclk);
    expect_read(WINDOW + 12'h028, ram_half(1'b1, 8'd5, 1'b0));

    // Interrupt status, enable and write-one-to-clear
    write_word(IRQ_ENABLE, 32'd0);
    pulse_event(1'b1, 1'b0);
    repeat (2) @(posedge hclk);
    expect_read(IRQ_STATUS, 32'd1);
    expect_read(UPDATE_COUNT, 32'd1);
    check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    write_word(IRQ_ENABLE, 32'd1);
    check(irq === 1'b1, "irq low with DONE pending and enabled");
    pulse_event(1'b0, 1'b1);
    expect_read(IRQ_STATUS, 32'd3);
    write_word(IRQ_STATUS, 32'd1);
    expect_read(IRQ_STATUS, 32'd2);
    check(irq === 1'b0, "irq stayed high after DONE was cleared");
    write_word(IRQ_ENABLE, 32'd2);
    check(irq === 1'b1, "irq low with ERROR pending and enabled");
    write_word(IRQ_STATUS, 32'd2);
    check(irq === 1'b0, "irq stayed high after ERROR was cleared");
    expect_read(UPDATE_COUNT, 32'd1);

    // An event in the cycle of a clearing write wins over the clear
    results.delete();
    push(1'b1, IRQ_STATUS, 32'd3);
    fork
      drain(1);
      begin
        wait (access_valid & access_write);
        @(posedge hclk);
        pulse_event(1'b1, 1'b1);
      end
    join
    expect_read(IRQ_STATUS, 32'd3);
    expect_read(UPDATE_COUNT, 32'd2);
    write_word(IRQ_STATUS, 32'd3);
    expect_read(IRQ_STATUS, 32'd0);

    // Transfers while hresetn is asserted are ignored with OKAY
    write_word(IRQ_ENABLE, 32'd3);
    pulse_event(1'b1, 1'b0);
    @(posedge hclk);
    check(irq === 1'b1, "irq not raised before the reset test");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    results.delete();
    push(1'b1, DIAG_LOAD, 32'h1357_9BDF);
    push(1'b0, ID, 32'd0);
    push(1'b1, CONTROL, 32'd1);
    start_count = 0;
    begin
      int low_cycles;
      low_cycles = 0;
      repeat (6) begin
        @(posedge hclk);
        if (!hreadyout || hresp || hrdata != 32'd0 || irq)
          low_cycles++;
      end
      check(low_cycles == 0, "outputs not at their reset values while hresetn is asserted");
    end
    check(results.size() == 3, "transfers during reset were not completed at once");
    foreach (results[i])
      check(!results[i].error && results[i].waits == 0, "transfer during reset waited or failed");
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    check(start_count == 0, "CONTROL write during reset started an update");
    expect_read(DIAG_LOAD, 32'd0);
    expect_read(IRQ_STATUS, 32'd0);
    expect_read(UPDATE_COUNT, 32'd0);
    expect_read(BAND_ENABLE, 32'd3);

    // A transfer in the first cycle after hresetn ends is served
    write_word(DIAG_LOAD, 32'h0000_0055);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    results.delete();
    @(negedge hclk);
    push(1'b1, DIAG_LOAD, 32'h2468_ACE0);
    push(1'b0, DIAG_LOAD, 32'd0);
    hresetn = 1'b1;
    drain(2);
    check(!results[0].error && !results[1].error, "first transfers after reset failed");
    check(results[1].data === 32'h2468_ACE0, "write in the first cycle after hresetn was lost");
    $display("ahb_register_tb: first transfer after reset waited %0d cycles", results[0].waits);

    // The same with hresetn released on a rising edge, as an AHB system does
    pulse_hreset();
    results.delete();
    push(1'b0, PIVOT_THRESHOLD, 32'd0);
    push(1'b1, CONTROL, 32'd1);
    start_count = 0;
    drain(2);
    check(results[0].data === 32'h3580_0000, "read in the first cycle after hresetn failed");
    check(start_count == 1, "START in the second cycle after hresetn was lost");

    // Window read right after the release sees the core
    pulse_hreset();
    results.delete();
    push(1'b0, WINDOW + 12'h0F0, 32'd0);
    drain(1);
    check(!results[0].error && results[0].data === ram_half(1'b0, 8'd30, 1'b0), "window read after hresetn failed");

    // hresetn during a window read ends it, and the next read works
    fork
      begin
        results.delete();
        push(1'b0, WINDOW + 12'h0F4, 32'd0);
        repeat (3) @(negedge hclk);
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (10) @(posedge hclk);
    queue.delete();
    expect_read(WINDOW + 12'h0F4, ram_half(1'b0, 8'd30, 1'b1));

    repeat (4) @(posedge hclk);
    $display("ahb_register_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("ahb_register_tb: FAIL");
      $fatal(1);
    end
    $display("ahb_register_tb: PASS");
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("ahb_register_tb: FAIL watchdog");
    $fatal(1);
  end

endmodule
