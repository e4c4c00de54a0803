module clock_mux (
  input  clock_0,
  input  clock_1,
  input  select,
  output clock_out
);

  wire select_n;

  // One AND-OR cell so that both clocks see a single positive-unate arc.
  // It cannot glitch while select is steady, and the design changes select
  // only while both clocks are low (controller gate closed, scan_clk low,
  // test_mode under reset), so no synchronizing flops are needed on the root.
  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clock_1),
    .A2 (select),
    .B1 (clock_0),
    .B2 (select_n),
    .Y  (clock_out)
  );

endmodule
