// Reciprocal square-root seed from a 16-entry table, combinational.
module rsqrt_seed (
  input  logic [31:0] value,
  output logic [31:0] seed
);

  logic [7:0] exponent;
  logic [3:0] index;
  logic [7:0] table_entry;

  assign exponent = value[30:23];
  assign index = {exponent[0], value[22:20]};

  always_comb begin
    case (index)
      4'd0:  table_entry = 8'd95;
      4'd1:  table_entry = 8'd76;
      4'd2:  table_entry = 8'd60;
      4'd3:  table_entry = 8'd46;
      4'd4:  table_entry = 8'd34;
      4'd5:  table_entry = 8'd23;
      4'd6:  table_entry = 8'd13;
      4'd7:  table_entry = 8'd4;
      4'd8:  table_entry = 8'd241;
      4'd9:  table_entry = 8'd214;
      4'd10: table_entry = 8'd191;
      4'd11: table_entry = 8'd171;
      4'd12: table_entry = 8'd154;
      4'd13: table_entry = 8'd138;
      4'd14: table_entry = 8'd124;
      default: table_entry = 8'd112;
    endcase
  end

  // Exponent field (380 - eb) >> 1, which is 190 - eb[7:1] - eb[0]
  logic [7:0] seed_exponent;
  assign seed_exponent = 8'd190 - {1'b0, exponent[7:1]} - {7'd0, exponent[0]};

  logic is_nan, is_zero, is_inf;
  assign is_zero = (exponent == 8'd0);
  assign is_nan = (exponent == 8'hFF) & (value[22:0] != 23'd0);
  assign is_inf = (exponent == 8'hFF) & (value[22:0] == 23'd0);

  always_comb begin
    if (is_nan)
      seed = 32'h7FC0_0000;
    else if (is_zero)
      seed = 32'h7F80_0000;
    else if (value[31])
      seed = 32'h7FC0_0000;
    else if (is_inf)
      seed = 32'h0000_0000;
    else
      seed = {1'b0, seed_exponent, table_entry, 15'd0};
  end

endmodule
