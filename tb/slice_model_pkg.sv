// Merge and release rules of one slice and its egress stream

package slice_model_pkg;

import harderwijk_pkg::*;
import harderwijk_tb_pkg::*;

class slice_model;

  typedef struct {
    bit [7:0] flow;
    bit [15:0] seq;
    longint deadline;
    longint latest;
    payload_t payload;
    bit timed;
    bit jump;
  } descriptor_t;

  int slice;
  int delay;
  int delay_floor;
  int delay_ceiling;
  bit delay_uncertain;

  // A rebase sets E this many numbers back, as far as the slower plane can trail.
  localparam int REBASE_BACK = SKEW_LIMIT_CYCLES / CELL_PERIOD;

  // flow state, arrived positions indexed by sequence modulo the window
  bit flow_open [LOCAL_FLOWS];
  bit flow_closing [LOCAL_FLOWS];
  bit [15:0] flow_next [LOCAL_FLOWS];
  bit [63:0] flow_arrived [LOCAL_FLOWS];

  // The filter's window base runs ahead of E after a slide or a rebase over waiting cells, and the
  // rebase gap waits for the rebasing cell's walk.
  bit [15:0] flow_base [LOCAL_FLOWS];
  bit [15:0] flow_gap [LOCAL_FLOWS];

  descriptor_t queue [$];
  payload_t late_payload [bit [23:0]];
  int late_count;

  // Free a late entry at its own release or drop slot, not at the start of the walk. The filter
  // decides a copy 4 cycles after its last beat and sees a release 2 cycles after its slot, so an
  // entry counts as free for copies whose last beat is at most LATE_FREE_LEAD cycles before the slot.
  localparam int LATE_FREE_LEAD = 2;
  longint late_leaving [$];

  int close_flow;
  int close_remaining;

  // earliest cycle the release engine is free again, at one release per RELEASE_SPACING cycles
  longint server_free;

  // A walking head's advance is granted in its commit cycle, ahead of copies, and a copy reaches the
  // arbiter 2 cycles after its last beat. Commit it 3 cycles early, so that copies ending 2 cycles
  // before the commit or later are judged against the new E, as in the filter.
  localparam int ADVANCE_LEAD = 3;

  // engine cycles spent on a jump taken off the queue
  localparam int JUMP_CYCLES = 1;

  expected_release_t expected [LOCAL_FLOWS][$];

  bit [31:0] counters [SLICE_COUNTERS];

  // decision on the last copy judged, and the walking commits while logging is on
  judgement_t judgement;
  bit log_advances;
  advance_record_t advance_log [$];

  // assembler side, counted since the last mark
  bit [31:0] fills [LOCAL_FLOWS];
  bit [31:0] losses [LOCAL_FLOWS];
  int loss_events;

  // frame phase of each flow
  int phase_offset [LOCAL_FLOWS];
  int phase_frame [LOCAL_FLOWS];
  bit phase_top [LOCAL_FLOWS];

  function new(int index);
    slice = index;
    reset();
  endfunction

  // clear what a core reset clears, the assembler's tables included
  function void reset();
    for (int f = 0; f < LOCAL_FLOWS; f++) begin
      phase_offset[f] = 0;
      phase_frame[f] = 0;
      phase_top[f] = 0;
      fills[f] = 0;
      losses[f] = 0;
    end
    loss_events = 0;
    delay = DELAY_RESET;
    delay_floor = DELAY_RESET;
    delay_ceiling = DELAY_RESET;
    delay_uncertain = 0;
    for (int f = 0; f < LOCAL_FLOWS; f++) begin
      flow_open[f] = 0;
      flow_closing[f] = 0;
      flow_next[f] = 0;
      flow_base[f] = 0;
      flow_gap[f] = 0;
      flow_arrived[f] = 0;
      expected[f].delete();
    end
    queue.delete();
    late_payload.delete();
    late_count = 0;
    late_leaving.delete();
    close_flow = -1;
    close_remaining = 0;
    server_free = 0;
    advance_log.delete();
    for (int c = 0; c < SLICE_COUNTERS; c++) begin
      counters[c] = 0;
    end
  endfunction

  // Start a DELAY write. Arrivals until its end are released from the earlier deadline, hold the
  // release schedule until the later one, and are not timed.
  function void delay_write_begin(int value);
    int clamped;
    clamped = value < DELAY_MIN ? DELAY_MIN : (value > DELAY_MAX ? DELAY_MAX : value);
    delay_floor = clamped < delay ? clamped : delay;
    delay_ceiling = clamped > delay ? clamped : delay;
    delay = clamped;
    delay_uncertain = 1;
  endfunction

  function void delay_write_end();
    delay_floor = delay;
    delay_ceiling = delay;
    delay_uncertain = 0;
  endfunction

  // count the late entries still taken for a copy judged now
  function int late_taken(longint now);
    while (late_leaving.size() > 0 && late_leaving[0] <= now + LATE_FREE_LEAD) begin
      void'(late_leaving.pop_front());
    end
    return late_count + late_leaving.size();
  endfunction

  // hold a late entry until its release or drop slot
  function void late_leave(longint slot);
    int index;
    index = late_leaving.size();
    while (index > 0 && late_leaving[index - 1] > slot) begin
      index--;
    end
    late_leaving.insert(index, slot);
  endfunction

  function bit arrived(bit [7:0] flow, bit [15:0] seq);
    return flow_arrived[flow][seq[5:0]];
  endfunction

  // arrived positions relative to the window base: bit k is number W + k
  function bit [63:0] window_bits(bit [7:0] flow);
    bit [63:0] bits;
    bits = flow_arrived[flow];
    return (bits >> flow_base[flow][5:0]) | (bits << (7'd64 - {1'b0, flow_base[flow][5:0]}));
  endfunction

  function void open_at(bit [7:0] flow, bit [15:0] seq, bit [15:0] base, bit [15:0] gap);
    flow_open[flow] = 1;
    flow_next[flow] = base;
    flow_base[flow] = base;
    flow_gap[flow] = gap;
    flow_arrived[flow] = 0;
    flow_arrived[flow][seq[5:0]] = 1;
  endfunction

  // Clear a number's arrival when it leaves. A number behind the window base has no position of its
  // own any more, since a slide or a rebase passed it, so leave that position to its new number.
  function void forget(bit [7:0] flow, bit [15:0] seq);
    if (16'(seq - flow_base[flow]) < WINDOW) begin
      flow_arrived[flow][seq[5:0]] = 0;
    end
  endfunction

  function void enqueue(bit [7:0] flow, bit [15:0] seq, payload_t payload, longint now, bit jump = 0);
    descriptor_t entry;
    entry.flow = flow;
    entry.seq = seq;
    entry.deadline = now + delay_floor;
    entry.latest = now + delay_ceiling;
    entry.payload = payload;
    entry.timed = !delay_uncertain;
    entry.jump = jump;
    queue.push_back(entry);
    counters[COUNT_KEPT]++;
  endfunction

  // judge a complete copy seen at the top port
  function void judge(bit [63:0] header, payload_t payload, bit crc_good, longint now);
    bit [9:0] flow_field;
    bit [7:0] flow;
    bit [15:0] seq;
    bit [15:0] distance;
    bit [63:0] relative;
    flow_field = header[57:48];
    flow = flow_field[7:0];
    seq = header[47:32];

    // bad copies only count a loss
    if (!crc_good) begin
      judgement = JUDGED_BAD_CRC;
      counters[COUNT_BAD_CRC]++;
      losses[flow]++;
      loss_events++;
      return;
    end

    if (flow_field[9:8] != 2'(slice)) begin
      judgement = JUDGED_SLICE_DISCARD;
      counters[COUNT_SLICE_DISCARDS]++;
      return;
    end

    if (flow_closing[flow]) begin
      judgement = JUDGED_CLOSED_DISCARD;
      counters[COUNT_CLOSED_DISCARDS]++;
      return;
    end

    // first copy of a closed flow
    if (!flow_open[flow]) begin
      judgement = JUDGED_OPENED;
      open_at(flow, seq, seq, 0);
      enqueue(flow, seq, payload, now);
      return;
    end

    distance = seq - flow_base[flow];
    relative = window_bits(flow);
    if (distance < WINDOW) begin
      if (arrived(flow, seq)) begin
        judgement = JUDGED_DUPLICATE;
        counters[COUNT_DUPLICATES]++;
        return;
      end
      flow_arrived[flow][seq[5:0]] = 1;
      if ((relative >> (distance + 1)) != 0) begin
        // The store is full when every entry is taken, the copy decided a cycle earlier included.
        if (late_taken(now) >= LATE_ENTRIES) begin
          judgement = JUDGED_LATE_OVERFLOW;
          counters[COUNT_LATE_OVERFLOW]++;
        end else begin
          judgement = JUDGED_LATE;
          late_payload[{flow, seq}] = payload;
          late_count++;
          counters[COUNT_KEPT]++;
        end
      end else begin
        judgement = JUDGED_QUEUED;
        enqueue(flow, seq, payload, now);
      end
      return;
    end

    // Rebase when nothing of the flow waits. E goes to seq - 12, so that the slower plane's copies of
    // the last numbers before seq are still kept, and the rest of a gap up to the limit leaves as holes.
    if (distance < 16'h8000 && relative == 0) begin
      bit [15:0] base;
      judgement = JUDGED_REBASED;
      counters[COUNT_REBASES]++;
      base = seq - 16'(REBASE_BACK);
      open_at(flow, seq, base, distance <= REBASE_HOLES_MAX ? base - flow_base[flow] : 16'd0);
      enqueue(flow, seq, payload, now);
      return;
    end

    // Slide the base to seq - 63 while seq - 64 or a later number has arrived. The cells of arrived
    // numbers that it passes still wait and leave late, and their positions go to the numbers 64 on.
    if (distance <= 2 * WINDOW - 1 && (relative >> (distance - WINDOW)) != 0) begin
      judgement = JUDGED_SLID;
      for (bit [15:0] passed = flow_base[flow]; passed != seq - 16'(WINDOW - 1); passed++) begin
        flow_arrived[flow][passed[5:0]] = 0;
      end
      flow_base[flow] = seq - 16'(WINDOW - 1);
      flow_arrived[flow][seq[5:0]] = 1;
      enqueue(flow, seq, payload, now);
      return;
    end

    // Rebase over waiting cells at any distance. Only the window base moves, and the copy is queued
    // behind a jump, which the engine takes once the cells before it have left.
    if (distance < 16'h8000) begin
      judgement = JUDGED_REBASED;
      counters[COUNT_REBASES]++;
      flow_base[flow] = seq - 16'(REBASE_BACK);
      flow_arrived[flow] = 0;
      flow_arrived[flow][seq[5:0]] = 1;
      enqueue(flow, seq, payload, now, 1);
      return;
    end

    judgement = JUDGED_WINDOW_DISCARD;
    counters[COUNT_WINDOW_DISCARDS]++;
  endfunction

  function void push_expected(bit [7:0] flow, bit [15:0] seq, release_kind_t kind, payload_t payload,
                              longint deadline, longint latest, int batch, bit timed, bit jump = 0);
    expected_release_t entry;
    longint earliest;
    int search;
    earliest = kind == RELEASE_HEAD ? latest : latest - HOLE_LEAD_CYCLES;

    // The walk's first late-store search takes a cycle of its own. A jump ahead of the head holds the
    // engine's next-head stage for one more.
    search = jump ? 1 + JUMP_CYCLES : 1;
    if (kind != RELEASE_HEAD && batch == 0 && earliest < server_free + search) begin
      earliest = server_free + search;
    end
    entry.scheduled = earliest > server_free ? earliest : server_free;
    server_free = entry.scheduled + RELEASE_SPACING;
    entry.seq = seq;
    entry.kind = kind;
    entry.payload = payload;
    entry.deadline = deadline;
    entry.batch = batch;
    entry.timed = timed;
    expected[flow].push_back(entry);
  endfunction

  function void drop_late_of(bit [7:0] flow, bit all, longint slot);
    bit [23:0] keys [$];
    foreach (late_payload[key]) begin
      if (key[23:16] == flow) begin
        bit [15:0] behind;
        behind = key[15:0] - flow_next[flow];
        if (all || behind >= 16'h8000) begin
          keys.push_back(key);
        end
      end
    end
    foreach (keys[i]) begin
      late_payload.delete(keys[i]);
      late_count--;
      if (!all) begin
        late_leave(slot);
      end
    end
  endfunction

  function void pop_head();
    void'(queue.pop_front());
    if (close_flow >= 0) begin
      close_remaining--;
      if (close_remaining <= 0) begin
        finish_close();
      end
    end
  endfunction

  function void finish_close();
    flow_closing[close_flow] = 0;
    flow_open[close_flow] = 0;
    close_flow = -1;
  endfunction

  // serve descriptor heads that are due, as the release engine does from deadline - HOLE_LEAD_CYCLES
  function void step(longint now);
    while (queue.size() > 0) begin
      descriptor_t head;
      int ahead;
      bit [15:0] seq;
      int batch;
      head = queue[0];

      if (flow_closing[head.flow] || !flow_open[head.flow]) begin
        pop_head();
        continue;
      end
      // A queued head reads as 0 to 127 ahead of E. Behind a jump E stands one past the newest cell
      // queued before it, and a head more than 255 ahead walks only its last 12 numbers.
      if (head.jump) begin
        ahead = int'(16'(head.seq - flow_next[head.flow]));
        if (ahead > REBASE_HOLES_MAX) begin
          ahead = REBASE_BACK;
        end
      end else begin
        ahead = int'(7'(head.seq[6:0] - flow_next[head.flow][6:0]));
      end
      if (now < head.deadline - HOLE_LEAD_CYCLES - (ahead > 0 || flow_gap[head.flow] != 0 ? ADVANCE_LEAD : 0)) begin
        break;
      end

      // the cell that rebased its flow walks the gap as well
      ahead += int'(flow_gap[head.flow]);
      seq = head.jump ? head.seq - 16'(ahead) : flow_next[head.flow] - flow_gap[head.flow];

      if (log_advances && ahead > 0) begin
        advance_log.push_back('{head.deadline - HOLE_LEAD_CYCLES, head.flow, head.seq, server_free});
      end

      // missing numbers leave first, from the late store or as holes
      batch = 0;
      for (int k = 0; k < ahead; k++) begin
        if (late_payload.exists({head.flow, seq})) begin
          push_expected(head.flow, seq, RELEASE_LATE, late_payload[{head.flow, seq}], head.deadline, head.latest, batch,
                        head.timed, head.jump);
          late_payload.delete({head.flow, seq});
          late_count--;
          late_leave(expected[head.flow][$].scheduled);
        end else begin
          push_expected(head.flow, seq, RELEASE_HOLE, '0, head.deadline, head.latest, batch, head.timed, head.jump);
          counters[COUNT_HOLES]++;
          fills[head.flow]++;
        end
        forget(head.flow, seq);
        batch++;
        seq++;
      end
      push_expected(head.flow, seq, RELEASE_HEAD, head.payload, head.deadline, head.latest, batch, head.timed);
      forget(head.flow, seq);
      flow_next[head.flow] = seq + 1;

      // a slide can have moved the base past this head already
      if (16'(seq + 1 - flow_base[head.flow]) < 16'h8000) begin
        flow_base[head.flow] = seq + 1;
      end
      flow_gap[head.flow] = 0;
      drop_late_of(head.flow, 0, expected[head.flow][$].scheduled);
      pop_head();
    end
  endfunction

  // close command; a second one while busy is ignored
  function void close(bit [7:0] flow);
    if (close_flow >= 0) begin
      return;
    end
    flow_closing[flow] = 1;
    close_flow = flow;
    drop_late_of(flow, 1, 0);
    close_remaining = queue.size();
    if (close_remaining == 0) begin
      finish_close();
    end
  endfunction

  function bit close_busy();
    return close_flow >= 0;
  endfunction

  function int outstanding();
    int total;
    total = queue.size() + late_count;
    for (int f = 0; f < LOCAL_FLOWS; f++) begin
      total += expected[f].size();
    end
    return total;
  endfunction

  // frame phase entry as written by a register write
  function void set_phase(bit [7:0] flow, bit [31:0] value);
    phase_offset[flow] = int'(value[13:0]) % FRAME_BYTES;
    phase_frame[flow] = int'(value[21:14]);
    phase_top[flow] = value[22];
  endfunction

  // frame phase entry as the table should hold it now
  function bit [31:0] phase_value(bit [7:0] flow);
    return {9'b0, phase_top[flow], 8'(phase_frame[flow]), 14'(phase_offset[flow])};
  endfunction

  // apply the wrap rule for a release, then give the AIS payload of that number
  function payload_t phase_release(bit [7:0] flow, bit [15:0] seq);
    longint bytes;
    if (phase_top[flow] && !seq[15]) begin
      bytes = longint'(phase_offset[flow]) + longint'(SEQ_SPAN) * CELL_BYTES;
      phase_offset[flow] = int'(bytes % FRAME_BYTES);
      phase_frame[flow] = int'((longint'(phase_frame[flow]) + bytes / FRAME_BYTES) % 256);
    end
    phase_top[flow] = seq[15];
    bytes = longint'(phase_offset[flow]) + longint'(seq) * CELL_BYTES;
    return ais_payload(int'(bytes % FRAME_BYTES), int'((longint'(phase_frame[flow]) + bytes / FRAME_BYTES) % 256));
  endfunction

  function void mark_assembler_counters();
    for (int f = 0; f < LOCAL_FLOWS; f++) begin
      fills[f] = 0;
      losses[f] = 0;
    end
    loss_events = 0;
  endfunction

endclass

endpackage
