// Loss event merge

module loss_merge
  import harderwijk_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [2*LANES-1:0]                        bad_valid,
  input  logic [2*LANES-1:0][LOCAL_FLOW_BITS-1:0]   bad_flow,
  output logic                                      loss_valid,
  output logic [LOCAL_FLOW_BITS-1:0]                loss_flow
);

  localparam int LANE_COUNT = 2 * LANES;

  // one pending event per lane
  logic [LANE_COUNT-1:0]                      pending;
  logic [LANE_COUNT-1:0][LOCAL_FLOW_BITS-1:0] pending_flow;
  logic [LANE_COUNT-1:0]                      grant;
  logic [LANE_COUNT-1:0]                      last_grant;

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

  // A second event of a lane whose first is still pending takes its place, so the first is lost.
  // BAD_CRC still counts both.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (!rst_n) begin
        pending[l] <= 1'b0;
      end else if (bad_valid[l]) begin
        pending[l] <= 1'b1;
      end else if (grant[l]) begin
        pending[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (bad_valid[l]) begin
        pending_flow[l] <= bad_flow[l];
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

  // output register
  logic [LOCAL_FLOW_BITS-1:0] grant_flow;

  always_comb begin
    grant_flow = '0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (grant[l]) begin
        grant_flow = grant_flow | pending_flow[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    loss_flow <= grant_flow;
  end

endmodule
