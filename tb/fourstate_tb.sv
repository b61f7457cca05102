// Control outputs after reset, in four states

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import harderwijk_pkg::*;

  localparam int PLANE_LANES = SLICES * LANES;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [PLANE_LANES-1:0] pa_credit;
  logic [PLANE_LANES-1:0] pa_link;
  logic [PLANE_LANES-1:0] pb_credit;
  logic [PLANE_LANES-1:0] pb_link;
  logic [STREAMS*256-1:0] eg_data;
  logic [STREAMS*64-1:0] eg_header;
  logic [STREAMS-1:0] eg_valid;
  logic [STREAMS-1:0] eg_last;
  logic reg_ack;
  logic [31:0] reg_rdata;

  bit core_checked = 0;
  bit reg_checked = 0;
  int core_cycles = 0;
  int reg_cycles = 0;
  int unknown_cycles = 0;

  always #(0.3545) clk_core = ~clk_core;
  always #(5.0) clk_reg = ~clk_reg;

  // every input at a known value, lanes idle, no register request
  harderwijk dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .pa_data   ('0),
    .pa_valid  ('0),
    .pa_start  ('0),
    .pa_credit (pa_credit),
    .pa_link   (pa_link),
    .pb_data   ('0),
    .pb_valid  ('0),
    .pb_start  ('0),
    .pb_credit (pb_credit),
    .pb_link   (pb_link),
    .eg_data   (eg_data),
    .eg_header (eg_header),
    .eg_valid  (eg_valid),
    .eg_last   (eg_last),
    .eg_ready  ('1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // core outputs from a few cycles into the reset on
  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles >= SETTLE_CYCLES) begin
      core_checked <= 1;
      if ($isunknown({pa_credit, pa_link, pb_credit, pb_link, eg_valid, eg_last})) begin
        unknown_cycles <= unknown_cycles + 1;
      end
      if ($isunknown({pa_credit, pa_link, pb_credit, pb_link, eg_valid, eg_last}) && unknown_cycles < 5) begin
        $error("cycle %0d: unknown control output: pa_credit %b pa_link %b pb_credit %b pb_link %b eg_valid %b eg_last %b",
               core_cycles, pa_credit, pa_link, pb_credit, pb_link, eg_valid, eg_last);
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_cycles <= reg_cycles + 1;
    if (reg_cycles >= REG_RESET_CYCLES + 1) begin
      reg_checked <= 1;
      if ($isunknown(reg_ack)) begin
        $error("register cycle %0d: reg_ack is unknown", reg_cycles);
      end
    end
  end

  // hold both resets, release them and run past the bitmap clear
  initial begin
    $display("fourstate: resets asserted");
    repeat (REG_RESET_CYCLES + 1) @(posedge clk_reg);
    #(1.3);
    rst_reg_n = 1;
    repeat (CORE_RESET_CYCLES + SETTLE_CYCLES) @(posedge clk_core);
    #(0.2);
    rst_core_n = 1;
    $display("fourstate: resets released");
    repeat (RUN_CYCLES) @(posedge clk_core);
    if (!core_checked || !reg_checked) begin
      $error("fourstate: the checks never ran");
    end
    if (pa_link !== '1 || pb_link !== '1) begin
      $error("fourstate: links not up %0d cycles after reset (pa_link %b, pb_link %b)", RUN_CYCLES, pa_link, pb_link);
    end
    $display("fourstate: %0d cycles checked, %0d with an unknown control output", core_cycles, unknown_cycles);
    if (unknown_cycles > 0) begin
      $error("fourstate: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
