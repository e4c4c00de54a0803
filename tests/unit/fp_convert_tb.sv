// Testbench of fp_convert at WIDTH 42 against generated integer and FP32 pairs, one conversion per cycle.
`timescale 1ps / 1ps

module fp_convert_tb;

  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #470 clk = ~clk;

  logic        valid_in = 1'b0;
  logic [41:0] value = '0;
  logic        valid_out;
  logic [31:0] result;

  fp_convert #(
    .WIDTH (42)
  ) dut (
    .clk       (clk),
    .reset     (reset),
    .valid_in  (valid_in),
    .value     (value),
    .valid_out (valid_out),
    .result    (result)
  );

  string       path;
  int          file;
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;
  logic [41:0] values [$];
  logic [31:0] results [$];
  logic [41:0] read_value;
  logic [31:0] read_result;

  // Results come back in issue order, LATENCY cycles after their input.
  int issued [$];
  int issue_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (valid_out) begin
        if (issued.size() == 0) begin
          errors++;
          $display("ERROR unexpected valid_out");
        end else begin
          int index;
          index = issued.pop_front();
          checked++;
          if (cycle - issue_cycle.pop_front() != LATENCY) begin
            errors++;
            if (errors <= 20) $display("ERROR value %011h returned after the wrong latency", values[index]);
          end
          if (result !== results[index]) begin
            errors++;
            if (errors <= 20) $display("ERROR value %011h gives %08h, expected %08h", values[index], result, results[index]);
          end
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL fp_convert_tb: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL fp_convert_tb: cannot open %s", path);
    while ($fscanf(file, "%h %h", read_value, read_result) == 2) begin
      values.push_back(read_value);
      results.push_back(read_result);
    end
    $fclose(file);
    if (values.size() < 1000) $fatal(1, "FAIL fp_convert_tb: only %0d vectors in %s", values.size(), path);

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Back to back, then with gaps.
    foreach (values[index]) begin
      @(negedge clk);
      valid_in = 1'b1;
      value = values[index];
      issued.push_back(index);
      issue_cycle.push_back(cycle);
      if (index % 7 == 3) begin
        @(negedge clk);
        valid_in = 1'b0;
        value = ~value;
      end
    end
    @(negedge clk);
    valid_in = 1'b0;
    repeat (LATENCY + 3) @(negedge clk);

    if (checked != values.size()) begin
      errors++;
      $display("ERROR %0d results for %0d inputs", checked, values.size());
    end
    if (errors == 0) begin
      $display("PASS fp_convert_tb %0d conversions", checked);
      $finish;
    end else begin
      $fatal(1, "FAIL fp_convert_tb errors=%0d", errors);
    end
  end

endmodule
