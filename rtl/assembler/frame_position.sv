// Frame position of a sequence number

module frame_position
  import harderwijk_pkg::*;
(
  input  logic                clk,
  input  logic [SEQ_BITS-1:0] sequence_number,
  output logic [7:0]          remainder,
  output logic [7:0]          quotient
);

  // A cell is 128 bytes and a frame 15,296 = 64 x 239, so 128 n = 15,296 q + 64 r with
  // q = 2n / 239 and r = 2n mod 239. Split n = 256 high + low and look both halves up.
  localparam int UNITS = 239;

  function automatic logic [256*16-1:0] high_entries();
    logic [256*16-1:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[16*i +: 8] = 8'((512 * i) % UNITS);
      entries[16*i + 8 +: 8] = 8'((512 * i) / UNITS);
    end
    return entries;
  endfunction

  function automatic logic [256*10-1:0] low_entries();
    logic [256*10-1:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[10*i +: 8] = 8'((2 * i) % UNITS);
      entries[10*i + 8 +: 2] = 2'((2 * i) / UNITS);
    end
    return entries;
  endfunction

  localparam logic [256*16-1:0] HIGH_TABLE = high_entries();
  localparam logic [256*10-1:0] LOW_TABLE = low_entries();

  logic [7:0] high_remainder;
  logic [7:0] low_remainder;
  logic [7:0] quotient_base;
  logic [7:0] quotient_carried;
  logic [8:0] remainder_sum;
  logic [7:0] remainder_reduced;
  logic       over;

  // Look up both halves, and add their quotients with and without the carry of the remainders.
  always_ff @(posedge clk) begin
    high_remainder <= HIGH_TABLE[16*sequence_number[15:8] +: 8];
    low_remainder <= LOW_TABLE[10*sequence_number[7:0] +: 8];
    quotient_base <= HIGH_TABLE[16*sequence_number[15:8] + 8 +: 8] + 8'(LOW_TABLE[10*sequence_number[7:0] + 8 +: 2]);
    quotient_carried <= HIGH_TABLE[16*sequence_number[15:8] + 8 +: 8] + 8'(LOW_TABLE[10*sequence_number[7:0] + 8 +: 2]) + 8'd1;
  end

  // add the halves and reduce once
  assign remainder_sum = {1'b0, high_remainder} + {1'b0, low_remainder};
  assign remainder_reduced = 8'(remainder_sum - 9'(UNITS));
  assign over = remainder_sum >= 9'(UNITS);

  always_ff @(posedge clk) begin
    remainder <= over ? remainder_reduced : remainder_sum[7:0];
    quotient <= over ? quotient_carried : quotient_base;
  end

endmodule
