// Thermal sensor behavioural model

package thermal_sensor_codes;

  // Conversion n returns codes[n % count]. The default sequence of eight codes
  // rises from 500 to 532 in steps of 8 and falls back to 508. A testbench may
  // overwrite codes and count before the first conversion.
  localparam int CAPACITY = 16;
  logic [9:0] codes [CAPACITY] = '{10'd500, 10'd508, 10'd516, 10'd524, 10'd532, 10'd524, 10'd516, 10'd508,
                                   10'd500, 10'd500, 10'd500, 10'd500, 10'd500, 10'd500, 10'd500, 10'd500};
  int unsigned count = 8;

endpackage

module thermal_sensor (
  input  logic       CLK,
  input  logic       EN,
  input  logic       START,
  output logic [9:0] DOUT,
  output logic       DONE
);

  // DONE rises CONVERSION_CYCLES edges after the edge that samples START
  localparam int CONVERSION_CYCLES = 16;

  // power-up state
  logic busy;
  logic [4:0] elapsed;
  int unsigned conversion_count;
  initial begin
    busy = 1'b0;
    elapsed = '0;
    conversion_count = 0;
    DOUT = '0;
    DONE = 1'b0;
  end

  // run one conversion at a time while enabled
  always @(posedge CLK) begin
    DONE <= 1'b0;
    if (!EN) begin
      busy <= 1'b0;
      elapsed <= '0;
    end else if (busy) begin
      if (elapsed == 5'(CONVERSION_CYCLES - 1)) begin
        busy <= 1'b0;
        DONE <= 1'b1;
        DOUT <= thermal_sensor_codes::codes[conversion_count % ((thermal_sensor_codes::count == 0) ? 1 : thermal_sensor_codes::count)];
        conversion_count <= conversion_count + 1;
      end else begin
        elapsed <= elapsed + 5'd1;
      end
    end else if (START) begin
      busy <= 1'b1;
      elapsed <= '0;
    end
  end

endmodule
