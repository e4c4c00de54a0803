module clock_gate (
  input  clock_in,
  input  enable,
  input  test_enable,
  output clock_out
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clock_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clock_out)
  );

endmodule
