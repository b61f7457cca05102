// Egress stream against its mutant

module egress_stream_miter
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

  typedef struct packed {
    logic                       rel_credit;
    logic                       phase_read;
    logic                       phase_write;
    logic                       phase_busy;
    logic [LOCAL_FLOW_BITS-1:0] phase_address;
    logic [22:0]                phase_write_data;
    logic                       fill_valid;
    logic [LOCAL_FLOW_BITS-1:0] fill_flow;
    logic                       eg_valid;
    logic                       eg_last;
    logic [WORD_BITS-1:0]       eg_data;
    logic [HEADER_BITS-1:0]     eg_header;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  egress_stream u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stream_id        (stream_id),
    .rel_cell_valid   (rel_cell_valid),
    .rel_hole         (rel_hole),
    .rel_flow         (rel_flow),
    .rel_seq          (rel_seq),
    .rel_word_valid   (rel_word_valid),
    .rel_data         (rel_data),
    .rel_credit       (reference.rel_credit),
    .phase_read       (reference.phase_read),
    .phase_write      (reference.phase_write),
    .phase_busy       (reference.phase_busy),
    .phase_address    (reference.phase_address),
    .phase_write_data (reference.phase_write_data),
    .phase_read_data  (phase_read_data),
    .fill_valid       (reference.fill_valid),
    .fill_flow        (reference.fill_flow),
    .eg_valid         (reference.eg_valid),
    .eg_last          (reference.eg_last),
    .eg_data          (reference.eg_data),
    .eg_header        (reference.eg_header),
    .eg_ready         (eg_ready)
  );

  egress_stream_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stream_id        (stream_id),
    .rel_cell_valid   (rel_cell_valid),
    .rel_hole         (rel_hole),
    .rel_flow         (rel_flow),
    .rel_seq          (rel_seq),
    .rel_word_valid   (rel_word_valid),
    .rel_data         (rel_data),
    .rel_credit       (mutant.rel_credit),
    .phase_read       (mutant.phase_read),
    .phase_write      (mutant.phase_write),
    .phase_busy       (mutant.phase_busy),
    .phase_address    (mutant.phase_address),
    .phase_write_data (mutant.phase_write_data),
    .phase_read_data  (phase_read_data),
    .fill_valid       (mutant.fill_valid),
    .fill_flow        (mutant.fill_flow),
    .eg_valid         (mutant.eg_valid),
    .eg_last          (mutant.eg_last),
    .eg_data          (mutant.eg_data),
    .eg_header        (mutant.eg_header),
    .eg_ready         (eg_ready)
  );

  logic reset_seen;

  release_model u_releases (
    .clk            (clk),
    .rst_n          (rst_n),
    .rel_cell_valid (rel_cell_valid),
    .rel_hole       (rel_hole),
    .rel_word_valid (rel_word_valid),
    .reset_seen     (reset_seen)
  );

  // compare every output while it is valid
  always_comb begin
    if (reset_seen) begin
      assert (mutant.rel_credit == reference.rel_credit);
      assert (mutant.phase_read == reference.phase_read);
      assert (mutant.phase_write == reference.phase_write);
      assert (mutant.phase_busy == reference.phase_busy);
      if (reference.phase_read || reference.phase_write) begin
        assert (mutant.phase_address == reference.phase_address);
      end
      if (reference.phase_write) begin
        assert (mutant.phase_write_data == reference.phase_write_data);
      end
      assert (mutant.fill_valid == reference.fill_valid);
      if (reference.fill_valid) begin
        assert (mutant.fill_flow == reference.fill_flow);
      end
      assert (mutant.eg_valid == reference.eg_valid);
      if (reference.eg_valid) begin
        assert (mutant.eg_last == reference.eg_last);
        assert (mutant.eg_data == reference.eg_data);
        assert (mutant.eg_header == reference.eg_header);
      end
    end
  end

endmodule
