// Top-level registers

module top_registers
  import harderwijk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  input  logic [REG_DATA_BITS-1:0]    cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [REG_DATA_BITS-1:0]    cfg_rdata,

  input  logic [TIME_BITS-1:0]        time_now,
  output logic                        sensor_enable,
  input  logic [SENSOR_CODE_BITS-1:0] sensor_code,
  input  logic                        sensor_present,
  input  logic [14:0]                 sensor_conversions
);

  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_ID = 12'h000;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_VERSION = 12'h001;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_TIME = 12'h002;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_SCRATCH = 12'h003;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_SENSOR_CTRL = 12'h004;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_SENSOR_RESULT = 12'h005;
  localparam logic [31:0] IDENTITY = 32'h48574C43;
  localparam logic [31:0] VERSION = {16'h0001, 8'h00, 8'(LANES)};

  logic [31:0] scratch;
  logic [31:0] read_value;

  // write the two RW registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      sensor_enable <= 1'b0;
    end else if (cfg_valid && cfg_write) begin
      if (cfg_addr == ADDRESS_SCRATCH) begin
        scratch <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_SENSOR_CTRL) begin
        sensor_enable <= cfg_wdata[0];
      end
    end
  end

  // select the read value
  always_comb begin
    case (cfg_addr)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_VERSION: read_value = VERSION;
      ADDRESS_TIME: read_value = {16'h0, time_now};
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_SENSOR_CTRL: read_value = {31'h0, sensor_enable};
      ADDRESS_SENSOR_RESULT: read_value = {sensor_present, sensor_conversions, 6'h0, sensor_code};
      default: read_value = '0;
    endcase
  end

  // answer in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_valid;
      cfg_rdata <= (cfg_valid && !cfg_write) ? read_value : '0;
    end
  end

endmodule
