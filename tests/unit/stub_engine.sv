// Engine stand-in: done after a set number of cycles, nothing after an abort.
// With DONE_ON_ABORT an abort in the last cycle still gives done, as coef_stream gives for a
// last beat taken in the cycle of an abort.
module stub_engine #(
  parameter bit DONE_ON_ABORT = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic abort,
  input  int   cycles,
  output logic done,
  output logic busy
);

  int count;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= 0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        busy <= 1'b0;
        if (DONE_ON_ABORT && busy && count <= 1)
          done <= 1'b1;
      end else if (start) begin
        busy  <= 1'b1;
        count <= cycles;
      end else if (busy && count <= 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (busy) begin
        count <= count - 1;
      end
    end
  end

endmodule
