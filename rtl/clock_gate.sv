// Latch-based clock gate, replaced by the library ICG in synthesis.
module clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  logic enable_latched;

  always_latch begin
    if (!clock_in)
      enable_latched = enable | test_enable;
  end

  assign clock_out = clock_in & enable_latched;

endmodule
