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

  logic [3:0]         code;
  logic [TARGETS-1:0] select;
  logic               unmapped;
  logic               unmapped_answer;
  logic [TARGETS-1:0] stage_valid;
  logic [TARGETS-1:0] stage_write;
  logic [TARGETS*CFG_ADDR_BITS-1:0] stage_addr;
  logic [TARGETS*REG_DATA_BITS-1:0] stage_wdata;
  logic [TARGETS-1:0] return_valid;
  logic [TARGETS*REG_DATA_BITS-1:0] return_data;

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

  // Drive each target's bus from its own register, through a register of its own on the way, because the far
  // slices lie most of the die's height from the register port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      cfg_valid <= '0;
    end else begin
      stage_valid <= request_valid ? select : '0;
      cfg_valid <= stage_valid;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    always_ff @(posedge clk) begin
      if (request_valid && select[t]) begin
        stage_write[t] <= request_write;
        stage_addr[t*CFG_ADDR_BITS +: CFG_ADDR_BITS] <= request_address[CFG_ADDR_BITS-1:0];
        stage_wdata[t*REG_DATA_BITS +: REG_DATA_BITS] <= request_wdata;
      end
      if (stage_valid[t]) begin
        cfg_write[t] <= stage_write[t];
        cfg_addr[t*CFG_ADDR_BITS +: CFG_ADDR_BITS] <= stage_addr[t*CFG_ADDR_BITS +: CFG_ADDR_BITS];
        cfg_wdata[t*REG_DATA_BITS +: REG_DATA_BITS] <= stage_wdata[t*REG_DATA_BITS +: REG_DATA_BITS];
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

  // Register each target's return beside the target as well, because the far slices lie most of the die's
  // height from the register port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= cfg_rvalid;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_return
    always_ff @(posedge clk) begin
      if (cfg_rvalid[t]) begin
        return_data[t*REG_DATA_BITS +: REG_DATA_BITS] <= cfg_rdata[t*REG_DATA_BITS +: REG_DATA_BITS];
      end
    end
  end

  // register the return; only one request is open at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= (|return_valid) || unmapped_answer;
      response_data <= '0;
      for (int t = 0; t < TARGETS; t++) begin
        if (return_valid[t]) begin
          response_data <= return_data[t*REG_DATA_BITS +: REG_DATA_BITS];
        end
      end
    end
  end

endmodule
