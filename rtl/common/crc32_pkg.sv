// CRC-32 helpers

package crc32_pkg;

  localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC32_INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_FINAL_XOR = 32'hFFFFFFFF;
  localparam int CRC32_CELL_BITS = 128 * 8;

  // advance the reflected CRC-32 one bit at a time over a 64-bit beat, byte 0 in bits [7:0]
  function automatic logic [31:0] crc32_serial64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      if (state[0] ^ data[i]) begin
        state = (state >> 1) ^ CRC32_POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // find which state and data bits feed each output bit of the step
  function automatic logic [31:0][95:0] crc32_step64_masks();
    logic [31:0][95:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 96; j++) begin
      if (j < 32) begin
        column = crc32_serial64(32'(1) << j, '0);
      end else begin
        column = crc32_serial64('0, 64'(1) << (j - 32));
      end
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][95:0] CRC32_STEP64_MASKS = crc32_step64_masks();

  // The step is linear, so each output bit is the parity of its masked inputs. Written this way the
  // parity trees come out balanced, where the serial form gives deep chains.
  function automatic logic [31:0] crc32_step64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^({data, crc} & CRC32_STEP64_MASKS[i]);
    end
    return result;
  endfunction

  // undo one bit of the CRC shift
  function automatic logic [31:0] crc32_unstep_bit(input logic [31:0] crc);
    logic top;
    top = crc[31];
    return ((crc ^ (top ? CRC32_POLYNOMIAL : 32'd0)) << 1) | 32'(top);
  endfunction

  // undo a whole cell payload of zero data
  function automatic logic [31:0] crc32_unstep_cell(input logic [31:0] crc);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < CRC32_CELL_BITS; i++) begin
      state = crc32_unstep_bit(state);
    end
    return state;
  endfunction

  // find which header CRC bits feed each seed bit
  function automatic logic [31:0][31:0] crc32_seed_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_unstep_cell(32'(1) << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] CRC32_SEED_MASKS = crc32_seed_masks();
  localparam logic [31:0] CRC32_SEED_CONSTANT = crc32_unstep_cell(CRC32_FINAL_XOR) ^ CRC32_INITIAL;

  // Start the payload CRC from a seed derived from the header's CRC field, so that a good payload
  // leaves a zero state after its last beat and the check needs no comparator.
  function automatic logic [31:0] crc32_seed(input logic [31:0] header_crc);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(header_crc & CRC32_SEED_MASKS[i]) ^ CRC32_SEED_CONSTANT[i];
    end
    return result;
  endfunction

endpackage
