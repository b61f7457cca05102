// Time base

module time_base
  import harderwijk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  output logic [TIME_BITS-1:0]        time_now,
  output logic [SLICES*TIME_BITS-1:0] slice_time
);

  // count core cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  // Give each slice its own copy, two cycles behind, through a register on the way and one beside the slice,
  // because the far slices lie most of the die's height from the time base. Arrival times and deadlines both use
  // the copy, so the offset cancels.
  logic [SLICES*TIME_BITS-1:0] time_stage;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      time_stage[s*TIME_BITS +: TIME_BITS] <= time_now;
    end
    slice_time <= time_stage;
  end

endmodule
