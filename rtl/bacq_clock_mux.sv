// Clock mux wrapper

module bacq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell, so the mux is an AND-OR with an inverted select.
  // It is not glitch free: select must only change while both clocks are quiet.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
