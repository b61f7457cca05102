// Thermal sensor controller

module sensor_controller
  import harderwijk_pkg::*;
(
  input  logic                        clk_sensor,
  input  logic                        rst_n,
  input  logic                        enable,

  output logic                        ts_enable,
  output logic                        ts_start,
  input  logic [SENSOR_CODE_BITS-1:0] ts_data,
  input  logic                        ts_done,

  output logic [SENSOR_CODE_BITS-1:0] result_code,
  output logic                        result_present,
  output logic [14:0]                 result_conversions
);

  localparam int PERIOD = 1024;

  logic                        enable_q;
  logic [$clog2(PERIOD)-1:0]   period_count;
  logic                        busy;
  logic                        done_q;
  logic                        done_previous;
  logic                        done_rise;
  logic [SENSOR_CODE_BITS-1:0] data_q;
  logic                        enable_rise;
  logic                        start_rise;

  // Take the enable from the core domain. The clocks are of one family (clk_sensor is clk_core / 28),
  // so this path and the result paths back are timed as ordinary single-cycle paths.
  always_ff @(posedge clk_sensor) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // register the sensor's outputs
  always_ff @(posedge clk_sensor) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      done_previous <= 1'b0;
    end else begin
      done_q <= ts_done;
      done_previous <= done_q;
    end
  end

  // count a result once, whether DONE is a pulse or a level
  assign done_rise = done_q && !done_previous;

  always_ff @(posedge clk_sensor) begin
    data_q <= ts_data;
  end

  // start a conversion every PERIOD sensor cycles while enabled, one at a time
  always_ff @(posedge clk_sensor) begin
    if (!rst_n || !enable_q) begin
      period_count <= '0;
      busy <= 1'b0;
      enable_rise <= 1'b0;
      start_rise <= 1'b0;
    end else begin
      enable_rise <= 1'b1;
      period_count <= period_count + 1'b1;
      start_rise <= period_count == '1 && !busy;
      if (period_count == '1 && !busy) begin
        busy <= 1'b1;
      end else if (done_rise) begin
        busy <= 1'b0;
      end
    end
  end

  // Launch EN and START on the falling edge. The sensor samples them on the next rising edge, as before,
  // and they change half a sensor period after its clock, far outside its 0.2 ns hold, with no hold
  // buffers at its pins.
  always_ff @(negedge clk_sensor) begin
    if (!rst_n) begin
      ts_enable <= 1'b0;
      ts_start <= 1'b0;
    end else begin
      ts_enable <= enable_rise;
      ts_start <= start_rise;
    end
  end

  // keep the last result
  always_ff @(posedge clk_sensor) begin
    if (!rst_n) begin
      result_code <= '0;
      result_present <= 1'b0;
      result_conversions <= '0;
    end else if (done_rise) begin
      result_code <= data_q;
      result_present <= 1'b1;
      result_conversions <= result_conversions + 1'b1;
    end
  end

endmodule
