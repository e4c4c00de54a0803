// Band mixer: rotates each captured sample by the NCO phase, rounds and saturates it, then applies the fractional delay.
module mixer (
  input  logic        clk,
  input  logic [31:0] sample,    // c(i) as {Q, I}
  input  logic [7:0]  cosine_negative,
  input  logic [7:0]  cosine_one,
  input  logic [7:0]  cosine_two,
  input  logic [7:0]  sine_negative,
  input  logic [7:0]  sine_one,
  input  logic [7:0]  sine_two,
  input  logic [3:0]  fraction,  // mu
  input  logic        enable,    // products update only while the extractor streams
  output logic [31:0] delayed    // w(i) as {Q, I}, three cycles after c(i)
);

  localparam int ROWS       = 17;
  localparam int BLEND_ROWS = 6;

  // Every product row carries -2^(16+2r) for its inverted sign bit
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  logic [1:0][31:0] product_sum_i;
  logic [1:0][31:0] product_sum_q;
  logic [31:0]      mixed;
  logic [31:0]      previous_inverted;
  logic [15:0]      blend_i;
  logic [15:0]      blend_q;

  // Bits that the product rows and the constant row can set
  function automatic logic [ROWS-1:0][31:0] product_masks();
    for (int r = 0; r < 8; r++) begin
      product_masks[r] = (32'h1_ffff << (2 * r)) | ((r > 0) ? (32'd1 << (2 * r - 2)) : 32'd0);
      product_masks[r+8] = product_masks[r];
    end
    product_masks[16] = SIGN_CONSTANT | 32'h0000_c000;
  endfunction

  localparam logic [ROWS-1:0][31:0] ROW_MASKS = product_masks();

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

  // Wallace reduction of the fractional-delay rows, modulo 2^20
  function automatic logic [1:0][19:0] reduce_blend(input logic [BLEND_ROWS-1:0][19:0] rows);
    logic [BLEND_ROWS-1:0][19:0] level;
    logic [BLEND_ROWS-1:0][19:0] next_level;
    int count;
    int groups;
    level = rows;
    count = BLEND_ROWS;
    while (count > 2) begin
      groups = count / 3;
      next_level = '0;
      for (int g = 0; g < groups; g++) begin
        next_level[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
        next_level[2*g+1] = {(level[3*g][18:0] & level[3*g+1][18:0]) | (level[3*g][18:0] & level[3*g+2][18:0])
                           | (level[3*g+1][18:0] & level[3*g+2][18:0]), 1'b0};
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_level[r-groups] = level[r];
      end
      level = next_level;
      count = count - groups;
    end
    return level[1:0];
  endfunction

  // Bits 31:15 of sum + carry, Sklansky
  function automatic logic [31:15] product_total(input logic [1:0][31:0] pair);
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

  // Bits 19:4 of sum + carry, Sklansky
  function automatic logic [19:4] blend_total(input logic [1:0][19:0] pair);
    logic [18:0] carry_generate;
    logic [18:0] carry_propagate;
    carry_generate  = pair[0][18:0] & pair[1][18:0];
    carry_propagate = pair[0][18:0] ^ pair[1][18:0];
    // Each position in the upper half of a block of 2 span takes in the top of the lower half
    for (int span = 1; span < 19; span = span * 2) begin
      for (int position = span; position < 19; position++) begin
        if (position % (2 * span) >= span) begin
          carry_generate[position]  = carry_generate[position]
                                    | (carry_propagate[position] & carry_generate[position - position % (2 * span) + span - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[position - position % (2 * span) + span - 1];
        end
      end
    end
    return pair[0][19:4] ^ pair[1][19:4] ^ carry_generate[18:3];
  endfunction

  // Booth rows of x times the digits, sign extension replaced by an inverted sign bit.
  // The +1 of a negative digit sits in the free low bits of the next row.
  function automatic logic [7:0][31:0] product_rows(input logic [15:0] x, input logic [7:0] negative,
                                                    input logic [7:0] one, input logic [7:0] two);
    for (int r = 0; r < 8; r++) begin
      logic [16:0] multiple;
      multiple = ({17{one[r]}} & {x[15], x}) | ({17{two[r]}} & {x, 1'b0});
      multiple = multiple ^ {17{negative[r]}};
      product_rows[r] = 32'({~multiple[16], multiple[15:0]}) << (2 * r);
      if (r > 0) begin
        product_rows[r][2*r-2] = negative[r-1];
      end
    end
  endfunction

  // Rounding 2^14 plus the +1 of both top digits, all of weight 2^14
  function automatic logic [31:0] constant_row(input logic first_negative, input logic second_negative);
    logic [1:0] count;
    count = 2'd1 + 2'(first_negative) + 2'(second_negative);
    constant_row = SIGN_CONSTANT | (32'(count) << 14);
  endfunction

  // (sum + carry) >>> 15 clamped to 16 bits
  function automatic logic [15:0] round_saturate(input logic [1:0][31:0] pair);
    logic [31:15] total;
    total = product_total(pair);
    if (total[31] != total[30]) begin
      round_saturate = total[31] ? 16'h8000 : 16'h7fff;
    end else begin
      round_saturate = total[30:15];
    end
  endfunction

  // w = (16 v + mu (v_prev - v) + 8) >>> 4, formed as v + sum over b of (mu[b] ? v_prev : v) 2^b + 8.
  // The result lies between v(i-1) and v(i), so bits 19:4 hold it without a clamp.
  function automatic logic [15:0] blend(input logic [15:0] newer, input logic [15:0] older, input logic [3:0] mu);
    logic [BLEND_ROWS-1:0][19:0] rows;
    rows[0] = 20'(signed'(newer));
    for (int b = 0; b < 4; b++) begin
      rows[b+1] = 20'(signed'(mu[b] ? older : newer)) << b;
    end
    rows[5] = 20'd8;
    blend = blend_total(reduce_blend(rows));
  endfunction

  // PRODUCTS
  // vI = cI C + cQ S and vQ = cQ C - cI S, each reduced to carry-save form
  always_ff @(posedge clk) begin
    logic [7:0][31:0] cosine_i;
    logic [7:0][31:0] sine_q;
    logic [7:0][31:0] cosine_q;
    logic [7:0][31:0] sine_i;
    cosine_i = product_rows(sample[15:0], cosine_negative, cosine_one, cosine_two);
    sine_q   = product_rows(sample[31:16], sine_negative, sine_one, sine_two);
    cosine_q = product_rows(sample[31:16], cosine_negative, cosine_one, cosine_two);
    sine_i   = product_rows(sample[15:0], ~sine_negative, sine_one, sine_two);
    if (enable) begin
      product_sum_i <= reduce_rows({constant_row(cosine_negative[7], sine_negative[7]), sine_q, cosine_i});
      product_sum_q <= reduce_rows({constant_row(cosine_negative[7], ~sine_negative[7]), sine_i, cosine_q});
    end
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk) begin
    mixed <= {round_saturate(product_sum_q), round_saturate(product_sum_i)};
  end

  // FRACTIONAL DELAY
  // The previous sample is kept as its complement, so the kit's inverted-output flop needs no inverter.
  always_ff @(posedge clk) begin
    previous_inverted <= ~mixed;
  end

  assign blend_i = blend(mixed[15:0], ~previous_inverted[15:0], fraction);
  assign blend_q = blend(mixed[31:16], ~previous_inverted[31:16], fraction);

  always_ff @(posedge clk) begin
    delayed <= {blend_q, blend_i};
  end

endmodule
