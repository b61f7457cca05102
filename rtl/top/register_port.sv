// Register port handshake between clk_reg and clk_core

module register_port
  import harderwijk_pkg::*;
(
  // host side, clk_reg
  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // core side, clk_core
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  output logic                     request_valid,
  output logic                     request_write,
  output logic [REG_ADDR_BITS-1:0] request_address,
  output logic [REG_DATA_BITS-1:0] request_wdata,
  input  logic                     response_valid,
  input  logic [REG_DATA_BITS-1:0] response_data
);

  // host side state
  logic                     request_flag;
  logic                     held_write;
  logic [REG_ADDR_BITS-1:0] held_address;
  logic [REG_DATA_BITS-1:0] held_wdata;
  logic                     ack_seen;
  logic                     engaged_seen;
  logic                     accept;

  // core side state
  logic                     request_seen;
  logic                     busy;
  logic                     capture;
  logic                     ack_flag;
  logic                     idle;
  logic                     idle_seen;
  logic                     start;
  logic                     busy_next;
  logic                     ack_next;
  logic [REG_DATA_BITS-1:0] read_data;

  // Take a request only while the core is idle. After a register reset alone the core may still
  // be finishing the previous request, and its acknowledge must not be taken for the new one.
  assign accept = !request_flag && !reg_ack && reg_req && !ack_seen && !engaged_seen;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_flag <= 1'b0;
    end else if (accept) begin
      request_flag <= 1'b1;
    end else if (request_flag && reg_ack && !reg_req) begin
      request_flag <= 1'b0;
    end
  end

  // hold address and data for the whole handshake
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  synchronizer u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_flag),
    .q     (ack_seen)
  );

  synchronizer u_engaged_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (idle),
    .q     (idle_seen)
  );

  // The core sends idle rather than busy, so that the synchronizer's reset value reads as busy and a
  // request right after a register reset alone waits for the core's real state.
  assign engaged_seen = !idle_seen;

  // Raise the acknowledge with the read data, and keep it until the core has seen the request drop.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request_flag && !reg_ack && ack_seen) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (!request_flag && reg_ack && !ack_seen && !engaged_seen) begin
      reg_ack <= 1'b0;
    end
  end

  synchronizer u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_flag),
    .q     (request_seen)
  );

  // serve one request per handshake
  assign start = request_seen && !busy && !ack_flag;

  always_comb begin
    busy_next = busy;
    ack_next = ack_flag;
    if (start) begin
      busy_next = 1'b1;
    end else if (response_valid) begin
      busy_next = 1'b0;
    end
    if (busy && response_valid) begin
      ack_next = 1'b1;
    end else if (!request_seen && !busy) begin
      ack_next = 1'b0;
    end
  end

  // Capture one cycle after the request is seen, three core cycles after the held fields last changed.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      ack_flag <= 1'b0;
      idle <= 1'b1;
      capture <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      busy <= busy_next;
      ack_flag <= ack_next;
      idle <= !(busy_next || ack_next);
      capture <= start;
      request_valid <= capture;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      request_write <= held_write;
      request_address <= held_address;
      request_wdata <= held_wdata;
    end
  end

  // hold the read data until the next request
  always_ff @(posedge clk_core) begin
    if (response_valid) begin
      read_data <= response_data;
    end
  end

endmodule
