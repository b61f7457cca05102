// Egress stream with a mutant beside its registers

module egress_stream_shadow
  import harderwijk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 stream_id,
  input  logic                       rel_cell_valid,
  input  logic                       rel_hole,
  input  logic [LOCAL_FLOW_BITS-1:0] rel_flow,
  input  logic [SEQ_BITS-1:0]        rel_seq,
  input  logic                       rel_word_valid,
  input  logic [WORD_BITS-1:0]       rel_data,
  input  logic [22:0]                phase_read_data,
  input  logic                       eg_ready
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic reset_seen;
  /* verilator lint_on UNUSEDSIGNAL */

  release_model u_releases (
    .clk            (clk),
    .rst_n          (rst_n),
    .rel_cell_valid (rel_cell_valid),
    .rel_hole       (rel_hole),
    .rel_word_valid (rel_word_valid),
    .reset_seen     (reset_seen)
  );

  egress_stream u_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .stream_id       (stream_id),
    .rel_cell_valid  (rel_cell_valid),
    .rel_hole        (rel_hole),
    .rel_flow        (rel_flow),
    .rel_seq         (rel_seq),
    .rel_word_valid  (rel_word_valid),
    .rel_data        (rel_data),
    .phase_read_data (phase_read_data),
    .eg_ready        (eg_ready)
  );

endmodule
