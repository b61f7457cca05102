// Slice registers and counters

module slice_registers
  import harderwijk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // cfg bus
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [REG_DATA_BITS-1:0]   cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [REG_DATA_BITS-1:0]   cfg_rdata,

  // control
  output logic [DELAY_BITS-1:0]      delay,
  input  logic                       clear_done,
  input  logic                       close_busy,
  output logic                       close_valid,
  output logic [LOCAL_FLOW_BITS-1:0] close_flow,

  // flow state reads
  output logic                       state_read_request,
  output logic [LOCAL_FLOW_BITS-1:0] state_read_flow,
  input  logic                       state_read_done,
  input  logic [17:0]                state_read_data,

  // events
  input  logic                       event_kept,
  input  logic                       event_duplicate,
  input  logic                       event_window_discard,
  input  logic                       event_slice_discard,
  input  logic [2*LANES-1:0]         event_bad_crc,
  input  logic                       event_late_overflow,
  input  logic                       event_hole,
  input  logic                       event_rebase,
  input  logic                       event_closed_discard
);

  localparam int COUNTERS = 9;
  localparam int INCREMENT_BITS = $clog2(2 * LANES + 1);

  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_DELAY = 12'h000;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_STATUS = 12'h001;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_CLOSE = 12'h002;
  localparam logic [CFG_ADDR_BITS-1:0] ADDRESS_COUNTERS = 12'h010;
  localparam logic [3:0] PAGE_FLOW_STATE = 4'h1;

  // request register
  logic                       request_pending;
  logic                       request_write;
  logic [CFG_ADDR_BITS-1:0]   request_address;
  logic [REG_DATA_BITS-1:0]   request_data;
  logic                       flow_state_read;
  logic                       serve;
  logic                       respond;

  assign flow_state_read = !request_write && request_address[11:8] == PAGE_FLOW_STATE;
  assign serve = request_pending && clear_done && !flow_state_read;
  assign respond = serve || state_read_done;

  // A request that arrives in the last reset cycle is kept and answered after the clear.
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_pending <= 1'b1;
    end else if (!rst_n || respond) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // flow state read through the flow state memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read_request <= 1'b0;
    end else if (state_read_done) begin
      state_read_request <= 1'b0;
    end else if (request_pending && clear_done && flow_state_read) begin
      state_read_request <= 1'b1;
    end
  end

  assign state_read_flow = request_address[LOCAL_FLOW_BITS-1:0];

  // delay register, clamped on write
  logic write_delay;

  assign write_delay = serve && request_write && request_address == ADDRESS_DELAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= DELAY_BITS'(DELAY_RESET);
    end else if (write_delay) begin
      if (request_data < REG_DATA_BITS'(DELAY_MIN)) begin
        delay <= DELAY_BITS'(DELAY_MIN);
      end else if (request_data > REG_DATA_BITS'(DELAY_MAX)) begin
        delay <= DELAY_BITS'(DELAY_MAX);
      end else begin
        delay <= request_data[DELAY_BITS-1:0];
      end
    end
  end

  // close command, ignored while a close is busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= serve && request_write && request_address == ADDRESS_CLOSE && !close_busy;
    end
  end

  always_ff @(posedge clk) begin
    close_flow <= request_data[LOCAL_FLOW_BITS-1:0];
  end

  // register events, count bad copies of all lanes
  logic [COUNTERS-1:0][INCREMENT_BITS-1:0] increment;
  logic [INCREMENT_BITS-1:0]               bad_count;

  always_comb begin
    bad_count = '0;
    for (int l = 0; l < 2 * LANES; l++) begin
      bad_count = bad_count + INCREMENT_BITS'(event_bad_crc[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= INCREMENT_BITS'(event_kept);
      increment[1] <= INCREMENT_BITS'(event_duplicate);
      increment[2] <= INCREMENT_BITS'(event_window_discard);
      increment[3] <= INCREMENT_BITS'(event_slice_discard);
      increment[4] <= bad_count;
      increment[5] <= INCREMENT_BITS'(event_late_overflow);
      increment[6] <= INCREMENT_BITS'(event_hole);
      increment[7] <= INCREMENT_BITS'(event_rebase);
      increment[8] <= INCREMENT_BITS'(event_closed_discard);
    end
  end

  // counters, a write clears one and an event in that cycle still counts
  logic [COUNTERS-1:0][REG_DATA_BITS-1:0] counter;
  logic [COUNTERS-1:0]                    counter_clear;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = serve && request_write && request_address == ADDRESS_COUNTERS + CFG_ADDR_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= REG_DATA_BITS'(increment[i]);
      end else begin
        counter[i] <= counter[i] + REG_DATA_BITS'(increment[i]);
      end
    end
  end

  // read data
  logic [REG_DATA_BITS-1:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_address == ADDRESS_DELAY) begin
      read_value = REG_DATA_BITS'(delay);
    end
    if (request_address == ADDRESS_STATUS) begin
      read_value = {30'd0, close_busy, clear_done};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (request_address == ADDRESS_COUNTERS + CFG_ADDR_BITS'(i)) begin
        read_value = counter[i];
      end
    end
  end

  // response, zero data for a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (state_read_done) begin
      cfg_rdata <= REG_DATA_BITS'(state_read_data);
    end else if (request_write) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
