// FP32 fused multiply-add a x b + c, three pipeline stages, one issue per cycle.
module fp_fma (
  input  logic        clk,
  input  logic        valid_in,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        chain,           // addend is the result of three cycles ago
  output logic        valid_out,
  output logic [31:0] result
);

  localparam int WIDTH = 75;           // sign bit and 74-bit field
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ===================================================================
  // STAGE 1: DECODE, BOOTH PRODUCT, ADDEND ALIGNMENT
  // ===================================================================

  logic [31:0] addend;
  assign addend = chain ? result : c;

  // Operand classes
  logic       sign_a, sign_b, sign_c;
  logic [7:0] exp_a, exp_b, exp_c;
  logic       zero_a, zero_b, zero_c;
  logic       max_a, max_b, max_c;
  logic       nan_a, nan_b, nan_c;
  logic       inf_a, inf_b, inf_c;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = addend[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = addend[30:23];

  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign zero_c = (exp_c == 8'd0);
  assign max_a = (exp_a == 8'hFF);
  assign max_b = (exp_b == 8'hFF);
  assign max_c = (exp_c == 8'hFF);
  assign nan_a = max_a & (a[22:0] != 23'd0);
  assign nan_b = max_b & (b[22:0] != 23'd0);
  assign nan_c = max_c & (addend[22:0] != 23'd0);
  assign inf_a = max_a & (a[22:0] == 23'd0);
  assign inf_b = max_b & (b[22:0] == 23'd0);
  assign inf_c = max_c & (addend[22:0] == 23'd0);

  // A zero or subnormal operand is removed at the Booth digits and at the
  // aligned addend, not here, to keep it off the wide fan-out.
  logic [23:0] mant_a, mant_b, mant_c;
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};
  assign mant_c = {1'b1, addend[22:0]};

  // Special results
  logic product_zero, product_inf, product_sign;
  logic special_nan, special_inf, special_sign;
  assign product_zero = zero_a | zero_b;
  assign product_inf = inf_a | inf_b;
  assign product_sign = sign_a ^ sign_b;
  assign special_nan = nan_a | nan_b | nan_c
                     | (product_inf & product_zero)
                     | (product_inf & inf_c & (product_sign ^ sign_c));
  assign special_inf = product_inf | inf_c;
  assign special_sign = product_inf ? product_sign : sign_c;

  // Booth radix-4 partial products
  logic [26:0] multiplier;
  assign multiplier = {2'b00, mant_b, 1'b0};

  logic [12:0]      booth_neg;
  logic [12:0][24:0] booth_bits;

  for (genvar j = 0; j < 13; j++) begin : g_booth
    logic low, middle, high;
    logic one, two;
    logic [24:0] magnitude;
    assign low = multiplier[2*j];
    assign middle = multiplier[2*j+1];
    assign high = multiplier[2*j+2];
    assign one = ~product_zero & (middle ^ low);
    assign two = ~product_zero & ((high & ~middle & ~low) | (~high & middle & low));
    assign magnitude = ({25{one}} & {1'b0, mant_a}) | ({25{two}} & {mant_a, 1'b0});
    assign booth_neg[j] = ~product_zero & high;
    assign booth_bits[j] = magnitude ^ {25{booth_neg[j]}};
  end

  // Rows in 75-bit two's complement. The sign extensions of rows 0 to 11
  // are folded into one constant, which is merged into the free upper bits
  // of row 0. Row 12 is never negative.
  logic [WIDTH-1:0] rows [13];

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      rows[j] = '0;
      rows[j][2*j +: 25] = booth_bits[j];
      if (j >= 1 && j <= 11)
        rows[j][2*j+25] = ~booth_neg[j];
      if (j >= 1)
        rows[j][2*j-2] = booth_neg[j-1];
    end
    rows[0][25] = booth_neg[0];
    rows[0][26] = booth_neg[0];
    rows[0][27] = ~booth_neg[0];
    for (int bit_index = 28; bit_index < 47; bit_index += 2)
      rows[0][bit_index] = 1'b1;
    for (int bit_index = 48; bit_index < WIDTH; bit_index++)
      rows[0][bit_index] = 1'b1;
  end

  // Carry-save tree
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum_bits, carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [2];
  logic [WIDTH-1:0] level5 [2];
  logic [WIDTH-1:0] product_sum, product_carry;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], rows[12]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level3[3]);
  assign product_sum = level5[0];
  assign product_carry = level5[1];

  // Exponent adders
  function automatic logic [9:0] add10(input logic [9:0] x, input logic [9:0] y, input logic carry_in);
    logic [9:0] gen_bits, prop_bits, half_sum;
    half_sum = x ^ y;
    gen_bits = x & y;
    prop_bits = half_sum;
    gen_bits[0] = gen_bits[0] | (prop_bits[0] & carry_in);
    for (int span = 1; span < 10; span *= 2) begin
      for (int i = 9; i >= span; i--) begin
        gen_bits[i] = gen_bits[i] | (prop_bits[i] & gen_bits[i-span]);
        prop_bits[i] = prop_bits[i] & prop_bits[i-span];
      end
    end
    return half_sum ^ {gen_bits[8:0], carry_in};
  endfunction

  function automatic logic [19:0] compress10(input logic [9:0] x, input logic [9:0] y, input logic [9:0] z);
    logic [9:0] carry_bits;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, x ^ y ^ z};
  endfunction

  // Exponent difference. The addend starts 50 bits above the product LSB,
  // so a shift of ea + eb - ec - 100 puts it at its true weight.
  localparam logic [9:0] BIAS_PRODUCT = 10'(-100);
  localparam logic [9:0] BIAS_SHIFT = 10'(-99);  // -100, and the +1 of -ec

  logic [9:0] base_sum, base_carry;
  logic [9:0] shift_sum1, shift_carry1, shift_sum2, shift_carry2;
  logic signed [9:0] shift_signed;
  logic signed [9:0] product_base;
  logic              addend_top;       // addend dominates, no right shift
  logic              addend_gone;      // addend lies wholly below the field
  logic [6:0]        shift_amount;

  assign {base_carry, base_sum} = compress10({2'b00, exp_a}, {2'b00, exp_b}, BIAS_PRODUCT);
  assign product_base = add10(base_sum, base_carry, 1'b0);
  assign {shift_carry1, shift_sum1} = compress10({2'b00, exp_a}, {2'b00, exp_b}, ~{2'b00, exp_c});
  assign {shift_carry2, shift_sum2} = compress10(shift_sum1, shift_carry1, BIAS_SHIFT);
  assign shift_signed = add10(shift_sum2, shift_carry2, 1'b0);
  assign addend_top = product_zero | shift_signed[9];
  assign addend_gone = ~addend_top & ((shift_signed[8:7] != 2'b00) | (shift_signed[6:0] > 7'd97));
  assign shift_amount = shift_signed[6:0];

  // Alignment window: 74 field bits and 24 bits below them
  logic [97:0] window_start, window_shifted;
  logic [73:0] aligned;
  logic        align_sticky;

  assign window_start = {mant_c, 74'd0};
  assign window_shifted = window_start >> shift_amount;
  assign aligned = (zero_c | addend_gone) ? 74'd0
                 : addend_top ? {mant_c, 50'd0}
                 : window_shifted[97:24];
  assign align_sticky = ~addend_top & ~zero_c & (addend_gone | (window_shifted[23:0] != 24'd0));

  // Effective subtraction inverts the addend; the +1 is applied in stage 2
  logic             subtract;
  logic [WIDTH-1:0] addend_row;
  logic [WIDTH-1:0] sum_row, carry_row;

  assign subtract = product_sign ^ sign_c;
  assign addend_row = {1'b0, aligned} ^ {WIDTH{subtract}};
  assign {carry_row, sum_row} = compress(product_sum, product_carry, addend_row);

  logic signed [9:0] base_exponent;
  assign base_exponent = (addend_top & ~zero_c) ? {2'b00, exp_c} : product_base;

  // Stage 1 registers
  logic [WIDTH-1:0]  s1_sum;
  logic [WIDTH-1:0]  s1_carry;
  logic              s1_subtract, s1_sticky, s1_sign;
  logic signed [9:0] s1_exponent;
  logic              s1_nan, s1_inf, s1_inf_sign;
  logic              s1_valid;

  always_ff @(posedge clk) begin
    s1_sum <= sum_row;
    s1_carry <= carry_row;
    s1_subtract <= subtract;
    s1_sticky <= align_sticky;
    s1_sign <= product_sign;
    s1_exponent <= base_exponent;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= special_sign;
    s1_valid <= valid_in;
  end

  // ===================================================================
  // STAGE 2: COMPOUND ADD, MAGNITUDE, LEADING ZERO COUNT
  // ===================================================================

  // Kogge-Stone prefix over generate and propagate
  logic [WIDTH-1:0] add_x, add_y;
  logic [WIDTH-1:0] gen [8];
  logic [WIDTH-1:0] prop [8];

  assign add_x = s1_sum;
  assign add_y = s1_carry;
  assign gen[0] = add_x & add_y;
  assign prop[0] = add_x ^ add_y;

  for (genvar level = 0; level < 7; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign gen[level+1][i] = gen[level][i] | (prop[level][i] & gen[level][i-SPAN]);
        assign prop[level+1][i] = prop[level][i] & prop[level][i-SPAN];
      end else begin : g_pass
        assign gen[level+1][i] = gen[level][i];
        assign prop[level+1][i] = prop[level][i];
      end
    end
  end

  // Sum with carry-in 0 and with carry-in 1
  logic [WIDTH-1:0] sum_plain;
  logic [72:0]      sum_plus_one;
  assign sum_plain = prop[0] ^ {gen[7][WIDTH-2:0], 1'b0};
  assign sum_plus_one = prop[0][72:0] ^ {gen[7][71:0] | prop[7][71:0], 1'b1};

  // A negative difference is exact, so its magnitude is the complement of
  // the carry-in 0 sum. A positive exact difference needs the carry-in 1 sum.
  logic        negative, use_plus_one;
  logic [72:0] magnitude;                 // the leading one is implicit
  logic        power_of_two;

  assign negative = s1_subtract & sum_plain[WIDTH-1];
  assign use_plus_one = s1_subtract & ~s1_sticky & ~negative;
  assign magnitude = negative     ? ~sum_plain[72:0]
                   : use_plus_one ? sum_plus_one
                   : sum_plain[72:0];

  // The count below is taken from the carry-in 0 sum. When the +1 carries
  // into a new leading bit the magnitude is a power of two, one bit higher.
  assign power_of_two = use_plus_one & ~sum_plain[73] & ((sum_plain[72:0] & sum_plus_one) == 73'd0);

  // Leading sign count of the carry-in 0 sum. A marker bit below the field
  // makes an all-zero input count 74.
  logic [127:0] count_input;
  logic [6:0]   leading_zeros;

  assign count_input = {sum_plain[74:1] ^ sum_plain[73:0], 1'b1, 53'd0};

  always_comb begin
    logic [127:0] found;
    logic [6:0]   count [128];
    found = count_input;
    for (int i = 0; i < 128; i++)
      count[i] = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        count[i] = found[2*i+1] ? count[2*i+1] : (count[2*i] | 7'(1 << level));
        found[i] = found[2*i+1] | found[2*i];
      end
    end
    leading_zeros = count[0];
  end

  logic zero_result;
  assign zero_result = (count_input[127:54] == 74'd0) & ~power_of_two;

  // Stage 2 registers
  logic [72:0]       s2_magnitude;
  logic [6:0]        s2_shift;
  logic              s2_power_of_two, s2_zero, s2_sticky, s2_sign;
  logic signed [9:0] s2_exponent, s2_exponent_next;
  logic              s2_nan, s2_inf, s2_inf_sign;
  logic              s2_valid;

  always_ff @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_shift <= leading_zeros;
    s2_power_of_two <= power_of_two;
    s2_zero <= zero_result;
    s2_sticky <= s1_sticky;
    s2_sign <= s1_sign ^ negative;
    s2_exponent <= s1_exponent;
    s2_exponent_next <= add10(s1_exponent, 10'd0, 1'b1);
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_valid <= s1_valid;
  end

  // ===================================================================
  // STAGE 3: NORMALIZE, ROUND, PACK
  // ===================================================================

  logic [72:0] normalized;
  assign normalized = s2_magnitude << s2_shift;

  // Round to nearest even at 24 bits
  logic [22:0] fraction, fraction_up, fraction_ones;
  logic        round_bit, sticky_bit, round_up, carry_out;

  assign fraction = normalized[72:50];
  assign round_bit = normalized[49];
  assign sticky_bit = s2_sticky | (normalized[48:0] != 49'd0);
  assign round_up = round_bit & (sticky_bit | normalized[50]);

  // Increment by a prefix AND of the lower bits
  always_comb begin
    fraction_ones = fraction;
    for (int span = 1; span < 23; span *= 2)
      for (int i = 22; i >= span; i--)
        fraction_ones[i] = fraction_ones[i] & fraction_ones[i-span];
  end
  assign fraction_up = fraction ^ {fraction_ones[21:0], 1'b1};
  assign carry_out = (round_up & fraction_ones[22]) | s2_power_of_two;

  // Exponent with and without the rounding carry
  logic signed [9:0] exponent_low, exponent_high;
  logic [7:0]        exponent_final;
  logic              underflow_low, underflow_high, overflow_low, overflow_high;
  logic              underflow, overflow;

  assign exponent_low = add10(s2_exponent, ~{3'b000, s2_shift}, 1'b1);
  assign exponent_high = add10(s2_exponent_next, ~{3'b000, s2_shift}, 1'b1);
  assign underflow_low = exponent_low[9] | (exponent_low == 10'sd0);
  assign underflow_high = exponent_high[9] | (exponent_high == 10'sd0);
  assign overflow_low = ~exponent_low[9] & (exponent_low[8:0] >= 9'd255);
  assign overflow_high = ~exponent_high[9] & (exponent_high[8:0] >= 9'd255);
  assign exponent_final = carry_out ? exponent_high[7:0] : exponent_low[7:0];
  assign underflow = carry_out ? underflow_high : underflow_low;
  assign overflow = carry_out ? overflow_high : overflow_low;

  logic [31:0] packed_result;
  always_comb begin
    if (s2_nan)
      packed_result = QUIET_NAN;
    else if (s2_inf)
      packed_result = {s2_inf_sign, 8'hFF, 23'd0};
    else if (s2_zero | underflow)
      packed_result = 32'd0;
    else if (overflow)
      packed_result = {s2_sign, 8'hFF, 23'd0};
    else
      packed_result = {s2_sign, exponent_final, round_up ? fraction_up : fraction};
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
    valid_out <= s2_valid;
  end

endmodule
