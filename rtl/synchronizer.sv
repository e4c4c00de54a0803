// Two-flop synchronizer for signals entering a clock domain.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage  <= '0;
      second_stage <= '0;
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
