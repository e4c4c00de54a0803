// Gram lane: accumulates one complex entry conj(u_p) x u_q of the regressor window per cycle.
module gram_lane (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic              accumulate,
  input  logic [4:0]        operand_a_select,  // p
  input  logic [4:0]        operand_b_select,  // q, 20 is the reference
  input  logic [12:0][11:0] window_real,       // 0 to 7 own band, 8 to 11 other band, 12 reference
  input  logic [12:0][11:0] window_imag,
  output logic [39:0]       sum_real,
  output logic [39:0]       sum_imag
);

  // Radix-4 Booth digits of a signed 12-bit multiplier as {one, two, negate}
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] b);
    logic [5:0][2:0] digits;
    logic [11:-1]    bits;
    bits = {b, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digits[k][2] = bits[2*k] ^ bits[2*k-1];
      digits[k][1] = (bits[2*k+1] & ~bits[2*k] & ~bits[2*k-1]) | (~bits[2*k+1] & bits[2*k] & bits[2*k-1]);
      digits[k][0] = bits[2*k+1];
    end
    return digits;
  endfunction

  // Booth rows of a signed 12 x 12 product, or of its negation when flip is
  // set, taken mod 2^24. Row k also carries the negate bit of row k-1, and the
  // negate bit of row 5 is returned in bit 10 of the last entry. Each row's
  // sign is inverted, so the rows sum to the product plus a constant that the
  // caller removes.
  function automatic logic [6:0][23:0] booth_rows(input logic [11:0] a, input logic [5:0][2:0] digits, input logic flip);
    logic [6:0][23:0] rows;
    logic [12:-1]     multiplicand;
    logic [12:0]      partial;
    logic             negate;
    logic             negate_previous;
    multiplicand = {a[11], a, 1'b0};
    negate_previous = 1'b0;
    for (int k = 0; k < 6; k++) begin
      negate = digits[k][0] ^ flip;
      for (int i = 0; i < 13; i++) begin
        partial[i] = ((digits[k][2] & multiplicand[i]) | (digits[k][1] & multiplicand[i-1])) ^ negate;
      end
      rows[k] = 24'({~partial[12], partial[11:0]}) << (2 * k);
      if (k > 0) begin
        rows[k][2*k-2] = negate_previous;
      end
      negate_previous = negate;
    end
    rows[6] = 24'(negate_previous) << 10;
    return rows;
  endfunction

  function automatic logic [1:0][23:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [1:0][23:0] pair;
    pair[0] = x ^ y ^ z;
    pair[1] = {(x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]), 1'b0};
    return pair;
  endfunction

  // Sum of two signed products in carry-save form: 14 rows in six 3:2 levels
  function automatic logic [1:0][23:0] product_pair(input logic [11:0] a, input logic [5:0][2:0] b, input logic flip_ab, input logic [11:0] c, input logic [5:0][2:0] d, input logic flip_cd);
    logic [6:0][23:0] first;
    logic [6:0][23:0] second;
    logic [13:0][23:0] rows;
    logic [9:0][23:0]  level1;
    logic [6:0][23:0]  level2;
    logic [4:0][23:0]  level3;
    logic [3:0][23:0]  level4;
    logic [2:0][23:0]  level5;
    first = booth_rows(a, b, flip_ab);
    second = booth_rows(c, d, flip_cd);
    rows[5:0] = first[5:0];
    rows[11:6] = second[5:0];
    // Inverted row signs of both products: -2 x (2^12 + 2^14 + ... + 2^22) mod 2^24
    rows[12] = 24'h55_6000 | first[6];
    rows[13] = second[6];
    for (int g = 0; g < 4; g++) begin
      level1[2*g +: 2] = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[9:8] = rows[13:12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++) begin
      level3[2*g +: 2] = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[3:2] = level3[4:3];
    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction


  // OPERAND DECODE
  // Entries 8 to 19 map onto window entries 0 to 11 and entry 20 onto the reference.
  logic [4:0]  a_index;
  logic [4:0]  b_index;
  logic [11:0] a_pick;
  logic [12:0] b_pick;
  logic        a_conjugate;
  logic        b_conjugate;

  assign a_index = operand_a_select < 5'd8 ? operand_a_select : operand_a_select - 5'd8;
  assign b_index = operand_b_select < 5'd8 ? operand_b_select : operand_b_select - 5'd8;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      a_pick[k] <= a_index == 5'(k);
    end
    for (int k = 0; k < 13; k++) begin
      b_pick[k] <= b_index == 5'(k);
    end
    a_conjugate <= operand_a_select >= 5'd8;
    b_conjugate <= operand_b_select >= 5'd8 && operand_b_select < 5'd20;
  end

  // OPERAND SELECT
  logic [11:0] a_real;
  logic [11:0] a_imag;
  logic [11:0] b_real;
  logic [11:0] b_imag;

  always_comb begin
    a_real = '0;
    a_imag = '0;
    for (int k = 0; k < 12; k++) begin
      a_real = a_real | (window_real[k] & {12{a_pick[k]}});
      a_imag = a_imag | (window_imag[k] & {12{a_pick[k]}});
    end
    b_real = '0;
    b_imag = '0;
    for (int k = 0; k < 13; k++) begin
      b_real = b_real | (window_real[k] & {12{b_pick[k]}});
      b_imag = b_imag | (window_imag[k] & {12{b_pick[k]}});
    end
  end

  // Window samples s and t, with u_p = s or conj(s) and u_q = t or conj(t).
  // t is held as Booth digits to shorten the multiply stage.
  logic [11:0]     s_real;
  logic [11:0]     s_imag;
  logic [5:0][2:0] t_real;
  logic [5:0][2:0] t_imag;
  logic            s_conjugate;
  logic            t_conjugate;

  always_ff @(posedge clk) begin
    s_real <= a_real;
    s_imag <= a_imag;
    t_real <= booth_digits(b_real);
    t_imag <= booth_digits(b_imag);
    s_conjugate <= a_conjugate;
    t_conjugate <= b_conjugate;
  end

  // MULTIPLY
  // With u_p = sr + j sa si and u_q = tr + j sb ti, where sa and sb are -1
  // for a conjugated entry, conj(u_p) u_q = (sr tr + sa sb si ti) + j (sb sr ti - sa si tr).
  // The signs flip the Booth digits, so no operand is negated.
  logic [1:0][23:0] real_rows;
  logic [1:0][23:0] imag_rows;
  logic [23:0]      product_real;
  logic [23:0]      product_imag;

  always_ff @(posedge clk) begin
    real_rows <= product_pair(s_real, t_real, 1'b0, s_imag, t_imag, s_conjugate ^ t_conjugate);
    imag_rows <= product_pair(s_real, t_imag, t_conjugate, s_imag, t_real, !s_conjugate);
  end

  always_ff @(posedge clk) begin
    product_real <= real_rows[0] + real_rows[1];
    product_imag <= imag_rows[0] + imag_rows[1];
  end

  // CONTROL PIPELINE
  logic [2:0] accumulate_stage;
  logic [2:0] clear_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_stage <= '0;
      clear_stage <= '0;
    end else begin
      accumulate_stage <= {accumulate_stage[1:0], accumulate};
      clear_stage <= {clear_stage[1:0], clear};
    end
  end

  // ACCUMULATE
  // The clear selects after the adder, so the 40-bit carry tree starts straight from the flops.
  logic [39:0] product_real_wide;
  logic [39:0] product_imag_wide;

  assign product_real_wide = {{16{product_real[23]}}, product_real};
  assign product_imag_wide = {{16{product_imag[23]}}, product_imag};

  always_ff @(posedge clk) begin
    if (accumulate_stage[2]) begin
      sum_real <= clear_stage[2] ? product_real_wide : sum_real + product_real_wide;
      sum_imag <= clear_stage[2] ? product_imag_wide : sum_imag + product_imag_wide;
    end
  end

endmodule
