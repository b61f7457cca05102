// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock multiplexer cell, so build one from instantiated cells that synthesis keeps:
  // an inverter on the select and an AND-OR, with each clock on exactly one input. Written as logic,
  // synthesis may fold the select into a cell that takes clk1 on two inputs, and the timer then sees
  // clk1 pass while select is held low. Change select only while the logic on clk_out is in reset,
  // because the switch is not glitch-free.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
