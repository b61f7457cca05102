// ODU-AIS word generator

module ais_filler
  import harderwijk_pkg::*;
(
  input  logic                 near,
  input  logic [5:0]           position,
  input  logic [7:0]           mfas,
  output logic [WORD_BITS-1:0] data
);

  localparam int WORD_BYTES = WORD_BITS / 8;

  logic signed [5:0] first;

  // The position is the frame byte index of the word's byte 0, as a signed six-bit value, so byte j
  // is frame byte position + j. It is meaningful only while near is set, which means the word touches
  // frame bytes 0 to 13, so the position lies between -31 and 13. Compare it with a constant per byte,
  // to keep adders out of the path.
  assign first = signed'(position);

  always_comb begin
    for (int j = 0; j < WORD_BYTES; j++) begin
      if (!near || int'(first) < -j || int'(first) > 13 - j) begin
        data[8*j +: 8] = 8'hFF;
      end else if (int'(first) < 3 - j) begin
        data[8*j +: 8] = 8'hF6;
      end else if (int'(first) < 6 - j) begin
        data[8*j +: 8] = 8'h28;
      end else if (int'(first) == 6 - j) begin
        data[8*j +: 8] = mfas;
      end else begin
        data[8*j +: 8] = 8'h00;
      end
    end
  end

endmodule
