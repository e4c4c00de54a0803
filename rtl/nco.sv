// Band NCO: phase accumulator with a serial start-phase multiply, sine lookups and Booth digits of the cosine and sine.
module nco (
  input  logic        clk,
  input  logic        clear,
  input  logic        multiply,
  input  logic        multiplier_bit,
  input  logic        advance,
  input  logic [31:0] frequency,
  output logic [7:0]  cosine_negative,
  output logic [7:0]  cosine_one,
  output logic [7:0]  cosine_two,
  output logic [7:0]  sine_negative,
  output logic [7:0]  sine_one,
  output logic [7:0]  sine_two
);

  logic [31:0]        phase;
  logic [31:0]        phase_addend;
  logic [31:0]        frequency_addend;

  logic [8:0]         sine_index;
  logic [8:0]         cosine_index;
  logic signed [15:0] sine_lookup;
  logic signed [15:0] cosine_lookup;
  logic [15:0]        cosine_magnitude;
  logic [15:0]        sine_magnitude;
  logic [16:0]        cosine_extended;
  logic [16:0]        sine_extended;
  logic               cosine_flip;
  logic               sine_flip;

  // Radix-4 Booth digit {negative, two, one} of the bit triple {b[2r+1], b[2r], b[2r-1]}
  function automatic logic [2:0] booth_digit(input logic [2:0] triple);
    booth_digit[2] = triple[2];
    booth_digit[1] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    booth_digit[0] = triple[1] ^ triple[0];
  endfunction

  // Sklansky sum modulo 2^32
  function automatic logic [31:0] phase_sum(input logic [31:0] a, input logic [31:0] b);
    logic [30:0] carry_generate;
    logic [30:0] carry_propagate;
    carry_generate  = a[30:0] & b[30:0];
    carry_propagate = a[30:0] ^ b[30:0];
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
    return a ^ b ^ {carry_generate, 1'b0};
  endfunction

  // PHASE
  // A multiply step doubles the phase and adds F for a set bit of G0, MSB first.
  assign phase_addend     = multiply ? {phase[30:0], 1'b0} : phase;
  assign frequency_addend = (multiply & ~multiplier_bit) ? 32'd0 : frequency;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 32'd0;
    end else if (multiply | advance) begin
      phase <= phase_sum(phase_addend, frequency_addend);
    end
  end

  // SINE TABLE
  assign sine_index   = {1'b0, phase[29:22]};
  assign cosine_index = 9'd256 - sine_index;

  sine_table u_sine_lookup (
    .index (sine_index),
    .value (sine_lookup)
  );

  sine_table u_cosine_lookup (
    .index (cosine_index),
    .value (cosine_lookup)
  );

  // QUADRANT
  assign cosine_magnitude = phase[30] ? sine_lookup : cosine_lookup;
  assign sine_magnitude   = phase[30] ? cosine_lookup : sine_lookup;
  assign cosine_flip      = phase[31] ^ phase[30];
  assign sine_flip        = phase[31];

  // BOOTH DIGITS
  // The quadrant sign is folded into each digit, so the mixer never negates a product.
  assign cosine_extended = {cosine_magnitude, 1'b0};
  assign sine_extended   = {sine_magnitude, 1'b0};

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      logic [2:0] cosine_digit;
      logic [2:0] sine_digit;
      cosine_digit = booth_digit(cosine_extended[2*r +: 3]);
      sine_digit   = booth_digit(sine_extended[2*r +: 3]);
      cosine_negative[r] <= cosine_digit[2] ^ cosine_flip;
      cosine_two[r]      <= cosine_digit[1];
      cosine_one[r]      <= cosine_digit[0];
      sine_negative[r]   <= sine_digit[2] ^ sine_flip;
      sine_two[r]        <= sine_digit[1];
      sine_one[r]        <= sine_digit[0];
    end
  end

endmodule
