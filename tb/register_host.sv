// Register port host

module register_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // Register reads wait for a free SRAM port, so the bound is generous.
  int timeout_cycles = 2000;
  int errors = 0;
  bit abort_request = 0;
  bit checks_enabled = 1;
  longint reg_cycle = 0;
  longint accesses = 0;
  int longest_wait = 0;
  realtime req_change_time = 0;
  int access_count = 0;
  bit busy = 0;
  longint access_start = 0;

  logic ack_previous;
  logic req_previous;
  logic [31:0] rdata_previous;
  int reset_cycles;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ack_previous = 1'b0;
    req_previous = 1'b0;
    rdata_previous = '0;
    reset_cycles = 0;
  end

  // Drive and sample a fixed time after the edge, so that the host never races the unit's flops.
  task automatic step();
    @(posedge clk_reg);
    #(1.0);
  endtask

  // one four-phase access; ok is 0 when it timed out or was abandoned
  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit ok);
    int waited;
    rdata = '0;
    ok = 0;
    step();
    reg_addr = addr;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_change_time = $realtime;
    accesses++;
    access_start = reg_cycle;
    busy = 1;
    access_count++;

    // wait for the acknowledge
    waited = 0;
    forever begin
      step();
      if (reg_ack) begin
        rdata = reg_rdata;
        ok = 1;
        break;
      end
      if (abort_request) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("BENCH ERROR: register %s of 0x%04h got no acknowledge in %0d cycles",
                 write ? "write" : "read", addr, timeout_cycles);
        errors++;
        break;
      end
    end
    if (waited > longest_wait) begin
      longest_wait = waited;
    end

    // close the handshake
    reg_req = 1'b0;
    req_change_time = $realtime;
    waited = 0;
    forever begin
      step();
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("BENCH ERROR: reg_ack stayed high after reg_req fell (0x%04h)", addr);
        errors++;
        break;
      end
    end
    busy = 0;
  endtask

  task automatic read(input bit [15:0] addr, output bit [31:0] data);
    bit ok;
    access(1'b0, addr, '0, data, ok);
  endtask

  task automatic write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    access(1'b1, addr, data, unused, ok);
  endtask

  task automatic read_expect(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                             input string label);
    bit [31:0] data;
    bit ok;
    access(1'b0, addr, '0, data, ok);
    if (ok && ((data ^ expected) & mask) != 0) begin
      $display("BENCH ERROR: %s at 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)",
               label, addr, data, expected, mask);
      errors++;
    end
  endtask

  // check the handshake order seen at the port
  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    reset_cycles <= rst_reg_n ? 0 : reset_cycles + 1;

    if (checks_enabled && rst_reg_n && reset_cycles == 0) begin
      if (reg_ack && !ack_previous && !req_previous) begin
        $display("BENCH ERROR: reg_ack rose while reg_req was low");
        errors++;
      end
      if (!reg_ack && ack_previous && req_previous && reg_req) begin
        $display("BENCH ERROR: reg_ack fell while reg_req was high");
        errors++;
      end
      if (reg_ack && ack_previous && !reg_write && reg_rdata !== rdata_previous) begin
        $display("BENCH ERROR: reg_rdata changed while reg_ack was high");
        errors++;
      end
    end
    if (reset_cycles >= 2 && reg_ack) begin
      $display("BENCH ERROR: reg_ack high during the register reset");
      errors++;
    end
    ack_previous <= reg_ack;
    req_previous <= reg_req;
    rdata_previous <= reg_rdata;
  end

endmodule
