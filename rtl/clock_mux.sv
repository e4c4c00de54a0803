// Two-input clock multiplexer, replaced by a library cell in synthesis.
module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? clock_1 : clock_0;

endmodule
