// Fill and loss counters of the four streams

module flow_counters
  import harderwijk_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [STREAMS-1:0]                 fill_valid,
  input  logic [STREAMS*LOCAL_FLOW_BITS-1:0] fill_flow,
  input  logic [STREAMS-1:0]                 loss_valid,
  input  logic [STREAMS*LOCAL_FLOW_BITS-1:0] loss_flow,

  input  logic                               command_valid,
  input  logic [1:0]                         command_stream,
  input  logic [LOCAL_FLOW_BITS-1:0]         command_flow,
  input  logic                               command_clear_fills,
  input  logic                               command_clear_losses,
  output logic                               command_done,
  output logic [63:0]                        command_value,

  input  logic [STREAMS-1:0]                 overflow_clear,
  output logic [STREAMS*32-1:0]              overflow_count
);

  logic [STREAMS-1:0] done;
  logic [63:0]        value [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    counter_pipeline u_pipeline (
      .clk                  (clk),
      .rst_n                (rst_n),
      .fill_valid           (fill_valid[s]),
      .fill_flow            (fill_flow[s*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
      .loss_valid           (loss_valid[s]),
      .loss_flow            (loss_flow[s*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
      .command_valid        (command_valid && command_stream == 2'(s)),
      .command_flow         (command_flow),
      .command_clear_fills  (command_clear_fills),
      .command_clear_losses (command_clear_losses),
      .command_done         (done[s]),
      .command_value        (value[s]),
      .overflow_clear       (overflow_clear[s]),
      .overflow_count       (overflow_count[s*32 +: 32])
    );
  end

  // return the answering stream's value
  always_comb begin
    command_done = |done;
    command_value = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (done[s]) begin
        command_value = value[s];
      end
    end
  end

endmodule
