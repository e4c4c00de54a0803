// Testbench of fp_fma: one vector per cycle, results checked three cycles later.
`timescale 1ns / 1ps

module fp_fma_tb;

  logic        clk = 1'b0;
  logic        valid_in = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        chain = 1'b0;
  logic        valid_out;
  logic [31:0] result;

  fp_fma dut (
    .clk       (clk),
    .valid_in  (valid_in),
    .a         (a),
    .b         (b),
    .c         (c),
    .chain     (chain),
    .valid_out (valid_out),
    .result    (result)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  logic [31:0] vec_a [$];
  logic [31:0] vec_b [$];
  logic [31:0] vec_c [$];
  logic        vec_chain [$];
  logic [31:0] vec_expected [$];

  initial begin
    string path;
    int file;
    int fields;
    logic [31:0] word_a, word_b, word_c, word_expected;
    logic [3:0]  word_chain;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/fma_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", word_a, word_b, word_c, word_chain, word_expected);
      if (fields == 5) begin
        vec_a.push_back(word_a);
        vec_b.push_back(word_b);
        vec_c.push_back(word_c);
        vec_chain.push_back(word_chain[0]);
        vec_expected.push_back(word_expected);
      end
    end
    $fclose(file);
  end

  // STIMULUS AND CHECK
  int errors = 0;
  int checked = 0;
  int issued = 0;

  initial begin
    int count;
    repeat (4) @(posedge clk);
    count = vec_a.size();
    if (count == 0) begin
      $display("FAIL: no vectors");
      $fatal(1);
    end
    for (int n = 0; n < count + 3; n++) begin
      if (n < count) begin
        valid_in <= 1'b1;
        a <= vec_a[n];
        b <= vec_b[n];
        c <= vec_c[n];
        chain <= vec_chain[n];
        issued++;
      end else begin
        valid_in <= 1'b0;
        a <= '0;
        b <= '0;
        c <= '0;
        chain <= 1'b0;
      end
      @(posedge clk);
      #0.1;
      if (n >= 2 && n - 2 < count) begin
        if (!valid_out) begin
          errors++;
          $display("ERROR: valid_out low for vector %0d", n - 2);
        end
        if (result !== vec_expected[n-2]) begin
          errors++;
          if (errors <= 20)
            $display("ERROR: vector %0d %08h x %08h + %08h (chain %0d): got %08h, expected %08h",
                     n - 2, vec_a[n-2], vec_b[n-2], vec_c[n-2], vec_chain[n-2], result, vec_expected[n-2]);
        end
        checked++;
      end
    end
    @(posedge clk);
    #0.1;
    if (valid_out) begin
      errors++;
      $display("ERROR: valid_out high after the last vector");
    end
    $display("fp_fma: %0d vectors checked, %0d errors", checked, errors);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0 || checked != count)
      $fatal(1);
    $finish;
  end

endmodule
