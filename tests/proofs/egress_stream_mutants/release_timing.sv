// Release timing at the assembler's input

module release_timing
  import harderwijk_pkg::*;
#(
  parameter int FIRST_WORD = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rel_credit
);

  logic                 slice_rst_n;
  logic                 release_reset_n;
  logic                 assembler_rst_n;
  logic                 slice_cell_valid;
  logic                 slice_hole;
  logic                 slice_word_valid;
  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 rel_cell_valid;
  logic                 rel_hole;
  logic                 rel_word_valid;

  // Every partition and the release registers take the same reset stage once more.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    release_reset_n <= rst_n;
    assembler_rst_n <= rst_n;
  end

  // Leave every other input of the engine and the buffer open, so that the solver chooses it.
  release_engine u_engine (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .rel_cell_valid (slice_cell_valid),
    .rel_hole       (slice_hole),
    .rel_credit     (rel_credit),
    .read_valid     (read_valid),
    .read_slot      (read_slot)
  );

  cell_buffer u_buffer (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (1'b0),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .rel_word_valid (slice_word_valid)
  );

  // release registers of the top
  always_ff @(posedge clk) begin
    if (!release_reset_n) begin
      rel_cell_valid <= 1'b0;
      rel_word_valid <= 1'b0;
    end else begin
      rel_cell_valid <= slice_cell_valid;
      rel_word_valid <= slice_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_hole <= slice_hole;
  end

  // the releases seen by the assembler since its last reset, as in the miter
  logic       started = 1'b0;
  logic       reset_seen = 1'b0;
  logic [1:0] reset_recent;
  logic [3:1] releases;
  logic [6:1] data_releases;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_recent <= {reset_recent[0], !assembler_rst_n};
    if (!assembler_rst_n) begin
      reset_seen <= 1'b1;
      releases <= '0;
      data_releases <= '0;
    end else begin
      releases <= {releases[2:1], rel_cell_valid};
      data_releases <= {data_releases[5:1], rel_cell_valid && !rel_hole};
    end
  end

  // start in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the miter's assumptions
  always_comb begin
    if (reset_seen) begin
      if (reset_recent != '0) begin
        assert (!rel_cell_valid && !rel_word_valid);
      end
      if (rel_cell_valid) begin
        assert (releases == '0);
      end
      assert (rel_word_valid == (data_releases[FIRST_WORD+3 -: 4] != '0));
    end
  end

endmodule
