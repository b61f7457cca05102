// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no clock multiplexer cell, so this maps to an ordinary mux.
  // Change select only while the logic on clk_out is in reset, because the switch is not glitch-free.
  assign clk_out = select ? clk1 : clk0;

endmodule
