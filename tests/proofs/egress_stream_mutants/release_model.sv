// Slice release timing as assumptions

module release_model (
  input  logic clk,
  input  logic rst_n,
  input  logic rel_cell_valid,
  input  logic rel_hole,
  input  logic rel_word_valid,
  output logic reset_seen
);

  // Track the releases since the last reset. The slice, the release registers at the top and the
  // assembler leave reset in the same cycle, so a reset also ends every cell in flight.
  logic       started = 1'b0;
  logic [1:0] reset_recent;
  logic [3:1] releases;
  logic [5:1] data_releases;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_recent <= {reset_recent[0], !rst_n};
    if (!rst_n) begin
      reset_seen <= 1'b1;
      releases <= '0;
      data_releases <= '0;
    end else begin
      releases <= {releases[2:1], rel_cell_valid};
      data_releases <= {data_releases[4:1], rel_cell_valid && !rel_hole};
    end
  end

  // start in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (reset_seen) begin
      // the release registers hold zero in the two cycles after a reset cycle
      if (reset_recent != '0) begin
        assume (!rel_cell_valid && !rel_word_valid);
      end

      // one release in 4 cycles at most
      if (rel_cell_valid) begin
        assume (releases == '0);
      end

      // the four words of a data release follow it 2 to 5 cycles later, and no other words come
      assume (rel_word_valid == (data_releases[5:2] != '0));
    end
  end

endmodule
