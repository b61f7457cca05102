// Testbench types and reference functions

package harderwijk_tb_pkg;

  import harderwijk_pkg::*;

  // unit shape seen at the top
  localparam int PLANE_LANES = SLICES * LANES;
  localparam int CELL_PERIOD = CELL_BEATS + 1;
  localparam int FRAME_BYTES = 15296;
  localparam int CELL_BYTES = 128;
  localparam int SEQ_SPAN = 65536;

  // release deadline to first egress word without contention, and the release spacing of a slice
  localparam int RELEASE_LIMIT = 12;
  localparam int RELEASE_SPACING = 4;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_VERSION = 16'h0001;
  localparam bit [15:0] REG_TIME = 16'h0002;
  localparam bit [15:0] REG_SCRATCH = 16'h0003;
  localparam bit [15:0] REG_SENSOR_CTRL = 16'h0004;
  localparam bit [15:0] REG_SENSOR_RESULT = 16'h0005;
  localparam bit [31:0] ID_VALUE = 32'h48574C43;

  localparam bit [11:0] SLICE_DELAY = 12'h000;
  localparam bit [11:0] SLICE_STATUS = 12'h001;
  localparam bit [11:0] SLICE_CLOSE = 12'h002;
  localparam bit [11:0] SLICE_KEPT = 12'h010;
  localparam bit [11:0] SLICE_DUPLICATES = 12'h011;
  localparam bit [11:0] SLICE_WINDOW_DISCARDS = 12'h012;
  localparam bit [11:0] SLICE_SLICE_DISCARDS = 12'h013;
  localparam bit [11:0] SLICE_BAD_CRC = 12'h014;
  localparam bit [11:0] SLICE_LATE_OVERFLOW = 12'h015;
  localparam bit [11:0] SLICE_HOLES = 12'h016;
  localparam bit [11:0] SLICE_REBASES = 12'h017;
  localparam bit [11:0] SLICE_CLOSED_DISCARDS = 12'h018;
  localparam bit [11:0] SLICE_FLOW_STATE = 12'h100;
  localparam int SLICE_COUNTERS = 9;

  localparam bit [15:0] ASSEMBLER_BASE = 16'h8000;
  localparam bit [11:0] ASSEMBLER_FRAME_PHASE = 12'h000;
  localparam bit [11:0] ASSEMBLER_FILLS = 12'h400;
  localparam bit [11:0] ASSEMBLER_LOSSES = 12'h800;
  localparam bit [11:0] ASSEMBLER_COUNTER_CLEAR = 12'hC00;
  localparam bit [11:0] ASSEMBLER_LOSS_OVERFLOW = 12'hC01;

  // counter order in the model, as at slice addresses 0x010 to 0x018
  localparam int COUNT_KEPT = 0;
  localparam int COUNT_DUPLICATES = 1;
  localparam int COUNT_WINDOW_DISCARDS = 2;
  localparam int COUNT_SLICE_DISCARDS = 3;
  localparam int COUNT_BAD_CRC = 4;
  localparam int COUNT_LATE_OVERFLOW = 5;
  localparam int COUNT_HOLES = 6;
  localparam int COUNT_REBASES = 7;
  localparam int COUNT_CLOSED_DISCARDS = 8;

  typedef bit [CELL_BYTES*8-1:0] payload_t;

  // release expected at egress
  typedef enum bit [1:0] {
    RELEASE_HEAD,
    RELEASE_LATE,
    RELEASE_HOLE
  } release_kind_t;

  typedef struct {
    bit [15:0] seq;
    release_kind_t kind;
    payload_t payload;
    longint deadline;
    longint scheduled;
    int batch;
    bit timed;
  } expected_release_t;

  // release seen at egress
  typedef struct {
    int stream;
    bit [7:0] flow;
    bit [15:0] seq;
    bit hole;
    payload_t payload;
    bit [63:0] header;
  } release_record_t;

  // decision of the reference model on one copy
  typedef enum bit [3:0] {
    JUDGED_BAD_CRC,
    JUDGED_SLICE_DISCARD,
    JUDGED_CLOSED_DISCARD,
    JUDGED_OPENED,
    JUDGED_DUPLICATE,
    JUDGED_QUEUED,
    JUDGED_LATE,
    JUDGED_LATE_OVERFLOW,
    JUDGED_REBASED,
    JUDGED_SLID,
    JUDGED_WINDOW_DISCARD
  } judgement_t;

  // copy seen at a slice port, with the cycle of its last beat
  typedef struct {
    longint cycle;
    int plane;
    int lane;
    bit [9:0] flow;
    bit [15:0] seq;
    judgement_t judgement;
  } judged_copy_t;

  // commit of a head that walks numbers, which moves E through the filter
  typedef struct {
    longint cycle;
    bit [7:0] flow;
    bit [15:0] seq;
    longint engine_free;
  } advance_record_t;

  // cell offered by the fabric on one plane
  typedef struct {
    bit [63:0] header;
    bit [63:0] seed;
    int flip_bit;
    longint not_before;
    longint born;
  } lane_cell_t;

  // impairment of one cell, by plane
  typedef struct {
    bit drop_a;
    bit drop_b;
    bit bad_a;
    bit bad_b;
    bit [63:0] header_xor_a;
    bit [63:0] header_xor_b;
    int extra_delay_b;
  } impairment_t;

  bit [31:0] crc_table [8][256];

  // build slicing-by-8 tables of the reflected IEEE 802.3 polynomial
  function automatic void crc_build_tables();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = 32'(i);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
      crc_table[0][i] = value;
    end
    for (int t = 1; t < 8; t++) begin
      for (int i = 0; i < 256; i++) begin
        crc_table[t][i] = (crc_table[t - 1][i] >> 8) ^ crc_table[0][crc_table[t - 1][i][7:0]];
      end
    end
  endfunction

  // advance the CRC over one beat, byte 0 in bits [7:0]
  function automatic bit [31:0] crc_beat(bit [31:0] crc, bit [63:0] beat);
    bit [31:0] low;
    low = crc ^ beat[31:0];
    return crc_table[7][low[7:0]] ^ crc_table[6][low[15:8]] ^ crc_table[5][low[23:16]]
         ^ crc_table[4][low[31:24]] ^ crc_table[3][beat[39:32]] ^ crc_table[2][beat[47:40]]
         ^ crc_table[1][beat[55:48]] ^ crc_table[0][beat[63:56]];
  endfunction

  function automatic bit [31:0] crc_payload(payload_t payload);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < CELL_BEATS; b++) begin
      crc = crc_beat(crc, payload[64*b +: 64]);
    end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // mix a 64-bit value (splitmix64 finalizer)
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [63:0] payload_beat(bit [63:0] seed, int beat);
    return mix64(seed + 64'(beat));
  endfunction

  function automatic payload_t make_payload(bit [63:0] seed);
    payload_t payload;
    for (int b = 0; b < CELL_BEATS; b++) begin
      payload[64*b +: 64] = payload_beat(seed, b);
    end
    return payload;
  endfunction

  function automatic bit [63:0] make_header(bit [9:0] flow, bit [15:0] seq, bit [31:0] crc);
    return {6'b0, flow, seq, crc};
  endfunction

  // ODU-AIS byte at a frame position
  function automatic bit [7:0] ais_byte(int position, int frame);
    if (position < 3) begin
      return 8'hF6;
    end
    if (position < 6) begin
      return 8'h28;
    end
    if (position == 6) begin
      return 8'(frame);
    end
    if (position < 14) begin
      return 8'h00;
    end
    return 8'hFF;
  endfunction

  // AIS payload of a cell that starts at a frame byte offset and frame count
  function automatic payload_t ais_payload(int offset, int frame);
    payload_t payload;
    int position;
    int count;
    position = offset;
    count = frame;
    for (int k = 0; k < CELL_BYTES; k++) begin
      payload[8*k +: 8] = ais_byte(position, count);
      position++;
      if (position == FRAME_BYTES) begin
        position = 0;
        count = (count + 1) % 256;
      end
    end
    return payload;
  endfunction

endpackage
