// Lane monitors, merge model and egress checker

module harderwijk_scoreboard
  import harderwijk_pkg::*;
  import harderwijk_tb_pkg::*;
  import slice_model_pkg::*;
(
  input  logic                      clk,
  input  longint                    cycle,
  input  logic                      rst_core_n,
  input  logic [PLANE_LANES*64-1:0] pa_data,
  input  logic [PLANE_LANES-1:0]    pa_valid,
  input  logic [PLANE_LANES-1:0]    pa_start,
  input  logic [PLANE_LANES-1:0]    pa_credit,
  input  logic [PLANE_LANES-1:0]    pa_link,
  input  logic [PLANE_LANES*64-1:0] pb_data,
  input  logic [PLANE_LANES-1:0]    pb_valid,
  input  logic [PLANE_LANES-1:0]    pb_start,
  input  logic [PLANE_LANES-1:0]    pb_credit,
  input  logic [PLANE_LANES-1:0]    pb_link,
  input  logic [STREAMS*256-1:0]    eg_data,
  input  logic [STREAMS*64-1:0]     eg_header,
  input  logic [STREAMS-1:0]        eg_valid,
  input  logic [STREAMS-1:0]        eg_last,
  input  logic [STREAMS-1:0]        eg_ready
);

  // Cycles from the last beat at the top port to the arrival time that the deadline counts from,
  // and from a reset assertion until every port must be quiet.
  int input_cycles = 0;
  int reset_entry_cycles = 8;

  // A release this far past its deadline is reported. Phases that hold a stream longer raise it.
  int overdue_cycles = 3000;

  slice_model model [SLICES];
  int errors = 0;
  int error_prints = 0;
  int trace_stream = -1;

  // timing checks of head releases, in cycles beyond the uncontended limit
  bit timing_checks = 1;
  int contention_allowance = 0;

  // lane monitors
  int rx_beat [2][PLANE_LANES];
  bit [63:0] rx_header [2][PLANE_LANES];
  bit [31:0] rx_crc [2][PLANE_LANES];
  payload_t rx_payload [2][PLANE_LANES];

  // slice and reset state
  bit slice_up [SLICES];
  bit slice_seen_low [SLICES];
  bit in_reset;
  bit rst_previous;
  longint reset_assert_cycle;

  // egress assembly
  int eg_word [STREAMS];
  payload_t eg_payload [STREAMS];
  bit [63:0] eg_cell_header [STREAMS];
  longint eg_first_cycle [STREAMS];
  bit eg_held [STREAMS];
  bit [255:0] eg_held_data [STREAMS];
  bit [63:0] eg_held_header [STREAMS];
  bit eg_held_last [STREAMS];
  bit overdue_reported [SLICES][LOCAL_FLOWS];

  // statistics
  longint egress_cells [STREAMS];
  longint egress_holes [STREAMS];
  longint egress_late [STREAMS];
  int latency_max [5];
  int latency_min [5];
  longint latency_count [5];
  int lateness_max;
  longint last_release_cycle [SLICES][LOCAL_FLOWS];

  // releases in egress order, kept while logging is on
  bit log_releases = 0;
  release_record_t release_log [$];

  // copies judged at the slice ports, kept while logging is on
  bit log_copies = 0;
  judged_copy_t copy_log [$];

  // egress cycles of the holes of one flow
  int watch_stream = -1;
  int watch_flow = -1;
  longint watch_holes [$];

  // first-word cycles, schedule slots and deadlines of the releases of one stream
  int spacing_stream = -1;
  longint spacing_cycles [$];
  longint spacing_slots [$];
  longint spacing_deadlines [$];

  initial begin
    void'($value$plusargs("trace_stream=%d", trace_stream));
    crc_build_tables();
    for (int s = 0; s < SLICES; s++) begin
      model[s] = new(s);
      slice_up[s] = 0;
      slice_seen_low[s] = 0;
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        overdue_reported[s][f] = 0;
        last_release_cycle[s][f] = -1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < PLANE_LANES; l++) begin
        rx_beat[p][l] = 0;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      eg_word[s] = 0;
      eg_held[s] = 0;
      egress_cells[s] = 0;
      egress_holes[s] = 0;
      egress_late[s] = 0;
    end
    in_reset = 1;
    rst_previous = 0;
    reset_assert_cycle = 0;
    clear_latency();
  end

  function automatic void fail(string message);
    errors++;
    if (error_prints < 60) begin
      $display("BENCH ERROR %0d: %s", cycle, message);
      error_prints++;
    end
  endfunction

  function automatic void clear_latency();
    for (int b = 0; b < 5; b++) begin
      latency_max[b] = -1000000;
      latency_min[b] = 1000000;
      latency_count[b] = 0;
    end
    lateness_max = -1000000;
  endfunction

  function automatic longint total_cells();
    longint total;
    total = 0;
    for (int s = 0; s < STREAMS; s++) begin
      total += egress_cells[s];
    end
    return total;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += model[s].outstanding();
    end
    return total;
  endfunction

  // report every release the model still expects
  function automatic void check_drained(string label);
    int shown;
    shown = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        if (model[s].expected[f].size() > 0) begin
          if (shown < 8) begin
            fail($sformatf("%s: slice %0d flow %0d still expects %0d releases from seq %0d (%s)", label, s, f,
                           model[s].expected[f].size(), model[s].expected[f][0].seq,
                           model[s].expected[f][0].kind.name()));
          end else begin
            errors++;
          end
          shown++;
        end
      end
      if (model[s].queue.size() > 0 || model[s].late_count > 0) begin
        fail($sformatf("%s: slice %0d model still holds %0d descriptors and %0d late entries", label, s,
                       model[s].queue.size(), model[s].late_count));
      end
    end
  endfunction

  // monitor one lane of one plane
  function automatic void monitor_lane(int plane, int lane, bit link, bit valid, bit start, bit [63:0] data);
    int slice;
    slice = lane / LANES;
    if (!link || !slice_up[slice]) begin
      rx_beat[plane][lane] = 0;
      return;
    end
    if (!valid) begin
      return;
    end
    if (start) begin
      // a start inside a cell cuts it short, which makes it a bad copy
      if (rx_beat[plane][lane] > 0) begin
        model[slice].judge(rx_header[plane][lane], rx_payload[plane][lane], 1'b0, cycle);
      end
      rx_header[plane][lane] = data;
      rx_crc[plane][lane] = 32'hFFFFFFFF;
      rx_beat[plane][lane] = 1;
    end else if (rx_beat[plane][lane] > 0) begin
      rx_payload[plane][lane][64*(rx_beat[plane][lane] - 1) +: 64] = data;
      rx_crc[plane][lane] = crc_beat(rx_crc[plane][lane], data);
      rx_beat[plane][lane]++;
      if (rx_beat[plane][lane] > CELL_BEATS) begin
        rx_beat[plane][lane] = 0;
        model[slice].judge(rx_header[plane][lane], rx_payload[plane][lane],
                           (rx_crc[plane][lane] ^ 32'hFFFFFFFF) == rx_header[plane][lane][31:0], cycle);
        if (log_copies) begin
          copy_log.push_back('{cycle, plane, lane, rx_header[plane][lane][57:48], rx_header[plane][lane][47:32],
                               model[slice].judgement});
        end
      end
    end
  endfunction

  // compare one complete egress cell with the model
  function automatic void check_cell(int stream);
    bit [63:0] header;
    bit [7:0] flow;
    bit [15:0] seq;
    payload_t payload;
    payload_t wanted;
    expected_release_t entry;
    int latency;
    int lateness;
    int limit;
    header = eg_cell_header[stream];
    payload = eg_payload[stream];
    flow = header[55:48];
    seq = header[47:32];
    egress_cells[stream]++;

    if (header[63:58] != 0) begin
      fail($sformatf("stream %0d: header bits [63:58] are 0x%0h", stream, header[63:58]));
    end
    if (header[57:56] != 2'(stream)) begin
      fail($sformatf("stream %0d: header flow 0x%03h belongs to slice %0d", stream, header[57:48], header[57:56]));
      return;
    end
    if (header[31:0] != crc_payload(payload)) begin
      fail($sformatf("stream %0d flow %0d seq %0d: header CRC 0x%08h, payload gives 0x%08h", stream, flow, seq,
                     header[31:0], crc_payload(payload)));
    end
    if (model[stream].expected[flow].size() == 0) begin
      if (log_releases) begin
        release_record_t record;
        record.stream = stream;
        record.flow = flow;
        record.seq = seq;
        record.hole = 0;
        record.payload = payload;
        record.header = header;
        release_log.push_back(record);
      end
      fail($sformatf("stream %0d flow %0d seq %0d: release the model does not expect", stream, flow, seq));
      return;
    end
    entry = model[stream].expected[flow].pop_front();
    if (stream == spacing_stream) begin
      spacing_cycles.push_back(eg_first_cycle[stream]);
      spacing_slots.push_back(entry.scheduled);
      spacing_deadlines.push_back(entry.deadline);
    end
    last_release_cycle[stream][flow] = cycle;
    overdue_reported[stream][flow] = 0;
    if (seq != entry.seq) begin
      fail($sformatf("stream %0d flow %0d: released seq %0d, expected %0d (%s)", stream, flow, seq, entry.seq,
                     entry.kind.name()));
    end

    // frame phase advances on every release
    wanted = model[stream].phase_release(flow, entry.seq);

    // log what the design sent, a hole when the payload is the fill pattern
    if (log_releases) begin
      release_record_t record;
      record.stream = stream;
      record.flow = flow;
      record.seq = seq;
      record.hole = payload == wanted;
      record.payload = payload;
      record.header = header;
      release_log.push_back(record);
    end
    if (entry.kind == RELEASE_HOLE) begin
      egress_holes[stream]++;
      if (stream == watch_stream && int'(flow) == watch_flow) begin
        watch_holes.push_back(eg_first_cycle[stream]);
      end
    end else begin
      wanted = entry.payload;
    end
    if (entry.kind == RELEASE_LATE) begin
      egress_late[stream]++;
    end
    if (payload != wanted) begin
      int byte_index;
      byte_index = 0;
      while (byte_index < CELL_BYTES && payload[8*byte_index +: 8] == wanted[8*byte_index +: 8]) begin
        byte_index++;
      end
      fail($sformatf("stream %0d flow %0d seq %0d (%s): payload byte %0d is 0x%02h, expected 0x%02h", stream,
                     flow, seq, entry.kind.name(), byte_index, payload[8*byte_index +: 8],
                     wanted[8*byte_index +: 8]));
    end

    if (stream == trace_stream) begin
      $display("trace %0d: stream %0d flow %0d seq %0d %s first word %0d, deadline %0d, slot %0d", cycle, stream, flow,
               seq, entry.kind.name(), eg_first_cycle[stream], entry.deadline, entry.scheduled);
    end

    // timing against the deadline and the release schedule, seen from the top port
    latency = int'(eg_first_cycle[stream] - entry.deadline);
    lateness = int'(eg_first_cycle[stream] - entry.scheduled);
    limit = input_cycles + RELEASE_LIMIT + contention_allowance;
    if (entry.timed && timing_checks) begin
      if (entry.kind == RELEASE_HEAD) begin
        int bin;
        bin = entry.batch > 4 ? 4 : entry.batch;
        if (latency > latency_max[bin]) latency_max[bin] = latency;
        if (latency < latency_min[bin]) latency_min[bin] = latency;
        latency_count[bin]++;
        if (latency > lateness_max) lateness_max = latency;
        if (latency < 1) begin
          fail($sformatf("stream %0d flow %0d seq %0d left %0d cycles before its deadline", stream, flow, seq,
                         1 - latency));
        end
      end else if (latency < 1 - HOLE_LEAD_CYCLES) begin
        fail($sformatf("stream %0d flow %0d seq %0d (%s) left %0d cycles before its head's deadline", stream, flow,
                       seq, entry.kind.name(), -latency));
      end
      if (entry.kind != RELEASE_HEAD) begin
        limit += RELEASE_SPACING;
      end
      if (lateness > limit) begin
        fail($sformatf("stream %0d flow %0d seq %0d (%s): first word %0d cycles after its slot in the release schedule (deadline + %0d), limit %0d",
                       stream, flow, seq, entry.kind.name(), lateness, int'(entry.scheduled - entry.deadline), limit));
      end
    end
  endfunction

  // take one cycle of an egress stream
  function automatic void monitor_egress(int stream, bit valid, bit ready, bit last, bit [255:0] data,
                                         bit [63:0] header);
    if (eg_held[stream]) begin
      if (!valid) begin
        fail($sformatf("stream %0d: eg_valid fell before eg_ready", stream));
      end else if (data != eg_held_data[stream] || last != eg_held_last[stream]
                   || (eg_word[stream] == 0 && header != eg_held_header[stream])) begin
        fail($sformatf("stream %0d: egress word changed while eg_ready was low", stream));
      end
    end
    if (!valid) begin
      eg_held[stream] = 0;
      return;
    end
    if (eg_word[stream] == 0 && !eg_held[stream]) begin
      eg_first_cycle[stream] = cycle;
    end
    if (!ready) begin
      eg_held[stream] = 1;
      eg_held_data[stream] = data;
      eg_held_header[stream] = header;
      eg_held_last[stream] = last;
      return;
    end
    eg_held[stream] = 0;
    if (last != (eg_word[stream] == CELL_WORDS - 1)) begin
      fail($sformatf("stream %0d: eg_last is %0d on word %0d", stream, last, eg_word[stream]));
    end
    eg_payload[stream][256*eg_word[stream] +: 256] = data;
    if (eg_word[stream] == 0) begin
      eg_cell_header[stream] = header;
    end
    eg_word[stream]++;
    if (eg_word[stream] == CELL_WORDS) begin
      eg_word[stream] = 0;
      check_cell(stream);
    end
  endfunction

  // flag flows whose next release is far overdue
  function automatic void scan_overdue();
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        if (model[s].expected[f].size() > 0 && !overdue_reported[s][f]
            && cycle > model[s].expected[f][0].deadline + overdue_cycles) begin
          overdue_reported[s][f] = 1;
          fail($sformatf("slice %0d flow %0d: seq %0d (%s) is %0d cycles past its deadline and has not left", s, f,
                         model[s].expected[f][0].seq, model[s].expected[f][0].kind.name(),
                         cycle - model[s].expected[f][0].deadline));
        end
      end
    end
  endfunction

  // a core reset wipes the model and the egress assembly
  function automatic void enter_reset();
    in_reset = 1;
    reset_assert_cycle = cycle;
    for (int s = 0; s < SLICES; s++) begin
      model[s].reset();
      slice_up[s] = 0;
      slice_seen_low[s] = 0;
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        overdue_reported[s][f] = 0;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      eg_word[s] = 0;
      eg_held[s] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < PLANE_LANES; l++) begin
        rx_beat[p][l] = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit all_up;
    bit any_low;

    // reset entry and exit
    if (!rst_core_n && rst_previous) begin
      enter_reset();
    end
    rst_previous = rst_core_n;
    if (!rst_core_n && cycle >= reset_assert_cycle + reset_entry_cycles) begin
      if (eg_valid != 0) begin
        fail($sformatf("eg_valid 0x%0h during the core reset", eg_valid));
      end
      if ((pa_link | pb_link) != 0) begin
        fail("a lane link is high during the core reset");
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      all_up = rst_core_n && (&pa_link[s*LANES +: LANES]) && (&pb_link[s*LANES +: LANES]);
      any_low = !((&pa_link[s*LANES +: LANES]) && (&pb_link[s*LANES +: LANES]));
      if (any_low) begin
        slice_seen_low[s] = 1;
      end
      if (!slice_up[s] && slice_seen_low[s] && all_up) begin
        slice_up[s] = 1;
      end
      if (slice_up[s] && any_low) begin
        fail($sformatf("slice %0d: a link fell without a core reset", s));
        slice_up[s] = 0;
      end
    end
    if (rst_core_n && in_reset && slice_up[0] && slice_up[1] && slice_up[2] && slice_up[3]) begin
      in_reset = 0;
    end

    // lanes, then releases that fall due, then egress
    for (int l = 0; l < PLANE_LANES; l++) begin
      monitor_lane(0, l, pa_link[l], pa_valid[l], pa_start[l], pa_data[64*l +: 64]);
      monitor_lane(1, l, pb_link[l], pb_valid[l], pb_start[l], pb_data[64*l +: 64]);
    end
    for (int s = 0; s < SLICES; s++) begin
      model[s].step(cycle);
    end
    if (!(in_reset && cycle < reset_assert_cycle + reset_entry_cycles) && rst_core_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        monitor_egress(s, eg_valid[s], eg_ready[s], eg_last[s], eg_data[256*s +: 256], eg_header[64*s +: 64]);
      end
    end
    if (cycle % 256 == 0) begin
      scan_overdue();
    end
  end

endmodule
