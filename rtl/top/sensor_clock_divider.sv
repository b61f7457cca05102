// Sensor clock divider

module sensor_clock_divider
  import harderwijk_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_sensor
);

  localparam int HALF_PERIOD = SENSOR_DIVIDE / 2;

  logic [$clog2(HALF_PERIOD)-1:0] count;
  logic                           divided;

  // Toggle the divided clock every 14 core cycles. It stays low while the core is in reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count <= '0;
      divided <= 1'b0;
    end else if (count == ($clog2(HALF_PERIOD))'(HALF_PERIOD - 1)) begin
      count <= '0;
      divided <= !divided;
    end else begin
      count <= count + 1'b1;
    end
  end

  // bypass to the core clock in test mode
  clock_mux u_bypass (
    .clk0    (divided),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_sensor)
  );

endmodule
