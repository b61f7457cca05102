// Harderwijk-PLC top level

module harderwijk
  import harderwijk_pkg::*;
(
  // clocks, resets, test
  input  logic                                clk_core,
  input  logic                                clk_reg,
  input  logic                                rst_core_n,
  input  logic                                rst_reg_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out,

  // plane A lanes
  input  logic [SLICES*LANES*BEAT_BITS-1:0]   pa_data,
  input  logic [SLICES*LANES-1:0]             pa_valid,
  input  logic [SLICES*LANES-1:0]             pa_start,
  output logic [SLICES*LANES-1:0]             pa_credit,
  output logic [SLICES*LANES-1:0]             pa_link,

  // plane B lanes
  input  logic [SLICES*LANES*BEAT_BITS-1:0]   pb_data,
  input  logic [SLICES*LANES-1:0]             pb_valid,
  input  logic [SLICES*LANES-1:0]             pb_start,
  output logic [SLICES*LANES-1:0]             pb_credit,
  output logic [SLICES*LANES-1:0]             pb_link,

  // egress streams
  output logic [STREAMS*WORD_BITS-1:0]        eg_data,
  output logic [STREAMS*HEADER_BITS-1:0]      eg_header,
  output logic [STREAMS-1:0]                  eg_valid,
  output logic [STREAMS-1:0]                  eg_last,
  input  logic [STREAMS-1:0]                  eg_ready,

  // register port, clk_reg
  input  logic                                reg_req,
  input  logic                                reg_write,
  input  logic [REG_ADDR_BITS-1:0]            reg_addr,
  input  logic [REG_DATA_BITS-1:0]            reg_wdata,
  output logic                                reg_ack,
  output logic [REG_DATA_BITS-1:0]            reg_rdata
);

  localparam int TARGETS = 6;
  localparam int ASSEMBLER_TARGET = TARGETS - 1;

  // resets
  logic                                 core_reset_sync_n;
  logic [1:0]                           core_reset_pipeline;
  logic [SLICES-1:0]                    slice_reset_n;
  logic                                 assembler_reset_n;
  logic                                 top_reset_n;
  logic [SLICES-1:0]                    release_reset_n;
  logic [STREAMS-1:0]                   egress_stage_n;
  logic [STREAMS-1:0]                   egress_reset_n;
  logic                                 sensor_reset_source_n;
  logic                                 reg_reset_n;
  logic                                 sensor_reset_n;
  logic                                 clk_sensor;

  // register bus
  logic                                 request_valid;
  logic                                 request_write;
  logic [REG_ADDR_BITS-1:0]             request_address;
  logic [REG_DATA_BITS-1:0]             request_wdata;
  logic                                 response_valid;
  logic [REG_DATA_BITS-1:0]             response_data;
  logic [TARGETS-1:0]                   cfg_valid;
  logic [TARGETS-1:0]                   cfg_write;
  logic [TARGETS*CFG_ADDR_BITS-1:0]     cfg_addr;
  logic [TARGETS*REG_DATA_BITS-1:0]     cfg_wdata;
  logic [TARGETS-1:0]                   cfg_rvalid;
  logic [TARGETS*REG_DATA_BITS-1:0]     cfg_rdata;

  // time and sensor
  logic [TIME_BITS-1:0]                 time_now;
  logic [SLICES*TIME_BITS-1:0]          slice_time;
  logic                                 sensor_enable;
  logic [SENSOR_CODE_BITS-1:0]          sensor_code;
  logic                                 sensor_present;
  logic [14:0]                          sensor_conversions;
  logic                                 ts_enable;
  logic                                 ts_start;
  logic [SENSOR_CODE_BITS-1:0]          ts_data;
  logic                                 ts_done;

  // release and loss buses, at the slices and after the top's register
  logic [SLICES-1:0]                    slice_cell_valid;
  logic [SLICES-1:0]                    slice_hole;
  logic [SLICES*LOCAL_FLOW_BITS-1:0]    slice_flow;
  logic [SLICES*SEQ_BITS-1:0]           slice_seq;
  logic [SLICES-1:0]                    slice_word_valid;
  logic [SLICES*WORD_BITS-1:0]          slice_data;
  logic [SLICES-1:0]                    slice_credit;
  logic [SLICES-1:0]                    slice_loss_valid;
  logic [SLICES*LOCAL_FLOW_BITS-1:0]    slice_loss_flow;
  logic [SLICES-1:0]                    rel_cell_valid;
  logic [SLICES-1:0]                    rel_hole;
  logic [SLICES*LOCAL_FLOW_BITS-1:0]    rel_flow;
  logic [SLICES*SEQ_BITS-1:0]           rel_seq;
  logic [SLICES-1:0]                    rel_word_valid;
  logic [SLICES*WORD_BITS-1:0]          rel_data;
  logic [SLICES-1:0]                    rel_credit;
  logic [SLICES-1:0]                    loss_valid;
  logic [SLICES*LOCAL_FLOW_BITS-1:0]    loss_flow;

  // egress between the assembler and the north registers
  logic [STREAMS*WORD_BITS-1:0]         assembler_data;
  logic [STREAMS*HEADER_BITS-1:0]       assembler_header;
  logic [STREAMS-1:0]                   assembler_valid;
  logic [STREAMS-1:0]                   assembler_last;
  logic [STREAMS-1:0]                   assembler_ready;

  // scan chains between the partitions
  logic [SCAN_CHAINS-1:0]               slice_scan_out [SLICES];
  logic [SCAN_CHAINS-1:0]               assembler_scan_out;

  // Run each chain through the partitions from the south band to the north, in the order that the layout
  // stitches them: slice 3, slice 2, the assembler, slice 1, slice 0, then the top's own flops, which the
  // layout inserts before scan_out. In RTL each partition passes its scan_in through to its scan_out.
  assign scan_out = slice_scan_out[0];

  // synchronize the core reset and pipeline it to the partitions
  reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_pipeline <= {core_reset_pipeline[0], core_reset_sync_n};
  end

  // Give each partition and each egress stream its own copy of the second stage, so that each copy can stand
  // between the south strip and its loads.
  always_ff @(posedge clk_core) begin
    slice_reset_n <= {SLICES{core_reset_pipeline[0]}};
    assembler_reset_n <= core_reset_pipeline[0];
    egress_stage_n <= {STREAMS{core_reset_pipeline[0]}};
  end

  // Register the top's own core reset once more, as each partition does on entry, so that all core logic
  // leaves reset in the same cycle. The release registers beside each slice and each egress stream in the north
  // strip take the third stage from the second-stage copy nearest them, because one flop in the south strip
  // cannot reach them in a cycle.
  always_ff @(posedge clk_core) begin
    top_reset_n <= core_reset_pipeline[1];
    release_reset_n <= slice_reset_n;
    egress_reset_n <= egress_stage_n;
  end

  // Drive the sensor synchronizer's asynchronous input from a flop of its own.
  always_ff @(posedge clk_core) begin
    sensor_reset_source_n <= core_reset_pipeline[1];
  end

  reset_synchronizer u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_reset_n)
  );

  // The sensor domain takes the core reset. Its clock stops while the core is in reset,
  // so its flops are reset on the first two sensor edges after the release.
  reset_synchronizer u_sensor_reset (
    .clk         (clk_sensor),
    .rst_async_n (sensor_reset_source_n),
    .rst_sync_n  (sensor_reset_n)
  );

  sensor_clock_divider u_sensor_clock (
    .clk_core   (clk_core),
    .rst_n      (top_reset_n),
    .test_mode  (test_mode),
    .clk_sensor (clk_sensor)
  );

  time_base u_time_base (
    .clk        (clk_core),
    .rst_n      (top_reset_n),
    .time_now   (time_now),
    .slice_time (slice_time)
  );

  // register port and bus
  register_port u_register_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .rst_core_n      (top_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  config_router u_config_router (
    .clk             (clk_core),
    .rst_n           (top_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  top_registers u_top_registers (
    .clk                (clk_core),
    .rst_n              (top_reset_n),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write[0]),
    .cfg_addr           (cfg_addr[0 +: CFG_ADDR_BITS]),
    .cfg_wdata          (cfg_wdata[0 +: REG_DATA_BITS]),
    .cfg_rvalid         (cfg_rvalid[0]),
    .cfg_rdata          (cfg_rdata[0 +: REG_DATA_BITS]),
    .time_now           (time_now),
    .sensor_enable      (sensor_enable),
    .sensor_code        (sensor_code),
    .sensor_present     (sensor_present),
    .sensor_conversions (sensor_conversions)
  );

  sensor_controller u_sensor_controller (
    .clk_sensor         (clk_sensor),
    .rst_n              (sensor_reset_n),
    .enable             (sensor_enable),
    .ts_enable          (ts_enable),
    .ts_start           (ts_start),
    .ts_data            (ts_data),
    .ts_done            (ts_done),
    .result_code        (sensor_code),
    .result_present     (sensor_present),
    .result_conversions (sensor_conversions)
  );

  // merge slices
  merge_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_n          (slice_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[1]),
    .scan_out       (slice_scan_out[0]),
    .slice_id       (2'd0),
    .pa_data        (pa_data[0*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pa_valid       (pa_valid[0*LANES +: LANES]),
    .pa_start       (pa_start[0*LANES +: LANES]),
    .pa_credit      (pa_credit[0*LANES +: LANES]),
    .pa_link        (pa_link[0*LANES +: LANES]),
    .pb_data        (pb_data[0*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pb_valid       (pb_valid[0*LANES +: LANES]),
    .pb_start       (pb_start[0*LANES +: LANES]),
    .pb_credit      (pb_credit[0*LANES +: LANES]),
    .pb_link        (pb_link[0*LANES +: LANES]),
    .time_now       (slice_time[0*TIME_BITS +: TIME_BITS]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[1*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata      (cfg_wdata[1*REG_DATA_BITS +: REG_DATA_BITS]),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1*REG_DATA_BITS +: REG_DATA_BITS]),
    .rel_cell_valid (slice_cell_valid[0]),
    .rel_hole       (slice_hole[0]),
    .rel_flow       (slice_flow[0*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
    .rel_seq        (slice_seq[0*SEQ_BITS +: SEQ_BITS]),
    .rel_word_valid (slice_word_valid[0]),
    .rel_data       (slice_data[0*WORD_BITS +: WORD_BITS]),
    .rel_credit     (slice_credit[0]),
    .loss_valid     (slice_loss_valid[0]),
    .loss_flow      (slice_loss_flow[0*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS])
  );

  merge_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_n          (slice_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (assembler_scan_out),
    .scan_out       (slice_scan_out[1]),
    .slice_id       (2'd1),
    .pa_data        (pa_data[1*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pa_valid       (pa_valid[1*LANES +: LANES]),
    .pa_start       (pa_start[1*LANES +: LANES]),
    .pa_credit      (pa_credit[1*LANES +: LANES]),
    .pa_link        (pa_link[1*LANES +: LANES]),
    .pb_data        (pb_data[1*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pb_valid       (pb_valid[1*LANES +: LANES]),
    .pb_start       (pb_start[1*LANES +: LANES]),
    .pb_credit      (pb_credit[1*LANES +: LANES]),
    .pb_link        (pb_link[1*LANES +: LANES]),
    .time_now       (slice_time[1*TIME_BITS +: TIME_BITS]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[2*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata      (cfg_wdata[2*REG_DATA_BITS +: REG_DATA_BITS]),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2*REG_DATA_BITS +: REG_DATA_BITS]),
    .rel_cell_valid (slice_cell_valid[1]),
    .rel_hole       (slice_hole[1]),
    .rel_flow       (slice_flow[1*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
    .rel_seq        (slice_seq[1*SEQ_BITS +: SEQ_BITS]),
    .rel_word_valid (slice_word_valid[1]),
    .rel_data       (slice_data[1*WORD_BITS +: WORD_BITS]),
    .rel_credit     (slice_credit[1]),
    .loss_valid     (slice_loss_valid[1]),
    .loss_flow      (slice_loss_flow[1*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS])
  );

  merge_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_n          (slice_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[3]),
    .scan_out       (slice_scan_out[2]),
    .slice_id       (2'd2),
    .pa_data        (pa_data[2*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pa_valid       (pa_valid[2*LANES +: LANES]),
    .pa_start       (pa_start[2*LANES +: LANES]),
    .pa_credit      (pa_credit[2*LANES +: LANES]),
    .pa_link        (pa_link[2*LANES +: LANES]),
    .pb_data        (pb_data[2*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pb_valid       (pb_valid[2*LANES +: LANES]),
    .pb_start       (pb_start[2*LANES +: LANES]),
    .pb_credit      (pb_credit[2*LANES +: LANES]),
    .pb_link        (pb_link[2*LANES +: LANES]),
    .time_now       (slice_time[2*TIME_BITS +: TIME_BITS]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[3*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata      (cfg_wdata[3*REG_DATA_BITS +: REG_DATA_BITS]),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3*REG_DATA_BITS +: REG_DATA_BITS]),
    .rel_cell_valid (slice_cell_valid[2]),
    .rel_hole       (slice_hole[2]),
    .rel_flow       (slice_flow[2*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
    .rel_seq        (slice_seq[2*SEQ_BITS +: SEQ_BITS]),
    .rel_word_valid (slice_word_valid[2]),
    .rel_data       (slice_data[2*WORD_BITS +: WORD_BITS]),
    .rel_credit     (slice_credit[2]),
    .loss_valid     (slice_loss_valid[2]),
    .loss_flow      (slice_loss_flow[2*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS])
  );

  merge_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_n          (slice_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[3]),
    .slice_id       (2'd3),
    .pa_data        (pa_data[3*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pa_valid       (pa_valid[3*LANES +: LANES]),
    .pa_start       (pa_start[3*LANES +: LANES]),
    .pa_credit      (pa_credit[3*LANES +: LANES]),
    .pa_link        (pa_link[3*LANES +: LANES]),
    .pb_data        (pb_data[3*LANES*BEAT_BITS +: LANES*BEAT_BITS]),
    .pb_valid       (pb_valid[3*LANES +: LANES]),
    .pb_start       (pb_start[3*LANES +: LANES]),
    .pb_credit      (pb_credit[3*LANES +: LANES]),
    .pb_link        (pb_link[3*LANES +: LANES]),
    .time_now       (slice_time[3*TIME_BITS +: TIME_BITS]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_write      (cfg_write[4]),
    .cfg_addr       (cfg_addr[4*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata      (cfg_wdata[4*REG_DATA_BITS +: REG_DATA_BITS]),
    .cfg_rvalid     (cfg_rvalid[4]),
    .cfg_rdata      (cfg_rdata[4*REG_DATA_BITS +: REG_DATA_BITS]),
    .rel_cell_valid (slice_cell_valid[3]),
    .rel_hole       (slice_hole[3]),
    .rel_flow       (slice_flow[3*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS]),
    .rel_seq        (slice_seq[3*SEQ_BITS +: SEQ_BITS]),
    .rel_word_valid (slice_word_valid[3]),
    .rel_data       (slice_data[3*WORD_BITS +: WORD_BITS]),
    .rel_credit     (slice_credit[3]),
    .loss_valid     (slice_loss_valid[3]),
    .loss_flow      (slice_loss_flow[3*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS])
  );

  // register the release and loss buses on their way to the assembler
  for (genvar s = 0; s < SLICES; s++) begin : g_release
    always_ff @(posedge clk_core) begin
      if (!release_reset_n[s]) begin
        rel_cell_valid[s] <= 1'b0;
        rel_word_valid[s] <= 1'b0;
        loss_valid[s] <= 1'b0;
        slice_credit[s] <= 1'b0;
      end else begin
        rel_cell_valid[s] <= slice_cell_valid[s];
        rel_word_valid[s] <= slice_word_valid[s];
        loss_valid[s] <= slice_loss_valid[s];
        slice_credit[s] <= rel_credit[s];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    rel_hole <= slice_hole;
    rel_flow <= slice_flow;
    rel_seq <= slice_seq;
    rel_data <= slice_data;
    loss_flow <= slice_loss_flow;
  end

  assembler u_assembler (
    .clk_core       (clk_core),
    .clk_sensor     (clk_sensor),
    .rst_n          (assembler_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[2]),
    .scan_out       (assembler_scan_out),
    .cfg_valid      (cfg_valid[ASSEMBLER_TARGET]),
    .cfg_write      (cfg_write[ASSEMBLER_TARGET]),
    .cfg_addr       (cfg_addr[ASSEMBLER_TARGET*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
    .cfg_wdata      (cfg_wdata[ASSEMBLER_TARGET*REG_DATA_BITS +: REG_DATA_BITS]),
    .cfg_rvalid     (cfg_rvalid[ASSEMBLER_TARGET]),
    .cfg_rdata      (cfg_rdata[ASSEMBLER_TARGET*REG_DATA_BITS +: REG_DATA_BITS]),
    .rel_cell_valid (rel_cell_valid),
    .rel_hole       (rel_hole),
    .rel_flow       (rel_flow),
    .rel_seq        (rel_seq),
    .rel_word_valid (rel_word_valid),
    .rel_data       (rel_data),
    .rel_credit     (rel_credit),
    .loss_valid     (loss_valid),
    .loss_flow      (loss_flow),
    .eg_data        (assembler_data),
    .eg_header      (assembler_header),
    .eg_valid       (assembler_valid),
    .eg_last        (assembler_last),
    .eg_ready       (assembler_ready),
    .ts_enable      (ts_enable),
    .ts_start       (ts_start),
    .ts_data        (ts_data),
    .ts_done        (ts_done)
  );

  // north output registers
  for (genvar s = 0; s < STREAMS; s++) begin : g_egress
    egress_output_register u_output (
      .clk       (clk_core),
      .rst_n     (egress_reset_n[s]),
      .scan_en   (scan_en),
      .in_valid  (assembler_valid[s]),
      .in_last   (assembler_last[s]),
      .in_data   (assembler_data[s*WORD_BITS +: WORD_BITS]),
      .in_header (assembler_header[s*HEADER_BITS +: HEADER_BITS]),
      .in_ready  (assembler_ready[s]),
      .eg_valid  (eg_valid[s]),
      .eg_last   (eg_last[s]),
      .eg_data   (eg_data[s*WORD_BITS +: WORD_BITS]),
      .eg_header (eg_header[s*HEADER_BITS +: HEADER_BITS]),
      .eg_ready  (eg_ready[s])
    );
  end

endmodule
