// Decimate-by-4 filter with the 16-tap symmetric low-pass, one output every four input samples.
module decimator (
  input  logic        clk,
  input  logic [31:0] sample,    // w(i) as {Q, I}, newest history entry
  input  logic [1:0]  phase,     // position k of sample within its output's four-cycle window
  input  logic        enable,    // accumulators update only while the extractor streams
  output logic [31:0] filtered   // {Q, I}, valid in the cycle after the window's last accumulation
);

  localparam int ROWS = 14;

  // h(t) for t = 0 to 7, mirrored for t = 8 to 15
  localparam logic signed [15:0] TAPS [8] = '{-16'sd42, -16'sd177, -16'sd406, -16'sd352,
                                                16'sd669, 16'sd2961, 16'sd5846, 16'sd7885};

  localparam logic [31:0] ROUNDING = 32'h4000;

  logic [31:0]      history [1:15];
  logic [31:0]      near_a;
  logic [31:0]      near_b;
  logic [16:0]      pair_a_i_inverted;
  logic [16:0]      pair_a_q_inverted;
  logic [16:0]      pair_b_i_inverted;
  logic [16:0]      pair_b_q_inverted;
  logic [1:0]       tap_phase;
  logic [1:0][31:0] accumulator_i;
  logic [1:0][31:0] accumulator_q;

  // Bits that the product rows and the accumulator rows can set
  function automatic logic [ROWS-1:0][31:0] row_masks();
    for (int r = 0; r < 5; r++) begin
      row_masks[r] = 32'h3_ffff << (2 * r);
    end
    for (int r = 0; r < 7; r++) begin
      row_masks[r+5] = 32'h3_ffff << (2 * r);
    end
    row_masks[12] = '1;
    row_masks[13] = '1;
  endfunction

  localparam logic [ROWS-1:0][31:0] ROW_MASKS = row_masks();

  // ARITHMETIC
  // Dadda reduction of the bits that ROW_MASKS marks to a sum row and a carry row, modulo 2^32.
  // Bit positions and stage counts follow from the masks alone, so the loops unroll at elaboration.
  function automatic logic [1:0][31:0] reduce_rows(input logic [ROWS-1:0][31:0] rows);
    logic [2*ROWS-1:0] stack      [32];
    logic [2*ROWS-1:0] next_stack [32];
    int                height      [32];
    int                next_height [32];
    int                targets     [8];
    int                stages;
    int                tallest;

    // COLUMNS
    tallest = 0;
    for (int c = 0; c < 32; c++) begin
      height[c] = 0;
      stack[c]  = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (ROW_MASKS[r][c]) begin
          stack[c][height[c]] = rows[r][c];
          height[c] = height[c] + 1;
        end
      end
      tallest = (height[c] > tallest) ? height[c] : tallest;
    end

    // STAGE HEIGHTS 2, 3, 4, 6, 9, 13, 19
    targets[0] = 2;
    stages = 0;
    while (targets[stages] < tallest) begin
      targets[stages+1] = targets[stages] * 3 / 2;
      stages = stages + 1;
    end

    // STAGES
    for (int stage = stages - 1; stage >= 0; stage--) begin
      for (int c = 0; c < 32; c++) begin
        next_height[c] = 0;
        next_stack[c]  = '0;
      end
      for (int c = 0; c < 32; c++) begin
        int taken;
        int load;
        taken = 0;
        load = height[c] + next_height[c];
        while (load > targets[stage]) begin
          logic first;
          logic second;
          logic third;
          first  = stack[c][taken];
          second = stack[c][taken+1];
          if (load == targets[stage] + 1) begin
            third = 1'b0;
            taken = taken + 2;
            load  = load - 1;
          end else begin
            third = stack[c][taken+2];
            taken = taken + 3;
            load  = load - 2;
          end
          next_stack[c][next_height[c]] = first ^ second ^ third;
          next_height[c] = next_height[c] + 1;
          if (c < 31) begin
            next_stack[c+1][next_height[c+1]] = (first & second) | (first & third) | (second & third);
            next_height[c+1] = next_height[c+1] + 1;
          end
        end
        for (int i = taken; i < height[c]; i++) begin
          next_stack[c][next_height[c]] = stack[c][i];
          next_height[c] = next_height[c] + 1;
        end
      end
      stack  = next_stack;
      height = next_height;
    end

    for (int c = 0; c < 32; c++) begin
      reduce_rows[0][c] = stack[c][0];
      reduce_rows[1][c] = stack[c][1];
    end
  endfunction

  // Sum of two 16-bit signed samples, Sklansky
  function automatic logic [16:0] pair_sum(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    // Each position in the upper half of a block of 2 span takes in the top of the lower half
    for (int span = 1; span < 16; span = span * 2) begin
      for (int position = span; position < 16; position++) begin
        if (position % (2 * span) >= span) begin
          carry_generate[position]  = carry_generate[position]
                                    | (carry_propagate[position] & carry_generate[position - position % (2 * span) + span - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[position - position % (2 * span) + span - 1];
        end
      end
    end
    return {a[15], a} ^ {b[15], b} ^ {carry_generate, 1'b0};
  endfunction

  // Bits 31:15 of sum + carry, Sklansky
  function automatic logic [31:15] accumulator_total(input logic [1:0][31:0] pair);
    logic [30:0] carry_generate;
    logic [30:0] carry_propagate;
    carry_generate  = pair[0][30:0] & pair[1][30:0];
    carry_propagate = pair[0][30:0] ^ pair[1][30:0];
    // Each position in the upper half of a block of 2 span takes in the top of the lower half
    for (int span = 1; span < 31; span = span * 2) begin
      for (int position = span; position < 31; position++) begin
        if (position % (2 * span) >= span) begin
          carry_generate[position]  = carry_generate[position]
                                    | (carry_propagate[position] & carry_generate[position - position % (2 * span) + span - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[position - position % (2 * span) + span - 1];
        end
      end
    end
    return pair[0][31:15] ^ pair[1][31:15] ^ carry_generate[30:14];
  endfunction

  function automatic logic [2:0] booth_digit(input logic [2:0] triple);
    booth_digit[2] = triple[2];
    booth_digit[1] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    booth_digit[0] = triple[1] ^ triple[0];
  endfunction

  // Booth rows of the pair sum times a tap with DIGITS radix-4 digits, the sign extension replaced by
  // an inverted sign bit. Each row's constant and the +1 of each negative digit go to the seed.
  function automatic logic [6:0][31:0] tap_rows(input logic [16:0] pair, input logic [15:0] tap, input int digits);
    logic [16:0] tap_extended;
    tap_extended = {tap, 1'b0};
    tap_rows = '0;
    for (int r = 0; r < digits; r++) begin
      logic [2:0]  digit;
      logic [17:0] multiple;
      digit = booth_digit(tap_extended[2*r +: 3]);
      multiple = ({18{digit[0]}} & {pair[16], pair}) | ({18{digit[1]}} & {pair, 1'b0});
      multiple = multiple ^ {18{digit[2]}};
      tap_rows[r] = 32'({~multiple[17], multiple[16:0]}) << (2 * r);
    end
  endfunction

  // Constant part of the four cycles' rows: -2^(17+2r) per row, +2^(2r) per negative digit, and the rounding
  function automatic logic [31:0] accumulator_seed();
    logic [31:0] seed;
    seed = ROUNDING;
    for (int k = 0; k < 4; k++) begin
      logic [16:0] tap_a_extended;
      logic [16:0] tap_b_extended;
      tap_a_extended = {TAPS[k], 1'b0};
      tap_b_extended = {TAPS[k+4], 1'b0};
      for (int r = 0; r < 5; r++) begin
        seed = seed - (32'd1 << (17 + 2 * r)) + (32'(tap_a_extended[2*r+2]) << (2 * r));
      end
      for (int r = 0; r < 7; r++) begin
        seed = seed - (32'd1 << (17 + 2 * r)) + (32'(tap_b_extended[2*r+2]) << (2 * r));
      end
    end
    return seed;
  endfunction

  localparam logic [31:0] ACCUMULATOR_SEED = accumulator_seed();

  // Taps 0 to 3 fit five Booth digits and taps 4 to 7 seven
  function automatic logic [ROWS-1:0][31:0] accumulate_rows(input logic [16:0] pair_a, input logic [16:0] pair_b,
                                                            input logic [1:0] k, input logic [1:0][31:0] accumulator);
    logic [6:0][31:0] rows_a;
    logic [6:0][31:0] rows_b;
    rows_a = tap_rows(pair_a, TAPS[{1'b0, k}], 5);
    rows_b = tap_rows(pair_b, TAPS[{1'b1, k}], 7);
    for (int r = 0; r < 5; r++) begin
      accumulate_rows[r] = rows_a[r];
    end
    for (int r = 0; r < 7; r++) begin
      accumulate_rows[r+5] = rows_b[r];
    end
    accumulate_rows[12] = (k == 2'd0) ? ACCUMULATOR_SEED : accumulator[0];
    accumulate_rows[13] = (k == 2'd0) ? 32'd0 : accumulator[1];
  endfunction

  // total >>> 15 clamped to 16 bits
  function automatic logic [15:0] round_saturate(input logic [1:0][31:0] accumulator);
    logic [31:15] total;
    total = accumulator_total(accumulator);
    if (total[31] != total[30]) begin
      round_saturate = total[31] ? 16'h8000 : 16'h7fff;
    end else begin
      round_saturate = total[30:15];
    end
  endfunction

  // HISTORY
  // Odd entries hold the complement. The kit's flop has only an inverted output, so a shift
  // chain that alternates polarity needs no inverter between stages.
  always_ff @(posedge clk) begin
    history[1] <= ~sample;
    for (int m = 2; m <= 15; m++) begin
      history[m] <= ~history[m-1];
    end
  end

  // SYMMETRIC PAIRS
  // With the window's newest sample at k, tap k pairs entries 2k and 15 and tap k+4 pairs 2k+4 and 11.
  always_comb begin
    case (phase)
      2'd0:    near_a = sample;
      2'd1:    near_a = history[2];
      2'd2:    near_a = history[4];
      default: near_a = history[6];
    endcase
    case (phase)
      2'd0:    near_b = history[4];
      2'd1:    near_b = history[6];
      2'd2:    near_b = history[8];
      default: near_b = history[10];
    endcase
  end

  // The pair sums are kept as their complement for the same reason as the history
  always_ff @(posedge clk) begin
    pair_a_i_inverted <= ~pair_sum(near_a[15:0], ~history[15][15:0]);
    pair_a_q_inverted <= ~pair_sum(near_a[31:16], ~history[15][31:16]);
    pair_b_i_inverted <= ~pair_sum(near_b[15:0], ~history[11][15:0]);
    pair_b_q_inverted <= ~pair_sum(near_b[31:16], ~history[11][31:16]);
    tap_phase         <= phase;
  end

  // MULTIPLY AND ACCUMULATE
  always_ff @(posedge clk) begin
    if (enable) begin
      accumulator_i <= reduce_rows(accumulate_rows(~pair_a_i_inverted, ~pair_b_i_inverted, tap_phase, accumulator_i));
      accumulator_q <= reduce_rows(accumulate_rows(~pair_a_q_inverted, ~pair_b_q_inverted, tap_phase, accumulator_q));
    end
  end

  // ROUND AND SATURATE
  assign filtered = {round_saturate(accumulator_q), round_saturate(accumulator_i)};

endmodule
