// Clock mux, two inputs
module nk_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // The kit has no mux cell, so the output is one AO22 whose instance name
  // the constraints use. The select is static in every mode.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
