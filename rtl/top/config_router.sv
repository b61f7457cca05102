// Register bus fan-out and return

module config_router
  import harderwijk_pkg::*;
#(
  localparam int TARGETS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             request_valid,
  input  logic                             request_write,
  input  logic [REG_ADDR_BITS-1:0]         request_address,
  input  logic [REG_DATA_BITS-1:0]         request_wdata,
  output logic                             response_valid,
  output logic [REG_DATA_BITS-1:0]         response_data,

  output logic [TARGETS-1:0]               cfg_valid,
  output logic [TARGETS-1:0]               cfg_write,
  output logic [TARGETS*CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [TARGETS*REG_DATA_BITS-1:0] cfg_wdata,
  input  logic [TARGETS-1:0]               cfg_rvalid,
  input  logic [TARGETS*REG_DATA_BITS-1:0] cfg_rdata
);

  // Each target's request and return pass a register in every channel between the south strip and the channel
  // that its cfg_ pins face, so that a hop spans one band. With one register at the halfway channel, hops of 190
  // to 400 um missed setup by 24 to 28 ps at sign-off. Channels counted from the south: slice 0 faces the fourth,
  // slice 1 the third, slice 2 and the assembler the second, slice 3 the first; the top's registers sit south.
  localparam int REQUEST_HOPS [TARGETS] = '{1, 3, 2, 1, 1, 1};
  localparam int RETURN_HOPS [TARGETS] = '{0, 3, 2, 1, 0, 1};

  logic [3:0]         code;
  logic [TARGETS-1:0] select;
  logic               unmapped;
  logic               unmapped_answer;
  logic [TARGETS-1:0] return_valid;
  logic [TARGETS*REG_DATA_BITS-1:0] return_data;
  logic [TARGETS-1:0] answer_valid;
  logic [TARGETS*REG_DATA_BITS-1:0] answer_data;

  // decode reg_addr[15:12]: 0 top, 1 to 4 slices, 8 assembler
  assign code = request_address[15:12];

  always_comb begin
    select = '0;
    if (code == 4'd0) begin
      select[0] = 1'b1;
    end else if (code >= 4'd1 && code <= 4'd4) begin
      select[code[2:0]] = 1'b1;
    end else if (code == 4'd8) begin
      select[TARGETS-1] = 1'b1;
    end
  end

  assign unmapped = select == '0;

  // request hops, then each target's own cfg_ register
  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    localparam int HOPS = REQUEST_HOPS[t];

    logic [HOPS-1:0]               hop_valid;
    logic [HOPS-1:0]               hop_write;
    logic [HOPS*CFG_ADDR_BITS-1:0] hop_addr;
    logic [HOPS*REG_DATA_BITS-1:0] hop_wdata;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hop_valid <= '0;
        cfg_valid[t] <= 1'b0;
      end else begin
        hop_valid[0] <= request_valid && select[t];
        for (int hop = 1; hop < HOPS; hop++) begin
          hop_valid[hop] <= hop_valid[hop-1];
        end
        cfg_valid[t] <= hop_valid[HOPS-1];
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid && select[t]) begin
        hop_write[0] <= request_write;
        hop_addr[0 +: CFG_ADDR_BITS] <= request_address[CFG_ADDR_BITS-1:0];
        hop_wdata[0 +: REG_DATA_BITS] <= request_wdata;
      end
      for (int hop = 1; hop < HOPS; hop++) begin
        if (hop_valid[hop-1]) begin
          hop_write[hop] <= hop_write[hop-1];
          hop_addr[hop*CFG_ADDR_BITS +: CFG_ADDR_BITS] <= hop_addr[(hop-1)*CFG_ADDR_BITS +: CFG_ADDR_BITS];
          hop_wdata[hop*REG_DATA_BITS +: REG_DATA_BITS] <= hop_wdata[(hop-1)*REG_DATA_BITS +: REG_DATA_BITS];
        end
      end
      if (hop_valid[HOPS-1]) begin
        cfg_write[t] <= hop_write[HOPS-1];
        cfg_addr[t*CFG_ADDR_BITS +: CFG_ADDR_BITS] <= hop_addr[(HOPS-1)*CFG_ADDR_BITS +: CFG_ADDR_BITS];
        cfg_wdata[t*REG_DATA_BITS +: REG_DATA_BITS] <= hop_wdata[(HOPS-1)*REG_DATA_BITS +: REG_DATA_BITS];
      end
    end
  end

  // answer an unmapped code with zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmapped_answer <= 1'b0;
    end else begin
      unmapped_answer <= request_valid && unmapped;
    end
  end

  // each target's return register beside the target, then the return hops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= cfg_rvalid;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_return
    localparam int HOPS = RETURN_HOPS[t];

    always_ff @(posedge clk) begin
      if (cfg_rvalid[t]) begin
        return_data[t*REG_DATA_BITS +: REG_DATA_BITS] <= cfg_rdata[t*REG_DATA_BITS +: REG_DATA_BITS];
      end
    end

    if (HOPS == 0) begin : g_direct
      assign answer_valid[t] = return_valid[t];
      assign answer_data[t*REG_DATA_BITS +: REG_DATA_BITS] = return_data[t*REG_DATA_BITS +: REG_DATA_BITS];
    end else begin : g_hops
      logic [HOPS-1:0]               hop_valid;
      logic [HOPS*REG_DATA_BITS-1:0] hop_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hop_valid <= '0;
        end else begin
          hop_valid[0] <= return_valid[t];
          for (int hop = 1; hop < HOPS; hop++) begin
            hop_valid[hop] <= hop_valid[hop-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (return_valid[t]) begin
          hop_data[0 +: REG_DATA_BITS] <= return_data[t*REG_DATA_BITS +: REG_DATA_BITS];
        end
        for (int hop = 1; hop < HOPS; hop++) begin
          if (hop_valid[hop-1]) begin
            hop_data[hop*REG_DATA_BITS +: REG_DATA_BITS] <= hop_data[(hop-1)*REG_DATA_BITS +: REG_DATA_BITS];
          end
        end
      end

      assign answer_valid[t] = hop_valid[HOPS-1];
      assign answer_data[t*REG_DATA_BITS +: REG_DATA_BITS] = hop_data[(HOPS-1)*REG_DATA_BITS +: REG_DATA_BITS];
    end
  end

  // register the return; only one request is open at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= (|answer_valid) || unmapped_answer;
      response_data <= '0;
      for (int t = 0; t < TARGETS; t++) begin
        if (answer_valid[t]) begin
          response_data <= answer_data[t*REG_DATA_BITS +: REG_DATA_BITS];
        end
      end
    end
  end

endmodule
