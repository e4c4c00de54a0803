// Sample-side receiver of the four-phase arm handshake.
module arm_receiver (
  input  logic clk,
  input  logic reset,
  input  logic arm_req,
  input  logic capture_done,
  output logic arm_ack,
  output logic arm,
  output logic disarm
);

  logic request;
  logic request_seen_low;
  logic busy;
  logic accept;

  synchronizer u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (arm_req),
    .data_out (request)
  );

  // A request still high from before a reset is never taken as a new arm.
  assign accept = request & request_seen_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen_low <= 1'b0;
      busy             <= 1'b0;
      arm_ack          <= 1'b0;
      arm              <= 1'b0;
      disarm           <= 1'b0;
    end else begin
      request_seen_low <= ~request;
      busy             <= (busy | accept) & request & ~capture_done;
      arm_ack          <= (arm_ack | (busy & capture_done)) & request;
      arm              <= accept;
      disarm           <= busy & ~request;
    end
  end

endmodule
