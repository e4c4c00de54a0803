// Testbench of cdc_fifo across two asynchronous clocks with random traffic and both resets.
`timescale 1ps / 1fs

module cdc_fifo_tb;

  real write_half = 508.625;
  real read_half = 470.588;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        write_rst_n = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic        full;
  logic        empty;
  logic [63:0] read_data;

  int write_percent = 50;
  int read_percent = 50;
  int errors = 0;

  initial begin
    real period;
    if ($value$plusargs("write_period=%f", period))
      write_half = period / 2.0;
    if ($value$plusargs("read_period=%f", period))
      read_half = period / 2.0;
  end

  always #(write_half) write_clk = ~write_clk;
  always #(read_half) read_clk = ~read_clk;

  // RESETS AS BUILT AT THE TOP
  logic write_local_reset;
  logic read_local_reset;
  logic read_reset_in_write;
  logic write_reset_in_read;
  logic write_reset;
  logic read_reset;

  reset_sync u_write_reset (
    .clk        (write_clk),
    .reset_n_in (write_rst_n),
    .test_mode  (1'b0),
    .reset_out  (write_local_reset)
  );

  reset_sync u_read_reset (
    .clk        (read_clk),
    .reset_n_in (read_rst_n),
    .test_mode  (1'b0),
    .reset_out  (read_local_reset)
  );

  synchronizer u_read_reset_sync (
    .clk      (write_clk),
    .reset    (1'b0),
    .data_in  (read_local_reset),
    .data_out (read_reset_in_write)
  );

  synchronizer u_write_reset_sync (
    .clk      (read_clk),
    .reset    (1'b0),
    .data_in  (write_local_reset),
    .data_out (write_reset_in_read)
  );

  assign write_reset = write_local_reset | read_reset_in_write;
  assign read_reset  = read_local_reset | write_reset_in_read;

  // DEVICE UNDER TEST
  cdc_fifo u_fifo (
    .write_clk    (write_clk),
    .write_reset  (write_reset),
    .write_enable (write_enable),
    .write_data   (write_data),
    .full         (full),
    .read_clk     (read_clk),
    .read_reset   (read_reset),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .empty        (empty)
  );

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // SCOREBOARD
  logic [63:0] expected[$];
  real         push_time[$];
  real         pop_time[$];
  int          pushes = 0;
  int          pops = 0;
  int          total_pushes = 0;
  int          total_pops = 0;
  int          dropped = 0;
  int          full_seen = 0;
  bit          check_pending = 1'b0;
  logic [63:0] check_value;

  function automatic void flush();
    expected.delete();
    push_time.delete();
    pop_time.delete();
    pushes = 0;
    pops = 0;
  endfunction

  always @(posedge write_clk) begin
    if (write_reset && read_reset)
      flush();
    if (!write_reset && write_enable) begin
      if (full) begin
        dropped++;
      end else begin
        if (pushes - pops >= 64)
          report($sformatf("write accepted with %0d words stored", pushes - pops));
        expected.push_back(write_data);
        push_time.push_back($realtime);
        pushes++;
        total_pushes++;
      end
    end

    // full must fall within a few write cycles of a read
    if (!write_reset && full) begin
      int recent_pops;
      full_seen++;
      recent_pops = 0;
      foreach (pop_time[i])
        if ($realtime - pop_time[i] <= 12.0 * write_half)
          recent_pops++;
      if (pushes - pops + recent_pops < 64)
        report($sformatf("full with %0d words stored", pushes - pops + recent_pops));
    end
    while (pop_time.size() > 0 && $realtime - pop_time[0] > 40.0 * write_half)
      void'(pop_time.pop_front());
  end

  always @(posedge read_clk) begin
    if (write_reset && read_reset)
      flush();
    if (check_pending && !read_reset && read_data !== check_value)
      report($sformatf("read %h, expected %h", read_data, check_value));
    check_pending = 1'b0;
    if (!read_reset && read_enable && !empty) begin
      if (expected.size() == 0) begin
        report("read while the FIFO holds no word");
      end else begin
        check_value = expected.pop_front();
        void'(push_time.pop_front());
        check_pending = 1'b1;
        pop_time.push_back($realtime);
        pops++;
        total_pops++;
      end
    end

    // empty must fall within a few read cycles of a write
    if (!read_reset && empty && push_time.size() > 0 && $realtime - push_time[0] > 12.0 * read_half)
      report($sformatf("empty with a word written %0.1f ps ago", $realtime - push_time[0]));
  end

  // STIMULUS
  logic [31:0] sequence_number = 0;

  always @(negedge write_clk) begin
    write_enable <= !write_local_reset && ($urandom_range(99) < write_percent);
    write_data   <= {$urandom(), sequence_number};
    sequence_number <= sequence_number + 1;
  end

  always @(negedge read_clk) begin
    read_enable <= $urandom_range(99) < read_percent;
  end

  task automatic traffic(input int write_share, input int read_share, input int cycles);
    write_percent = write_share;
    read_percent = read_share;
    repeat (cycles) @(posedge write_clk);
  endtask

  task automatic reset_pulse(input bit on_write, input bit on_read);
    @(negedge write_clk);
    if (on_write)
      write_rst_n = 1'b0;
    #(1234.5);
    if (on_read)
      read_rst_n = 1'b0;
    #(32000.0);
    write_rst_n = 1'b1;
    #(777.0);
    read_rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    #(40000.0);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    #(10000.0);

    // fill to full with writes while full, then drain
    traffic(100, 0, 200);
    if (pushes - pops != 64 || !full)
      report($sformatf("after fill: %0d words stored, full %b", pushes - pops, full));
    traffic(0, 100, 200);
    if (pushes != pops || !empty)
      report($sformatf("after drain: %0d words left, empty %b", pushes - pops, empty));

    // random traffic at several rates
    traffic(50, 50, 5000);
    traffic(90, 30, 5000);
    traffic(30, 90, 5000);
    traffic(100, 100, 5000);
    traffic(70, 70, 5000);

    // resets alone and together during traffic
    for (int round = 0; round < 3; round++) begin
      traffic(90, 40, 500);
      reset_pulse(1'b1, 1'b0);
      traffic(90, 40, 500);
      reset_pulse(1'b0, 1'b1);
      traffic(90, 40, 500);
      reset_pulse(1'b1, 1'b1);
      traffic(60, 60, 2000);
    end

    traffic(0, 100, 300);
    if (pushes != pops || !empty)
      report($sformatf("at the end: %0d words left, empty %b", pushes - pops, empty));
    if (dropped == 0 || full_seen == 0 || total_pops < 5000)
      report($sformatf("weak run: %0d dropped writes, %0d full cycles, %0d reads", dropped, full_seen, total_pops));

    $display("cdc_fifo_tb: %0d words written, %0d read, %0d writes dropped while full", total_pushes, total_pops, dropped);
    if (errors != 0)
      $fatal(1, "FAIL cdc_fifo_tb: %0d errors", errors);
    $display("PASS cdc_fifo_tb");
    $finish;
  end

  initial begin
    #(200.0e6);
    $fatal(1, "FAIL cdc_fifo_tb: time-out");
  end

endmodule
