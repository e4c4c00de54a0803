// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // Asynchronous clear is allowed here and nowhere else in the design.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The port drives the domain directly in test mode so that the tester controls reset.
  assign reset_out = test_mode ? ~reset_n_in : ~second_stage;

endmodule
