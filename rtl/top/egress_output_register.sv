// Egress output register of one stream

module egress_output_register
  import harderwijk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic [HEADER_BITS-1:0] in_header,
  output logic                   in_ready,

  output logic                   eg_valid,
  output logic                   eg_last,
  output logic [WORD_BITS-1:0]   eg_data,
  output logic [HEADER_BITS-1:0] eg_header,
  input  logic                   eg_ready
);

  localparam int BITS = WORD_BITS + HEADER_BITS + 1;

  logic            take;
  logic            output_free;
  logic            skid_valid;
  logic            skid_valid_next;
  logic [BITS-1:0] skid;
  logic            output_clk;
  logic            skid_clk;

  // Both directions leave from flops. A word that arrives while the output is stalled waits in the
  // skid register, and in_ready falls for as long as the skid register is full.
  assign take = in_valid && in_ready;
  assign output_free = !eg_valid || eg_ready;
  assign skid_valid_next = output_free ? 1'b0 : (take || skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (output_free) begin
        eg_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // load the output from the skid register first
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free && (skid_valid || take)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {eg_last, eg_header, eg_data} <= skid_valid ? skid : {in_last, in_header, in_data};
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!output_free && take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= {in_last, in_header, in_data};
  end

endmodule
