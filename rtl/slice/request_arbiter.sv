// Round-robin request arbiter

module request_arbiter #(
  parameter int REQUESTS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [REQUESTS-1:0]  request,
  output logic [REQUESTS-1:0]  grant,
  output logic [REQUESTS-1:0]  winner
);

  // requests at or above the position after the last grant
  logic [REQUESTS-1:0] priority_mask;
  logic [REQUESTS-1:0] masked_request;
  logic [REQUESTS-1:0] masked_grant;
  logic [REQUESTS-1:0] plain_grant;
  logic                masked_any;

  assign masked_request = request & priority_mask;
  assign masked_any = |masked_request;

  // find the lowest request in each vector
  always_comb begin
    masked_grant = '0;
    plain_grant = '0;
    for (int i = REQUESTS - 1; i >= 0; i--) begin
      if (masked_request[i]) begin
        masked_grant = '0;
        masked_grant[i] = 1'b1;
      end
      if (request[i]) begin
        plain_grant = '0;
        plain_grant[i] = 1'b1;
      end
    end
  end

  // the request that wins if the grant is enabled
  assign winner = masked_any ? masked_grant : plain_grant;
  assign grant = enable ? winner : '0;

  // move the mask past the granted request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|grant) begin
      for (int i = 0; i < REQUESTS; i++) begin
        priority_mask[i] <= 1'b0;
        for (int j = 0; j < i; j++) begin
          if (grant[j]) begin
            priority_mask[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
