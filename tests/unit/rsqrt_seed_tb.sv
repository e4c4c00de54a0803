// Testbench of rsqrt_seed against the model's seed for every table entry and special value.
`timescale 1ns / 1ps

module rsqrt_seed_tb;

  logic [31:0] value;
  logic [31:0] seed;

  rsqrt_seed dut (
    .value (value),
    .seed  (seed)
  );

  initial begin
    string path;
    int file;
    int checked = 0;
    int errors = 0;
    logic [31:0] word, expected;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/seed_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%h %h\n", word, expected) == 2) begin
      value = word;
      #1;
      if (seed !== expected) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: seed of %08h is %08h, expected %08h", word, seed, expected);
      end
      checked++;
    end
    $fclose(file);
    $display("rsqrt_seed: %0d values checked, %0d errors", checked, errors);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0 || checked == 0)
      $fatal(1);
    $finish;
  end

endmodule
