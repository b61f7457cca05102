// Payload CRC-32, one word a cycle

module crc_generator
  import harderwijk_pkg::*;
(
  input  logic                 clk,
  input  logic                 word_valid,
  input  logic                 first_word,
  input  logic [WORD_BITS-1:0] data,
  output logic [31:0]          crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // shift in a word bit by bit, byte 0 first and each byte LSB first (reflected CRC)
  function automatic logic [31:0] shift_word(input logic [31:0] current, input logic [WORD_BITS-1:0] word);
    logic [31:0] value;
    value = current;
    for (int i = 0; i < WORD_BITS; i++) begin
      value = (value >> 1) ^ ({32{value[0] ^ word[i]}} & POLYNOMIAL);
    end
    return value;
  endfunction

  // The update is linear, so each remainder bit is the parity of a fixed set of data and state bits.
  // Build those sets once, which gives balanced XOR trees instead of a 256-step chain.
  function automatic logic [32*WORD_BITS-1:0] data_masks();
    logic [32*WORD_BITS-1:0] masks;
    logic [31:0]             column;
    for (int i = 0; i < WORD_BITS; i++) begin
      column = shift_word(32'h0, WORD_BITS'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j*WORD_BITS + i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int i = 0; i < 32; i++) begin
      column = shift_word(32'h1 << i, '0);
      for (int j = 0; j < 32; j++) begin
        masks[j*32 + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*WORD_BITS-1:0] DATA_MASKS = data_masks();
  localparam logic [32*32-1:0] STATE_MASKS = state_masks();
  localparam logic [31:0] INITIAL_PART = shift_word(INITIAL, '0);
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = WORD_BITS / GROUPS;

  logic [GROUPS-1:0][31:0] group_part;
  logic [GROUPS-1:0][31:0] group_part_q;
  logic [31:0]             data_part;
  logic                    pending;
  logic                    pending_first;
  logic [31:0]             state;
  logic [31:0]             state_part;
  logic [31:0]             next_state;

  // Split the update over two cycles. The first takes the data's share as four partial parities per
  // remainder bit, one per quarter of the word, so that no tree is deeper than 40 inputs. The second
  // joins them with the state's share, whose trees run beside them. The result is still ready in the
  // cycle after the last word.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 32; j++) begin
        group_part[g][j] = ^(data[g*GROUP_BITS +: GROUP_BITS] & DATA_MASKS[j*WORD_BITS + g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  always_comb begin
    data_part = '0;
    for (int g = 0; g < GROUPS; g++) begin
      data_part = data_part ^ group_part_q[g];
    end
    for (int j = 0; j < 32; j++) begin
      state_part[j] = ^(state & STATE_MASKS[j*32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    pending <= word_valid;
    pending_first <= first_word;
  end

  // capture every cycle, since only a pending word is used
  always_ff @(posedge clk) begin
    group_part_q <= group_part;
  end

  assign next_state = data_part ^ (pending_first ? INITIAL_PART : state_part);

  // hold the running remainder between words
  always_ff @(posedge clk) begin
    if (pending) begin
      state <= next_state;
    end
  end

  // apply the final inversion, valid in the cycle after the last word
  assign crc = ~next_state;

endmodule
