// Assembler register decoder

module assembler_registers
  import harderwijk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_BITS-1:0]   cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       cfg_rvalid,
  output logic [REG_DATA_BITS-1:0]   cfg_rdata,

  output logic                       table_valid,
  output logic                       table_write,
  output logic [1:0]                 table_stream,
  output logic [LOCAL_FLOW_BITS-1:0] table_flow,
  output logic [22:0]                table_wdata,
  input  logic                       table_done,
  input  logic [31:0]                table_rdata,

  output logic                       counter_valid,
  output logic [1:0]                 counter_stream,
  output logic [LOCAL_FLOW_BITS-1:0] counter_flow,
  output logic                       counter_clear_fills,
  output logic                       counter_clear_losses,
  input  logic                       counter_done,
  input  logic [63:0]                counter_value,

  output logic [STREAMS-1:0]         overflow_clear,
  input  logic [STREAMS*32-1:0]      overflow_count
);

  localparam logic [1:0] BLOCK_PHASE = 2'd0;
  localparam logic [1:0] BLOCK_FILLS = 2'd1;
  localparam logic [1:0] BLOCK_LOSSES = 2'd2;
  localparam logic [CFG_ADDR_BITS-1:0] COUNTER_CLEAR = 12'hC00;
  localparam logic [CFG_ADDR_BITS-1:0] LOSS_OVERFLOW = 12'hC01;

  logic                     request;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_address;
  logic [22:0]              request_wdata;
  logic [1:0]               block;
  logic                     is_phase;
  logic                     is_counter_read;
  logic                     is_clear;
  logic                     is_overflow;
  logic [1:0]               overflow_stream;
  logic                     waiting_table;
  logic                     waiting_counter;
  logic                     want_losses;
  logic                     answer_now;
  logic [31:0]              answer_now_data;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_wdata <= cfg_wdata[22:0];
    end
  end

  // decode
  assign block = request_address[11:10];
  assign is_phase = block == BLOCK_PHASE;
  assign is_counter_read = (block == BLOCK_FILLS || block == BLOCK_LOSSES) && !request_write;
  assign is_clear = request_address == COUNTER_CLEAR && request_write;
  assign overflow_stream = 2'(request_address - LOSS_OVERFLOW);
  assign is_overflow = request_address >= LOSS_OVERFLOW && request_address < LOSS_OVERFLOW + 12'(STREAMS);

  // dispatch to the frame-phase table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= request && is_phase;
    end
  end

  always_ff @(posedge clk) begin
    table_write <= request_write;
    table_stream <= request_address[9:8];
    table_flow <= request_address[7:0];
    table_wdata <= request_wdata;
  end

  // dispatch to the counters; a clear names its entry in the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_valid <= 1'b0;
    end else begin
      counter_valid <= request && (is_counter_read || is_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      counter_stream <= is_clear ? request_wdata[9:8] : request_address[9:8];
      counter_flow <= is_clear ? request_wdata[7:0] : request_address[7:0];
      counter_clear_fills <= is_clear && request_wdata[16];
      counter_clear_losses <= is_clear && request_wdata[17];
      want_losses <= block == BLOCK_LOSSES;
    end
  end

  // clear an overflow count on any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_clear <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        overflow_clear[s] <= request && is_overflow && request_write && overflow_stream == 2'(s);
      end
    end
  end

  // answer everything else at once
  assign answer_now = request && !is_phase && !is_counter_read && !is_clear;
  assign answer_now_data = (is_overflow && !request_write) ? overflow_count[32*overflow_stream +: 32] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_table <= 1'b0;
      waiting_counter <= 1'b0;
    end else begin
      if (request && is_phase) begin
        waiting_table <= 1'b1;
      end else if (table_done) begin
        waiting_table <= 1'b0;
      end
      if (request && (is_counter_read || is_clear)) begin
        waiting_counter <= 1'b1;
      end else if (counter_done) begin
        waiting_counter <= 1'b0;
      end
    end
  end

  // return the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= answer_now || (waiting_table && table_done) || (waiting_counter && counter_done);
      if (answer_now) begin
        cfg_rdata <= answer_now_data;
      end else if (waiting_table && table_done) begin
        cfg_rdata <= table_rdata;
      end else if (waiting_counter && counter_done) begin
        cfg_rdata <= is_clear ? '0 : (want_losses ? counter_value[63:32] : counter_value[31:0]);
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
