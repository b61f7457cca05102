// Harderwijk-PLC shared constants

package harderwijk_pkg;

  // sizing parameter: lanes per plane per slice, accepted range 2 to 4
  localparam int LANES = 2;

  // unit shape
  localparam int SLICES = 4;
  localparam int STREAMS = 4;
  localparam int FLOW_BITS = 10;
  localparam int LOCAL_FLOW_BITS = 8;
  localparam int LOCAL_FLOWS = 256;
  localparam int SEQ_BITS = 16;

  // cells
  localparam int BEAT_BITS = 64;
  localparam int CELL_BEATS = 16;
  localparam int WORD_BITS = 256;
  localparam int CELL_WORDS = 4;
  localparam int HEADER_BITS = 64;

  // header fields
  localparam int HEADER_CRC_LSB = 0;
  localparam int HEADER_SEQ_LSB = 32;
  localparam int HEADER_FLOW_LSB = 48;

  // merge rules
  localparam int WINDOW = 64;
  localparam int SLOTS = 256;
  localparam int SLOT_BITS = 8;
  localparam int STAGING_BUFFERS = 3;
  localparam int SKEW_LIMIT_CYCLES = 204;
  localparam int HOLE_LEAD_CYCLES = 16;
  localparam int LATE_ENTRIES = LANES * 12;
  localparam int GAP_BITS = 8;

  // descriptor slot of a jump, never given to a cell
  localparam int JUMP_SLOT = SLOTS - 1;
  localparam int REBASE_HOLES_MAX = (1 << GAP_BITS) - 1;

  // release delay in clk_core cycles (200 ns, 400 ns, 600 ns)
  localparam int DELAY_BITS = 10;
  localparam int DELAY_MIN = 282;
  localparam int DELAY_RESET = 564;
  localparam int DELAY_MAX = 846;

  // time base and descriptor
  localparam int TIME_BITS = 16;
  localparam int DEADLINE_BITS = 11;
  localparam int DESC_SEQ_BITS = 7;
  localparam int DESC_BITS = 34;

  // release link between a slice and the assembler
  localparam int REL_CREDITS = 4;

  // register port and cfg bus
  localparam int REG_ADDR_BITS = 16;
  localparam int REG_DATA_BITS = 32;
  localparam int CFG_ADDR_BITS = 12;

  // test
  localparam int SCAN_CHAINS = 16;

  // sensor clock
  localparam int SENSOR_DIVIDE = 28;
  localparam int SENSOR_CODE_BITS = 10;

endpackage
