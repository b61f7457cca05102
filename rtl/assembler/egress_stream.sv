// Egress stream of one slice

module egress_stream
  import harderwijk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 stream_id,

  input  logic                       rel_cell_valid,
  input  logic                       rel_hole,
  input  logic [LOCAL_FLOW_BITS-1:0] rel_flow,
  input  logic [SEQ_BITS-1:0]        rel_seq,
  input  logic                       rel_word_valid,
  input  logic [WORD_BITS-1:0]       rel_data,
  output logic                       rel_credit,

  output logic                       phase_read,
  output logic                       phase_write,
  output logic                       phase_busy,
  output logic [LOCAL_FLOW_BITS-1:0] phase_address,
  output logic [22:0]                phase_write_data,
  input  logic [22:0]                phase_read_data,

  output logic                       fill_valid,
  output logic [LOCAL_FLOW_BITS-1:0] fill_flow,

  output logic                       eg_valid,
  output logic                       eg_last,
  output logic [WORD_BITS-1:0]       eg_data,
  output logic [HEADER_BITS-1:0]     eg_header,
  input  logic                       eg_ready
);

  localparam int ENTRIES = REL_CREDITS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int UNITS = 239;
  localparam int FRAME_BYTES = 15296;
  localparam int CELL_BYTES = 128;
  localparam int OVERHEAD_BYTES = 14;

  // CRC of a cell of 128 bytes 0xFF
  localparam logic [31:0] ALL_ONES_CRC = 32'h652D544C;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // tell whether word w of a cell at this frame offset touches frame bytes 0 to 13
  function automatic logic word_touches(input logic [13:0] offset, input int w);
    if (w == 0) begin
      return offset <= 14'(OVERHEAD_BYTES - 1) || offset >= 14'(FRAME_BYTES - 31);
    end
    return offset >= 14'(FRAME_BYTES - 31 - 32 * w) && offset <= 14'(FRAME_BYTES + OVERHEAD_BYTES - 1 - 32 * w);
  endfunction

  // input register
  logic                       cell_valid_q;
  logic                       hole_q;
  logic [LOCAL_FLOW_BITS-1:0] flow_q;
  logic [SEQ_BITS-1:0]        seq_q;
  logic                       word_valid_q;
  logic [WORD_BITS-1:0]       data_q;
  logic                       input_clk;
  logic [1:0]                 port_word_index;
  logic [1:0]                 cells_awaiting_words;
  logic [1:0]                 cells_awaiting_next;
  logic                       data_release;
  logic                       last_port_word;
  logic                       words_open;

  // cell buffer
  logic [LOCAL_FLOW_BITS-1:0] entry_flow [ENTRIES];
  logic [SEQ_BITS-1:0]        entry_sequence [ENTRIES];
  logic                       entry_hole [ENTRIES];
  logic [31:0]                entry_crc [ENTRIES];
  logic [CELL_WORDS-1:0]      entry_word_near [ENTRIES];
  logic [5:0]                 entry_start [ENTRIES];
  logic [7:0]                 entry_mfas [ENTRIES];
  logic [ENTRIES-1:0]         entry_ready;
  logic [WORD_BITS-1:0]       stored_word [ENTRIES][CELL_WORDS];
  entry_t                     allocate_pointer;
  entry_t                     last_data_entry;
  entry_t                     last_data_next;
  entry_t                     port_entry;
  entry_t                     port_target;
  logic [ENTRIES-1:0][CELL_WORDS-1:0] store_enable;

  // frame-phase pipeline
  logic                       a1_valid;
  logic                       a1_hole;
  entry_t                     a1_entry;
  logic [LOCAL_FLOW_BITS-1:0] a1_flow;
  logic                       a1_top;
  logic                       a2_valid;
  logic                       a2_hole;
  entry_t                     a2_entry;
  logic [LOCAL_FLOW_BITS-1:0] a2_flow;
  logic                       a2_top;
  logic [22:0]                a2_phase;
  logic                       wrap;
  logic [7:0]                 phase_units;
  logic [7:0]                 phase_frame;
  logic [8:0]                 wrap_units;
  logic                       wrap_carry;
  logic [7:0]                 written_units;
  logic [7:0]                 written_frame;
  logic [7:0]                 remainder;
  logic [7:0]                 quotient;
  logic [7:0]                 cell_total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]                cell_less_once;
  logic [10:0]                cell_less_twice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       cell_over_once;
  logic                       cell_over_twice;
  logic [7:0]                 cell_units;
  logic [7:0]                 frame_base;
  logic                       a3_valid;
  entry_t                     a3_entry;
  logic [13:0]                a3_offset;
  logic [7:0]                 a3_frame_base;
  logic [1:0]                 a3_frames_passed;
  logic                       near_end;
  logic [CELL_WORDS-1:0]      cell_word_near;
  logic [7:0]                 overhead_mfas;

  // hole generator
  logic                       hole_active;
  logic [1:0]                 hole_word;
  entry_t                     hole_entry;
  logic [CELL_WORDS-1:0]      hole_word_near;
  logic [5:0]                 hole_start;
  logic [7:0]                 hole_mfas;
  logic                       filler_near;
  logic [5:0]                 filler_position;
  logic [7:0]                 filler_mfas;
  logic [WORD_BITS-1:0]       hole_data;
  logic                       hole_word_valid;
  logic                       hole_word_first;
  logic                       hole_word_last;
  entry_t                     hole_word_entry;
  logic [WORD_BITS-1:0]       hole_word_data;
  logic                       hole_word_clk;
  logic                       hole_gate_open;
  logic [31:0]                hole_crc;
  logic                       hole_done;
  logic                       hole_all_ones;

  // data words
  logic [1:0]                 word_index;
  entry_t                     word_entry;
  entry_t                     word_target;
  logic [31:0]                data_crc;
  logic                       data_done;
  logic                       data_closing;
  entry_t                     data_closing_entry;
  logic                       hole_closing;
  entry_t                     hole_closing_entry;
  logic [31:0]                head_crc;

  // readout
  entry_t                     read_pointer;
  logic [1:0]                 read_word;
  logic                       head_ready;
  logic                       advance;
  logic                       load;
  logic                       last_word;
  logic [WORD_BITS-1:0]       read_ais;
  entry_t                     following_pointer;
  logic [1:0]                 following_word;
  logic [5:0]                 hold_position;
  logic [5:0]                 advance_position;
  logic                       hold_near;
  logic                       advance_near;
  logic                       head_hole;
  logic                       load_hole;
  logic                       hold_hole;
  logic [7:0]                 load_mfas;
  logic [7:0]                 hold_mfas;
  logic [ENTRIES-1:0]         entry_ready_next;
  entry_t                     read_pointer_next;
  logic [1:0]                 read_word_next;
  logic                       eg_valid_next;
  logic                       eg_ready_q;
  logic                       load_next;
  logic                       header_load;
  logic [ENTRIES*CELL_WORDS-1:0] read_select;
  logic [WORD_BITS-1:0]       read_stored;
  logic [5:0]                 head_position;
  logic                       head_word_near;
  logic [7:0]                 head_mfas;
  logic                       data_clk;
  logic                       header_clk;

  // register the slice's release bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      cell_valid_q <= rel_cell_valid;
      word_valid_q <= rel_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    hole_q <= rel_hole;
    flow_q <= rel_flow;
    seq_q <= rel_seq;
  end

  // Open the input register from a data release until its last word has arrived. The enable comes from a
  // flop because the gate sits early in the clock tree. The register also loads in the cycles between the
  // release and word 0, which is harmless because only a valid word is used.
  assign data_release = rel_cell_valid && !rel_hole;
  assign last_port_word = rel_word_valid && port_word_index == 2'd3;

  always_comb begin
    if (data_release && !last_port_word) begin
      cells_awaiting_next = cells_awaiting_words + 1'b1;
    end else if (!data_release && last_port_word) begin
      cells_awaiting_next = cells_awaiting_words - 1'b1;
    end else begin
      cells_awaiting_next = cells_awaiting_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_word_index <= '0;
      cells_awaiting_words <= '0;
      words_open <= 1'b0;
    end else begin
      if (rel_word_valid) begin
        port_word_index <= port_word_index + 1'b1;
      end
      cells_awaiting_words <= cells_awaiting_next;
      words_open <= data_release || cells_awaiting_words[1] || (cells_awaiting_words[0] && !last_port_word);
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (words_open),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_q <= rel_data;
  end

  // allocate an entry per release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      last_data_entry <= '0;
    end else if (cell_valid_q) begin
      allocate_pointer <= allocate_pointer + 1'b1;
      if (!hole_q) begin
        last_data_entry <= allocate_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid_q) begin
      entry_flow[allocate_pointer] <= flow_q;
      entry_sequence[allocate_pointer] <= seq_q;
      entry_hole[allocate_pointer] <= hole_q;
    end
  end

  // count a fill per hole
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= cell_valid_q && hole_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_flow <= flow_q;
  end

  // Read the frame-phase entry in the release cycle and write it back two cycles later.
  // The port stays busy for all three cycles, so a register access to the table waits for the write-back.
  assign phase_read = cell_valid_q;
  assign phase_write = a2_valid;
  assign phase_busy = cell_valid_q || a1_valid || a2_valid;
  assign phase_address = a2_valid ? a2_flow : flow_q;
  assign phase_write_data = {a2_top, written_frame, written_units, a2_phase[5:0]};

  frame_position u_frame_position (
    .clk             (clk),
    .sequence_number (seq_q),
    .remainder       (remainder),
    .quotient        (quotient)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= cell_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a1_hole <= hole_q;
    a1_entry <= allocate_pointer;
    a1_flow <= flow_q;
    a1_top <= seq_q[SEQ_BITS-1];
  end

  // register the entry as read, since the macro's output arrives late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_hole <= a1_hole;
    a2_entry <= a1_entry;
    a2_flow <= a1_flow;
    a2_top <= a1_top;
    a2_phase <= phase_read_data;
  end

  // Apply the wrap rule to the entry that is written back: 65,536 cells are 548 frames and
  // 6,400 bytes, which is 100 units of 64 bytes.
  assign wrap = a2_phase[22] && !a2_top;
  assign phase_units = a2_phase[13:6];
  assign phase_frame = a2_phase[21:14];
  assign wrap_units = {1'b0, phase_units} + 9'd100;
  assign wrap_carry = wrap_units >= 9'(UNITS);
  assign written_units = !wrap ? phase_units : (wrap_carry ? 8'(wrap_units - 9'(UNITS)) : wrap_units[7:0]);
  assign written_frame = !wrap ? phase_frame : phase_frame + 8'd36 + 8'(wrap_carry);

  // Add the wrap and the cell's position to the entry in one sum of units of 64 bytes, which passes
  // the frame length at most twice. Form the sum less one and less two frames at once, and let
  // their signs choose.
  assign cell_total = phase_units + remainder + (wrap ? 8'd100 : 8'd0);
  assign cell_less_once = {3'b0, phase_units} + {3'b0, remainder} + (wrap ? 11'(100 - UNITS) : 11'(-UNITS));
  assign cell_less_twice = {3'b0, phase_units} + {3'b0, remainder} + (wrap ? 11'(100 - 2 * UNITS) : 11'(-2 * UNITS));
  assign cell_over_once = !cell_less_once[10];
  assign cell_over_twice = !cell_less_twice[10];
  assign cell_units = cell_over_twice ? cell_less_twice[7:0] : (cell_over_once ? cell_less_once[7:0] : cell_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid && a2_hole;
    end
  end

  // Add the frame count beside the units, and leave the frames passed for the next stage to add.
  assign frame_base = phase_frame + (wrap ? 8'd36 : 8'd0) + quotient;

  always_ff @(posedge clk) begin
    a3_entry <= a2_entry;
    a3_offset <= {cell_units, a2_phase[5:0]};
    a3_frame_base <= frame_base;
    a3_frames_passed <= {cell_over_twice, cell_over_once && !cell_over_twice};
  end

  // Locate frame bytes 0 to 13 per word. The frame length is a multiple of 64, so the low six bits of
  // the offset, with bit 5 flipped on odd words, give the frame byte of each word's byte 0 whenever
  // the word touches the overhead.
  always_comb begin
    for (int w = 0; w < CELL_WORDS; w++) begin
      cell_word_near[w] = word_touches(a3_offset, w);
    end
  end

  // A cell near the frame end holds the overhead of the next frame.
  assign near_end = a3_offset > 14'(FRAME_BYTES - CELL_BYTES);
  assign overhead_mfas = a3_frame_base + 8'(a3_frames_passed) + 8'(near_end);

  always_ff @(posedge clk) begin
    if (a3_valid) begin
      entry_word_near[a3_entry] <= cell_word_near;
      entry_start[a3_entry] <= a3_offset[5:0];
      entry_mfas[a3_entry] <= overhead_mfas;
    end
  end

  // generate the hole's word 0 straight from the pipeline and words 1 to 3 from the generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_active <= 1'b0;
      hole_word <= '0;
    end else if (a3_valid) begin
      hole_active <= 1'b1;
      hole_word <= 2'd1;
    end else if (hole_active) begin
      hole_active <= hole_word != 2'd3;
      hole_word <= hole_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (a3_valid) begin
      hole_entry <= a3_entry;
      hole_word_near <= cell_word_near;
      hole_start <= a3_offset[5:0];
      hole_mfas <= overhead_mfas;
    end
  end

  always_comb begin
    if (a3_valid) begin
      filler_near = cell_word_near[0];
      filler_position = a3_offset[5:0];
      filler_mfas = overhead_mfas;
    end else begin
      filler_near = hole_word_near[hole_word];
      filler_position = {hole_start[5] ^ hole_word[0], hole_start[4:0]};
      filler_mfas = hole_mfas;
    end
  end

  ais_filler u_hole_filler (
    .near     (filler_near),
    .position (filler_position),
    .mfas     (filler_mfas),
    .data     (hole_data)
  );

  // register each word between the filler and the CRC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_word_valid <= 1'b0;
    end else begin
      hole_word_valid <= a3_valid || hole_active;
    end
  end

  // Close only a hole that touches the overhead through the generator. Any other hole is all-ones, so its
  // CRC is a constant, and its entry is complete once the frame position is stored.
  always_ff @(posedge clk) begin
    hole_word_first <= a3_valid;
    hole_word_last <= !a3_valid && hole_word == 2'd3 && hole_word_near != '0;
    hole_word_entry <= a3_valid ? a3_entry : hole_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_all_ones <= 1'b0;
    end else begin
      hole_all_ones <= a3_valid && cell_word_near == '0;
    end
  end

  // Decide the gate's enable a cycle ahead, so that it comes from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_gate_open <= 1'b0;
    end else begin
      hole_gate_open <= (a2_valid && a2_hole) || a3_valid || (hole_active && hole_word != 2'd3);
    end
  end

  clock_gate u_hole_gate (
    .clk         (clk),
    .enable      (hole_gate_open),
    .test_enable (scan_en),
    .gated_clk   (hole_word_clk)
  );

  always_ff @(posedge hole_word_clk) begin
    hole_word_data <= hole_data;
  end

  crc_generator u_hole_crc (
    .clk        (clk),
    .word_valid (hole_word_valid),
    .first_word (hole_word_first),
    .data       (hole_word_data),
    .crc        (hole_crc)
  );

  assign hole_done = hole_word_valid && hole_word_last;

  // The words of a data cell follow its release within three cycles, before the next release,
  // so word 0 goes to the latest data entry and the rest follow word 0.
  assign word_target = word_index == 2'd0 ? last_data_entry : word_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (word_valid_q) begin
      word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q && word_index == 2'd0) begin
      word_entry <= last_data_entry;
    end
  end

  crc_generator u_data_crc (
    .clk        (clk),
    .word_valid (word_valid_q),
    .first_word (word_index == 2'd0),
    .data       (data_q),
    .crc        (data_crc)
  );

  assign data_done = word_valid_q && word_index == 2'd3;

  // Decode each word's register a cycle ahead, from the word at the port, so that every word gate's
  // enable comes from a flop. Word 0 of a cell goes to the latest data entry, allocated at the latest in
  // the cycle that the word is at the port.
  assign last_data_next = cell_valid_q && !hole_q ? allocate_pointer : last_data_entry;
  assign port_target = port_word_index == 2'd0 ? last_data_next : port_entry;

  always_ff @(posedge clk) begin
    if (rel_word_valid && port_word_index == 2'd0) begin
      port_entry <= last_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int w = 0; w < CELL_WORDS; w++) begin
          store_enable[e][w] <= rel_word_valid && port_target == entry_t'(e) && port_word_index == 2'(w);
        end
      end
    end
  end

  // store the words, one gated register per entry and word
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar w = 0; w < CELL_WORDS; w++) begin : g_word
      logic                 word_clk;
      logic [WORD_BITS-1:0] word_store;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (store_enable[e][w]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_store <= data_q;
      end

      assign stored_word[e][w] = word_store;
    end
  end

  // The generators hold a cell's CRC in the cycle after its last word. Copy it into the entry then,
  // and let the header take it straight from the generator if the entry leaves in that same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_closing <= 1'b0;
      hole_closing <= 1'b0;
    end else begin
      data_closing <= data_done;
      hole_closing <= hole_done;
    end
  end

  always_ff @(posedge clk) begin
    data_closing_entry <= word_target;
    hole_closing_entry <= hole_word_entry;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (data_closing && data_closing_entry == entry_t'(e)) begin
        entry_crc[e] <= data_crc;
      end else if (hole_closing && hole_closing_entry == entry_t'(e)) begin
        entry_crc[e] <= hole_crc;
      end else if (hole_all_ones && hole_word_entry == entry_t'(e)) begin
        entry_crc[e] <= ALL_ONES_CRC;
      end
    end
  end

  // read out the oldest entry a word at a time
  assign head_ready = entry_ready[read_pointer];
  assign advance = !eg_valid || eg_ready_q;
  assign last_word = read_word == 2'd3;

  // Work out the readout's next state, and from it the next cycle's load, which is registered so that
  // the egress gates take their enables from flops. eg_ready says whether the north register takes a
  // word shown in the next cycle, so it enters only the load flop and eg_ready_q.
  // The credit leaves in the cycle that word 3 is loaded, because nothing reads the entry after that
  // cycle and the slice cannot allocate it again within 6 cycles of the pulse.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if ((data_done && word_target == entry_t'(e)) || ((hole_done || hole_all_ones) && hole_word_entry == entry_t'(e))) begin
        entry_ready_next[e] = 1'b1;
      end else if (load && last_word && read_pointer == entry_t'(e)) begin
        entry_ready_next[e] = 1'b0;
      end else begin
        entry_ready_next[e] = entry_ready[e];
      end
    end
    read_pointer_next = read_pointer + entry_t'(load && last_word);
    read_word_next = read_word + 2'(load);
    eg_valid_next = advance ? head_ready : eg_valid;
    load_next = (!eg_valid_next || eg_ready) && entry_ready_next[read_pointer_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
      read_pointer <= '0;
      read_word <= '0;
      eg_valid <= 1'b0;
      eg_ready_q <= 1'b0;
      load <= 1'b0;
      header_load <= 1'b0;
      rel_credit <= 1'b0;
    end else begin
      entry_ready <= entry_ready_next;
      read_pointer <= read_pointer_next;
      read_word <= read_word_next;
      eg_valid <= eg_valid_next;
      eg_ready_q <= eg_ready;
      load <= load_next;
      header_load <= load_next && read_word_next == 2'd0;
      rel_credit <= load_next && read_word_next == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_last <= 1'b0;
    end else if (load) begin
      eg_last <= last_word;
    end
  end

  // Select the stored word with a one-hot register (entry times four plus word), which steps by one per
  // word, so the wide multiplexer is a single AND-OR level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= (ENTRIES * CELL_WORDS)'(1);
    end else if (load) begin
      read_select <= {read_select[ENTRIES*CELL_WORDS-2:0], read_select[ENTRIES*CELL_WORDS-1]};
    end
  end

  always_comb begin
    read_stored = '0;
    for (int k = 0; k < ENTRIES * CELL_WORDS; k++) begin
      read_stored = read_stored | (stored_word[k / CELL_WORDS][k % CELL_WORDS] & {WORD_BITS{read_select[k]}});
    end
  end

  // Copy the head entry's hole fields a cycle ahead, to keep the entry multiplexer out of the filler's path.
  // The fields are written at least two cycles before the entry is ready, so the copy is never stale.
  assign following_pointer = read_pointer + 1'b1;
  assign following_word = read_word + 1'b1;
  assign hold_position = {entry_start[read_pointer][5] ^ read_word[0], entry_start[read_pointer][4:0]};
  assign hold_near = entry_word_near[read_pointer][read_word];
  assign advance_position = last_word ? entry_start[following_pointer] : {hold_position[5] ^ 1'b1, hold_position[4:0]};
  assign advance_near = last_word ? entry_word_near[following_pointer][0] : entry_word_near[read_pointer][following_word];

  assign hold_hole = entry_hole[read_pointer];
  assign hold_mfas = entry_mfas[read_pointer];
  assign load_hole = last_word ? entry_hole[following_pointer] : hold_hole;
  assign load_mfas = last_word ? entry_mfas[following_pointer] : hold_mfas;

  always_ff @(posedge clk) begin
    head_hole <= load ? load_hole : hold_hole;
    head_mfas <= load ? load_mfas : hold_mfas;
    head_position <= load ? advance_position : hold_position;
    head_word_near <= load ? advance_near : hold_near;
  end

  // regenerate a hole's words on the way out
  ais_filler u_read_filler (
    .near     (head_word_near),
    .position (head_position),
    .mfas     (head_mfas),
    .data     (read_ais)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    eg_data <= head_hole ? read_ais : read_stored;
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_comb begin
    if (data_closing && data_closing_entry == read_pointer) begin
      head_crc = data_crc;
    end else if (hole_closing && hole_closing_entry == read_pointer) begin
      head_crc = hole_crc;
    end else begin
      head_crc = entry_crc[read_pointer];
    end
  end

  always_ff @(posedge header_clk) begin
    eg_header <= {6'b0, stream_id, entry_flow[read_pointer], entry_sequence[read_pointer], head_crc};
  end

endmodule
