// Clock root of one functional domain with the capture-mode pulse window.
module clock_controller (
  input  logic func_clock,
  input  logic scan_clock,
  input  logic scan_en,
  input  logic test_mode,
  input  logic select,
  output logic clock_out
);

  logic scan_en_synced;
  logic ready;
  logic window;
  logic window_second;
  logic gate_enable;
  logic gated_clock;

  // SCAN ENABLE SYNCHRONIZER
  // No reset: scan_en itself returns the window FSM to its waiting state.
  synchronizer u_scan_en_sync (
    .clk      (func_clock),
    .reset    (1'b0),
    .data_in  (scan_en),
    .data_out (scan_en_synced)
  );

  // PULSE WINDOW
  always_ff @(posedge func_clock) begin
    if (scan_en_synced) begin
      ready         <= 1'b1;
      window        <= 1'b0;
      window_second <= 1'b0;
    end else begin
      ready         <= 1'b0;
      window        <= (ready & select & test_mode) | (window & ~window_second);
      window_second <= window & ~window_second;
    end
  end

  // GATE AND MUX
  // The gate's test enable stays low so that the mux only ever switches between two low clocks.
  assign gate_enable = ~test_mode | window;

  clock_gate u_gate (
    .clock_in    (func_clock),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clock_out   (gated_clock)
  );

  clock_mux u_mux (
    .clock_0   (gated_clock),
    .clock_1   (scan_clock),
    .select    (scan_en),
    .clock_out (clock_out)
  );

endmodule
