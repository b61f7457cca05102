// Loss event merge

module loss_merge
  import harderwijk_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [2*LANES-1:0]                        bad_valid,
  input  logic [2*LANES-1:0][1:0]                   bad_buffer,
  input  logic [2*LANES-1:0][LOCAL_FLOW_BITS-1:0]   bad_flow,
  output logic [2*LANES-1:0]                        taken,
  output logic [1:0]                                taken_buffer,
  output logic                                      loss_valid,
  output logic [LOCAL_FLOW_BITS-1:0]                loss_flow
);

  localparam int LANE_COUNT = 2 * LANES;
  localparam int DEPTH = STAGING_BUFFERS;

  // A lane keeps the buffer of a bad copy until its event is taken here, so a lane never has more than
  // DEPTH events waiting and its queue cannot overflow.
  logic [LANE_COUNT-1:0][DEPTH-1:0][1:0]                 queue_buffer;
  logic [LANE_COUNT-1:0][DEPTH-1:0][LOCAL_FLOW_BITS-1:0] queue_flow;
  logic [LANE_COUNT-1:0][1:0]                            queue_count;
  logic [LANE_COUNT-1:0]                                 pending;
  logic [LANE_COUNT-1:0]                                 grant;
  logic [LANE_COUNT-1:0]                                 last_grant;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      pending[l] = queue_count[l] != '0;
    end
  end

  // serve the first pending lane after the one served last
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= LANE_COUNT; step++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (last_grant[(l + LANE_COUNT - step) % LANE_COUNT] && pending[l] && !found) begin
          grant[l] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= LANE_COUNT'(1);
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

  // per-lane queues in arrival order, the head at entry 0
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (!rst_n) begin
        queue_count[l] <= '0;
      end else begin
        queue_count[l] <= queue_count[l] + 2'(bad_valid[l]) - 2'(grant[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (bad_valid[l] && queue_count[l] - 2'(grant[l]) == 2'(i)) begin
          queue_buffer[l][i] <= bad_buffer[l];
          queue_flow[l][i] <= bad_flow[l];
        end else if (grant[l] && i < DEPTH - 1) begin
          queue_buffer[l][i] <= queue_buffer[l][i+1];
          queue_flow[l][i] <= queue_flow[l][i+1];
        end
      end
    end
  end

  // select the granted head
  logic [1:0]                 grant_buffer;
  logic [LOCAL_FLOW_BITS-1:0] grant_flow;

  always_comb begin
    grant_buffer = '0;
    grant_flow = '0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (grant[l]) begin
        grant_buffer = grant_buffer | queue_buffer[l][0];
        grant_flow = grant_flow | queue_flow[l][0];
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
      taken <= '0;
    end else begin
      loss_valid <= |grant;
      taken <= grant;
    end
  end

  always_ff @(posedge clk) begin
    loss_flow <= grant_flow;
    taken_buffer <= grant_buffer;
  end

`ifndef SYNTHESIS
  // Judge only once a reset has been seen, because the state is undefined before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        assert (!bad_valid[l] || grant[l] || queue_count[l] < 2'(DEPTH))
          else $error("loss merge: lane %0d event while its queue is full", l);
      end
    end
  end
`endif

endmodule
