// Converts a signed integer to FP32, rounding to nearest even.
module fp_convert #(
  parameter int WIDTH = 42  // 32 to 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] value,
  output logic             valid_out,
  output logic [31:0]      result
);

  localparam logic [7:0] TOP_EXPONENT = 8'(127 + WIDTH - 1);

  // VALID PIPELINE
  logic [2:0] valid_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      valid_out <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid_in};
      valid_out <= valid_stage[2];
    end
  end

  // MAGNITUDE
  logic             sign_1;
  logic [WIDTH-1:0] magnitude_1;

  always_ff @(posedge clk) begin
    sign_1 <= value[WIDTH-1];
    magnitude_1 <= (value ^ {WIDTH{value[WIDTH-1]}}) + WIDTH'(value[WIDTH-1]);
  end

  // COARSE NORMALIZE
  logic [WIDTH-1:0] coarse;
  logic [5:3]       coarse_count;
  logic             sign_2;
  logic [WIDTH-1:0] normal_2;
  logic [5:3]       count_2;

  always_comb begin
    coarse = magnitude_1;
    coarse_count = '0;
    if (coarse[WIDTH-1 -: 32] == '0) begin
      coarse = coarse << 32;
      coarse_count[5] = 1'b1;
    end
    if (coarse[WIDTH-1 -: 16] == '0) begin
      coarse = coarse << 16;
      coarse_count[4] = 1'b1;
    end
    if (coarse[WIDTH-1 -: 8] == '0) begin
      coarse = coarse << 8;
      coarse_count[3] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    normal_2 <= coarse;
    count_2 <= coarse_count;
  end

  // FINE NORMALIZE
  logic [WIDTH-1:0] fine;
  logic [2:0]       fine_count;
  logic             sign_3;
  logic [WIDTH-1:0] normal_3;
  logic [5:0]       count_3;

  always_comb begin
    fine = normal_2;
    fine_count = '0;
    if (fine[WIDTH-1 -: 4] == '0) begin
      fine = fine << 4;
      fine_count[2] = 1'b1;
    end
    if (fine[WIDTH-1 -: 2] == '0) begin
      fine = fine << 2;
      fine_count[1] = 1'b1;
    end
    if (!fine[WIDTH-1]) begin
      fine = fine << 1;
      fine_count[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    normal_3 <= fine;
    count_3 <= {count_2, fine_count};
  end

  // ROUND AND PACK
  // A zero input leaves the top bit clear after normalization and gives +0.
  // The hidden bit is implied, so a carry out of the fraction bumps the exponent.
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign guard = normal_3[WIDTH-25];
  assign sticky = |normal_3[WIDTH-26:0];
  assign round_up = guard && (sticky || normal_3[WIDTH-24]);
  assign rounded = {1'b0, normal_3[WIDTH-2 -: 23]} + {23'd0, round_up};
  assign exponent = TOP_EXPONENT - {2'b00, count_3} + {7'd0, rounded[23]};

  always_ff @(posedge clk) begin
    result <= normal_3[WIDTH-1] ? {sign_3, exponent, rounded[22:0]} : 32'd0;
  end

endmodule
