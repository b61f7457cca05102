// Assembler partition

module assembler
  import harderwijk_pkg::*;
#(
  parameter bit SCAN_PASS = 1'b1
)
(
  // clocks, reset, test
  input  logic                               clk_core,
  input  logic                               clk_sensor,
  input  logic                               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]             scan_out,

  // register bus
  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]           cfg_addr,
  input  logic [REG_DATA_BITS-1:0]           cfg_wdata,
  output logic                               cfg_rvalid,
  output logic [REG_DATA_BITS-1:0]           cfg_rdata,

  // releases, stream s from slice s
  input  logic [STREAMS-1:0]                 rel_cell_valid,
  input  logic [STREAMS-1:0]                 rel_hole,
  input  logic [STREAMS*LOCAL_FLOW_BITS-1:0] rel_flow,
  input  logic [STREAMS*SEQ_BITS-1:0]        rel_seq,
  input  logic [STREAMS-1:0]                 rel_word_valid,
  input  logic [STREAMS*WORD_BITS-1:0]       rel_data,
  output logic [STREAMS-1:0]                 rel_credit,

  // loss events
  input  logic [STREAMS-1:0]                 loss_valid,
  input  logic [STREAMS*LOCAL_FLOW_BITS-1:0] loss_flow,

  // egress toward the north registers
  output logic [STREAMS*WORD_BITS-1:0]       eg_data,
  output logic [STREAMS*HEADER_BITS-1:0]     eg_header,
  output logic [STREAMS-1:0]                 eg_valid,
  output logic [STREAMS-1:0]                 eg_last,
  input  logic [STREAMS-1:0]                 eg_ready,

  // thermal sensor pins, clk_sensor
  input  logic                               ts_enable,
  input  logic                               ts_start,
  output logic [SENSOR_CODE_BITS-1:0]        ts_data,
  output logic                               ts_done
);

  logic                               rst_q;
  logic [STREAMS-1:0]                 phase_read;
  logic [STREAMS-1:0]                 phase_write;
  logic [STREAMS-1:0]                 phase_busy;
  logic [STREAMS*LOCAL_FLOW_BITS-1:0] phase_address;
  logic [STREAMS*23-1:0]              phase_write_data;
  logic [STREAMS*23-1:0]              phase_read_data;
  logic [STREAMS-1:0]                 fill_valid;
  logic [STREAMS*LOCAL_FLOW_BITS-1:0] fill_flow;
  logic [STREAMS-1:0]                 loss_valid_q;
  logic [STREAMS*LOCAL_FLOW_BITS-1:0] loss_flow_q;
  logic                               table_valid;
  logic                               table_write;
  logic [1:0]                         table_stream;
  logic [LOCAL_FLOW_BITS-1:0]         table_flow;
  logic [22:0]                        table_wdata;
  logic                               table_done;
  logic [31:0]                        table_rdata;
  logic                               counter_valid;
  logic [1:0]                         counter_stream;
  logic [LOCAL_FLOW_BITS-1:0]         counter_flow;
  logic                               counter_clear_fills;
  logic                               counter_clear_losses;
  logic                               counter_done;
  logic [63:0]                        counter_value;
  logic [STREAMS-1:0]                 overflow_clear;
  logic [STREAMS*32-1:0]              overflow_count;

  // Pass each chain through until the layout stitches it. Synthesis sets SCAN_PASS to 0, since the layout
  // drives scan_out from the stitched chain and the pass-through would only be taken out again.
  if (SCAN_PASS) begin : g_scan_pass
    assign scan_out = scan_in;
  end else begin : g_scan_tie
    assign scan_out = '0;
  end

  // register the reset on entry
  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  // register the loss events
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      loss_valid_q <= '0;
    end else begin
      loss_valid_q <= loss_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    loss_flow_q <= loss_flow;
  end

  // egress streams
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    egress_stream u_stream (
      .clk              (clk_core),
      .rst_n            (rst_q),
      .scan_en          (scan_en),
      .stream_id        (2'(s)),
      .rel_cell_valid   (rel_cell_valid[s]),
      .rel_hole         (rel_hole[s]),
      .rel_flow         (rel_flow[s*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
      .rel_seq          (rel_seq[s*SEQ_BITS +: SEQ_BITS]),
      .rel_word_valid   (rel_word_valid[s]),
      .rel_data         (rel_data[s*WORD_BITS +: WORD_BITS]),
      .rel_credit       (rel_credit[s]),
      .phase_read       (phase_read[s]),
      .phase_write      (phase_write[s]),
      .phase_busy       (phase_busy[s]),
      .phase_address    (phase_address[s*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
      .phase_write_data (phase_write_data[s*23 +: 23]),
      .phase_read_data  (phase_read_data[s*23 +: 23]),
      .fill_valid       (fill_valid[s]),
      .fill_flow        (fill_flow[s*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
      .eg_valid         (eg_valid[s]),
      .eg_last          (eg_last[s]),
      .eg_data          (eg_data[s*WORD_BITS +: WORD_BITS]),
      .eg_header        (eg_header[s*HEADER_BITS +: HEADER_BITS]),
      .eg_ready         (eg_ready[s])
    );
  end

  frame_phase_table u_frame_phase_table (
    .clk              (clk_core),
    .rst_n            (rst_q),
    .phase_read       (phase_read),
    .phase_write      (phase_write),
    .phase_busy       (phase_busy),
    .phase_address    (phase_address),
    .phase_write_data (phase_write_data),
    .phase_read_data  (phase_read_data),
    .access_valid     (table_valid),
    .access_write     (table_write),
    .access_stream    (table_stream),
    .access_flow      (table_flow),
    .access_wdata     (table_wdata),
    .access_done      (table_done),
    .access_rdata     (table_rdata)
  );

  flow_counters u_flow_counters (
    .clk                  (clk_core),
    .rst_n                (rst_q),
    .fill_valid           (fill_valid),
    .fill_flow            (fill_flow),
    .loss_valid           (loss_valid_q),
    .loss_flow            (loss_flow_q),
    .command_valid        (counter_valid),
    .command_stream       (counter_stream),
    .command_flow         (counter_flow),
    .command_clear_fills  (counter_clear_fills),
    .command_clear_losses (counter_clear_losses),
    .command_done         (counter_done),
    .command_value        (counter_value),
    .overflow_clear       (overflow_clear),
    .overflow_count       (overflow_count)
  );

  assembler_registers u_registers (
    .clk                  (clk_core),
    .rst_n                (rst_q),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .table_valid          (table_valid),
    .table_write          (table_write),
    .table_stream         (table_stream),
    .table_flow           (table_flow),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_rdata          (table_rdata),
    .counter_valid        (counter_valid),
    .counter_stream       (counter_stream),
    .counter_flow         (counter_flow),
    .counter_clear_fills  (counter_clear_fills),
    .counter_clear_losses (counter_clear_losses),
    .counter_done         (counter_done),
    .counter_value        (counter_value),
    .overflow_clear       (overflow_clear),
    .overflow_count       (overflow_count)
  );

  // The sensor's pins pass straight through; the top's controller registers both sides on clk_sensor.
  thermal_sensor u_sensor (
    .CLK   (clk_sensor),
    .EN    (ts_enable),
    .START (ts_start),
    .DOUT  (ts_data),
    .DONE  (ts_done)
  );

endmodule
