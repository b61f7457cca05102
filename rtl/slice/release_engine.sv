// Release engine

module release_engine
  import harderwijk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [TIME_BITS-1:0]                 time_now,
  output logic [TIME_BITS-1:0]                 time_registered,
  input  logic                                 clear_done,

  // descriptor queue head
  input  logic                                 head_valid,
  input  logic [DESC_BITS-1:0]                 head_descriptor,
  output logic                                 head_take,
  input  logic [SLOT_BITS:0]                   queue_write_pointer,

  // flow state writes of every source
  input  logic                                 state_write_valid,
  input  logic [LOCAL_FLOW_BITS-1:0]           state_write_flow,
  input  logic [SEQ_BITS-1:0]                  state_write_next,
  input  logic                                 state_write_open,
  input  logic [GAP_BITS-1:0]                  state_write_gap,

  // own flow state updates
  output logic                                 engine_state_valid,
  input  logic                                 engine_state_ready,
  output logic [LOCAL_FLOW_BITS-1:0]           engine_state_flow,
  output logic [SEQ_BITS-1:0]                  engine_state_next,
  output logic                                 engine_state_open,
  output logic [GAP_BITS-1:0]                  engine_state_gap,

  // E advances through the filter
  output logic                                 advance_valid,
  input  logic                                 advance_ready,
  output logic [LOCAL_FLOW_BITS-1:0]           advance_flow,
  output logic [SEQ_BITS-1:0]                  advance_next,

  // late store search and removal
  output logic [LOCAL_FLOW_BITS-1:0]           late_search_flow,
  output logic [SEQ_BITS-1:0]                  late_search_seq,
  input  logic                                 late_hit,
  input  logic                                 late_hit_ready,
  input  logic [SLOT_BITS-1:0]                 late_hit_slot,
  output logic                                 late_take,
  output logic                                 late_drop_valid,
  output logic [LOCAL_FLOW_BITS-1:0]           late_drop_flow,
  output logic [SEQ_BITS-1:0]                  late_drop_next,

  // close command
  input  logic                                 close_valid,
  input  logic [LOCAL_FLOW_BITS-1:0]           close_flow,
  output logic                                 close_busy,
  output logic [LOCAL_FLOW_BITS-1:0]           closing_flow,

  // flow state register reads
  input  logic                                 state_read_request,
  input  logic [LOCAL_FLOW_BITS-1:0]           state_read_flow,
  output logic                                 state_read_done,
  output logic [17:0]                          state_read_data,

  // releases
  output logic                                 rel_cell_valid,
  output logic                                 rel_hole,
  output logic [LOCAL_FLOW_BITS-1:0]           rel_flow,
  output logic [SEQ_BITS-1:0]                  rel_seq,
  input  logic                                 rel_credit,
  output logic                                 read_valid,
  output logic [SLOT_BITS-1:0]                 read_slot,

  // freed slots
  output logic                                 free_valid,
  output logic [SLOT_BITS-1:0]                 free_slot,

  // counter events
  output logic                                 event_hole
);

  localparam int SPACING = 4;
  localparam int CREDIT_BITS = $clog2(REL_CREDITS + 1);
  localparam int AGE_MARKS = 8;
  localparam int AGE_PERIOD_BITS = 7;
  localparam int SKEW_CELLS = SKEW_LIMIT_CYCLES / (CELL_BEATS + 1);

  // Register time and credit returns on entry, because both arrive late from the top. The sampled
  // time trails time_now by one cycle, so the head keeps its deadline less one. The filter takes the
  // whole registered time from here.
  logic [DEADLINE_BITS-1:0]    time_sampled;
  logic                        credit_returned;

  always_ff @(posedge clk) begin
    time_registered <= time_now;
  end

  assign time_sampled = time_registered[DEADLINE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= rel_credit;
    end
  end

  // flow state memory
  logic                        fetch_request;
  logic [LOCAL_FLOW_BITS-1:0]  fetch_flow;
  logic                        fetch_issued;
  logic                        fetch_done;
  logic [SEQ_BITS-1:0]         fetch_next;
  logic                        fetch_open;
  logic [GAP_BITS-1:0]         fetch_gap;
  logic                        register_request;
  logic                        register_issued;
  logic                        register_done;
  logic [SEQ_BITS-1:0]         register_next;
  logic                        register_open;

  flow_state u_flow_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (state_write_valid),
    .write_flow       (state_write_flow),
    .write_next       (state_write_next),
    .write_open       (state_write_open),
    .write_gap        (state_write_gap),
    .fetch_request    (fetch_request),
    .fetch_flow       (fetch_flow),
    .fetch_issued     (fetch_issued),
    .fetch_done       (fetch_done),
    .fetch_next       (fetch_next),
    .fetch_open       (fetch_open),
    .fetch_gap        (fetch_gap),
    .register_request (register_request),
    .register_flow    (state_read_flow),
    .register_issued  (register_issued),
    .register_done    (register_done),
    .register_next    (register_next),
    .register_open    (register_open)
  );

  // head commit and its E advance
  logic                        commit;
  logic                        walking;
  logic                        advance_busy;
  logic                        advance_ahead;
  logic [2:0]                  advance_wait;
  logic [LOCAL_FLOW_BITS-1:0]  advance_wait_flow [2];

  // own flow state writes: E past a head that has no numbers to walk or to a jump, then the end of a close
  logic                        direct_pending;
  logic [LOCAL_FLOW_BITS-1:0]  direct_flow;
  logic [SEQ_BITS-1:0]         direct_next;
  logic [GAP_BITS-1:0]         direct_gap;
  logic                        close_write_pending;
  logic                        direct_accepted;
  logic                        close_write_accepted;

  assign engine_state_valid = direct_pending || close_write_pending;
  assign engine_state_flow = direct_pending ? direct_flow : closing_flow;
  assign engine_state_next = direct_pending ? direct_next : '0;
  assign engine_state_open = direct_pending;
  assign engine_state_gap = direct_pending ? direct_gap : '0;
  assign direct_accepted = direct_pending && engine_state_ready;
  assign close_write_accepted = close_write_pending && !direct_pending && engine_state_ready;

  // next head: take it from the queue and fetch its flow state
  logic                        next_valid;
  logic                        next_fetch_wait;
  logic                        next_fetched;
  logic [DESC_BITS-1:0]        next_descriptor;
  logic [DEADLINE_BITS-1:0]    next_deadline;
  logic [LOCAL_FLOW_BITS-1:0]  next_flow;
  logic [SLOT_BITS-1:0]        next_slot;
  logic [DESC_SEQ_BITS-1:0]    next_seq_low;
  logic [SEQ_BITS-1:0]         next_state_next;
  logic                        next_state_open;
  logic [GAP_BITS-1:0]         next_state_gap;
  logic                        next_snoop;
  logic [SEQ_BITS-1:0]         next_live_next;
  logic                        next_live_open;
  logic [GAP_BITS-1:0]         next_live_gap;
  logic                        next_transfer;
  logic                        head_free;
  logic                        next_overdue;
  logic [DEADLINE_BITS-1:0]    next_past_deadline;
  logic                        next_due_now;
  logic                        take_overdue;
  logic                        next_jump;
  logic [SEQ_BITS-1:0]         next_jump_seq;
  logic [SEQ_BITS-1:0]         next_jump_base;
  // verilator lint_off UNUSEDSIGNAL
  logic [SEQ_BITS-1:0]         next_jump_span;
  // verilator lint_on UNUSEDSIGNAL
  logic [SEQ_BITS-1:0]         next_jump_gap;
  logic                        jump_done;
  logic                        jump_write;
  logic                        head_load;

  // unpack the descriptor
  assign next_deadline = next_descriptor[DEADLINE_BITS-1:0];
  assign next_flow = next_descriptor[DEADLINE_BITS +: LOCAL_FLOW_BITS];
  assign next_slot = next_descriptor[DEADLINE_BITS + LOCAL_FLOW_BITS +: SLOT_BITS];
  assign next_seq_low = next_descriptor[DESC_BITS-1 -: DESC_SEQ_BITS];

  // A jump carries the whole number s of the copy behind it. It is taken once the flow's earlier cells
  // have left, so E is then one past the newest of them. It moves E to s - 12, with the numbers from E on
  // as the rebase gap if s lies at most 255 past E, and leaves E where it is if E is already past s - 12.
  assign next_jump = next_slot == SLOT_BITS'(JUMP_SLOT);
  assign next_jump_seq = {next_deadline[SEQ_BITS-DESC_SEQ_BITS-1:0], next_seq_low};
  assign next_jump_base = next_jump_seq - SEQ_BITS'(SKEW_CELLS);
  assign next_jump_span = next_jump_seq - next_state_next;
  assign next_jump_gap = next_jump_base - next_state_next;
  assign jump_done = next_transfer && next_jump;
  assign jump_write = jump_done && next_state_open && !next_jump_gap[SEQ_BITS-1];
  assign head_load = next_transfer && !next_jump;

  assign fetch_request = next_valid && !next_fetched && !next_fetch_wait;
  assign fetch_flow = next_flow;

  // follow every flow state write after the fetch
  assign next_snoop = state_write_valid && state_write_flow == next_flow;
  assign next_live_next = next_snoop ? state_write_next : next_state_next;
  assign next_live_open = next_snoop ? state_write_open : next_state_open;
  assign next_live_gap = next_snoop ? state_write_gap : next_state_gap;

  // Hand over in the cycle that a direct E write is accepted, since the snoop then already carries it.
  // A head whose flow has an advance in the filter waits until the filter writes it. A jump waits out a
  // write to its flow, so that it reads the flow state from its register.
  assign next_transfer = head_free && next_valid && next_fetched && (!direct_pending || direct_accepted)
                      && !advance_ahead && !(next_jump && next_snoop);
  assign head_take = head_valid && (!next_valid || next_transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_fetch_wait <= 1'b0;
      next_fetched <= 1'b0;
    end else begin
      if (head_take) begin
        next_valid <= 1'b1;
        next_fetched <= 1'b0;
      end else if (next_transfer) begin
        next_valid <= 1'b0;
        next_fetched <= 1'b0;
      end else if (fetch_done) begin
        next_fetched <= 1'b1;
      end
      next_fetch_wait <= fetch_issued;
    end
  end

  // Test the next head a cycle after the exact deadline, so that its flag never runs ahead of the
  // head's own test.
  assign next_past_deadline = time_sampled - next_deadline;
  assign next_due_now = !next_past_deadline[DEADLINE_BITS-1];

  // Keep the flag set until the head leaves, because the 11-bit test reads a head that is 1,024 or
  // more cycles late as early.
  always_ff @(posedge clk) begin
    if (head_take) begin
      next_overdue <= take_overdue;
    end else begin
      next_overdue <= next_overdue || next_due_now;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      next_descriptor <= head_descriptor;
    end
    if (fetch_done) begin
      next_state_next <= fetch_next;
      next_state_open <= fetch_open;
      next_state_gap <= fetch_gap;
    end else begin
      next_state_next <= next_live_next;
      next_state_open <= next_live_open;
      next_state_gap <= next_live_gap;
    end
  end

  // queue age marks
  logic [SLOT_BITS:0]          taken_pointer;
  logic [SLOT_BITS:0]          mark_pointer [AGE_MARKS];
  logic [AGE_MARKS-1:0]        mark_waiting;
  logic [AGE_MARKS-1:0]        mark_open;
  logic                        mark_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_pointer <= '0;
    end else if (head_take) begin
      taken_pointer <= taken_pointer + 1'b1;
    end
  end

  // A mark stays open while entries queued before it are still to be taken.
  always_comb begin
    for (int i = 0; i < AGE_MARKS; i++) begin
      mark_open[i] = mark_waiting[i] && taken_pointer != mark_pointer[i];
    end
  end

  // Note the write pointer every 128 cycles. The oldest of eight marks is 897 to 1,024 cycles old, so
  // an entry taken while it is open was queued more than 896 cycles ago and is past its deadline.
  assign mark_now = time_sampled[AGE_PERIOD_BITS-1:0] == '0;
  assign take_overdue = mark_open[AGE_MARKS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_waiting <= '0;
    end else if (mark_now) begin
      mark_waiting <= {mark_open[AGE_MARKS-2:0], taken_pointer != queue_write_pointer};
    end else begin
      mark_waiting <= mark_open;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_now) begin
      mark_pointer[0] <= queue_write_pointer;
      for (int i = 1; i < AGE_MARKS; i++) begin
        mark_pointer[i] <= mark_pointer[i-1];
      end
    end
  end

  // active head
  logic                        head_valid_q;
  logic                        head_prepared;
  logic [LOCAL_FLOW_BITS-1:0]  head_flow;
  logic [SLOT_BITS-1:0]        head_slot;
  logic [DEADLINE_BITS-1:0]    head_due_at;
  logic [DEADLINE_BITS-1:0]    head_hole_start;
  logic [DESC_SEQ_BITS-1:0]    head_seq_low;
  logic [SEQ_BITS-1:0]         head_next;
  logic                        head_open;
  logic [GAP_BITS-1:0]         head_gap;
  logic [SEQ_BITS-1:0]         head_seq;
  logic [SEQ_BITS-1:0]         head_after;
  logic [SEQ_BITS-1:0]         head_current;
  logic [GAP_BITS-1:0]         head_holes;
  logic                        head_drop;
  logic                        head_committed;
  logic                        head_snoop;
  logic                        head_due_seen;
  logic                        head_hole_seen;

  // Ignore flow state writes once the head has moved E past itself, since its own advance and a
  // later rebase would otherwise rebuild it as behind.
  assign head_free = !head_valid_q;
  assign head_snoop = state_write_valid && state_write_flow == head_flow && !head_committed;

  // rebuild s from E and the low sequence bits
  logic [DESC_SEQ_BITS-1:0]    seq_offset;

  assign seq_offset = head_seq_low - head_next[DESC_SEQ_BITS-1:0];

  // release conditions
  logic [CREDIT_BITS-1:0]      credits;
  logic [1:0]                  spacing;
  logic                        can_release;
  logic [DEADLINE_BITS-1:0]    past_deadline;
  logic [DEADLINE_BITS-1:0]    past_hole_start;
  logic                        due;
  logic                        hole_time;
  logic                        in_holes;
  logic                        closing_now;
  logic                        closing_now_next;
  logic                        search_valid;
  logic                        acting;
  logic                        action_drop;
  logic                        action_late;
  logic                        action_hole;
  logic                        action_cell;
  logic                        head_done;

  // Spend a returned credit in the cycle it arrives, which keeps the credit loop of a hole with overhead
  // within the 16 cycles that four credits allow at one release in 4 cycles.
  assign can_release = (credits != '0 || credit_returned) && spacing == '0;
  assign past_deadline = time_sampled - head_due_at;
  assign past_hole_start = time_sampled - head_hole_start;
  assign due = head_due_seen || !past_deadline[DEADLINE_BITS-1];
  assign hole_time = head_hole_seen || !past_hole_start[DEADLINE_BITS-1];
  assign in_holes = head_holes != '0;

  assign acting = head_valid_q && head_prepared && !head_snoop;

  // Commit the head at the start of its hole phase by moving E past it. A head with numbers to walk
  // sends its advance through the filter, which clears their positions, and any other head writes E
  // directly. The walk and the cell then go on whatever E does.
  assign walking = acting && !head_drop && !closing_now && (head_committed || (hole_time && !advance_valid));
  assign commit = walking && !head_committed;

  assign action_drop = acting && (head_drop || closing_now);
  assign action_late = walking && in_holes && search_valid && late_hit && late_hit_ready && can_release;
  assign action_hole = walking && in_holes && search_valid && !late_hit && can_release;
  assign action_cell = walking && !in_holes && due && can_release;
  assign head_done = action_drop || action_cell;

  // Compare the head with the closing flow a cycle ahead, to keep the compare off the release path.
  assign closing_now_next = close_busy && closing_flow == (head_load ? next_flow : head_flow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_now <= 1'b0;
    end else begin
      closing_now <= closing_now_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_prepared <= 1'b0;
      head_committed <= 1'b0;
      search_valid <= 1'b0;
    end else begin
      if (head_load || head_done) begin
        head_committed <= 1'b0;
      end else if (commit) begin
        head_committed <= 1'b1;
      end
      if (head_load) begin
        head_valid_q <= 1'b1;
        head_prepared <= 1'b0;
      end else if (head_done) begin
        head_valid_q <= 1'b0;
        head_prepared <= 1'b0;
      end else if (head_snoop) begin
        head_prepared <= 1'b0;
      end else if (head_valid_q) begin
        head_prepared <= 1'b1;
      end
      search_valid <= acting && !action_late && !action_hole && !head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_flow <= next_flow;
      head_slot <= next_slot;
      head_due_at <= next_deadline - 1'b1;
      head_hole_start <= next_deadline - DEADLINE_BITS'(HOLE_LEAD_CYCLES + 1);
      head_seq_low <= next_seq_low;
      head_next <= next_live_next;
      head_open <= next_live_open;
      head_gap <= next_live_gap;
    end else if (head_snoop) begin
      head_next <= state_write_next;
      head_open <= state_write_open;
      head_gap <= state_write_gap;
    end

    // hold due and hole time once seen
    if (head_load) begin
      head_due_seen <= next_overdue || next_due_now;
      head_hole_seen <= next_overdue || next_due_now;
    end else begin
      head_due_seen <= due;
      head_hole_seen <= hole_time;
    end

    // Prepare the full number, the drop decision and the walk. Every head walks the rebase gap behind
    // E and then the numbers from E to itself. A queued head lies 0 to 127 ahead of E, because the filter
    // queues a flow's cells at most 128 apart or puts a jump between them, and a gap is at most 243.
    if (head_valid_q && !head_prepared) begin
      head_seq <= head_next + SEQ_BITS'(seq_offset);
      head_after <= head_next + SEQ_BITS'(seq_offset) + 1'b1;
      head_current <= head_next - SEQ_BITS'(head_gap);
      head_holes <= head_gap + GAP_BITS'(seq_offset);
      head_drop <= !head_open;
    end else if (action_late || action_hole) begin
      head_current <= head_current + 1'b1;
      head_holes <= head_holes - 1'b1;
    end
  end

  // late store search for the number being served
  assign late_search_flow = head_flow;
  assign late_search_seq = head_current;
  assign late_take = action_late;

  // E advance request, held until the filter takes it. The filter writes the flow state three cycles
  // after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
      advance_wait <= '0;
    end else begin
      if (commit && in_holes) begin
        advance_valid <= 1'b1;
      end else if (advance_ready) begin
        advance_valid <= 1'b0;
      end
      advance_wait <= {advance_wait[1:0], advance_valid && advance_ready};
    end
  end

  always_ff @(posedge clk) begin
    advance_wait_flow[0] <= advance_flow;
    advance_wait_flow[1] <= advance_wait_flow[0];
  end

  assign advance_busy = advance_valid || advance_wait != '0;
  assign advance_ahead = (advance_valid && advance_flow == next_flow)
                      || (advance_wait[0] && advance_wait_flow[0] == next_flow)
                      || (advance_wait[1] && advance_wait_flow[1] == next_flow);

  always_ff @(posedge clk) begin
    if (commit && in_holes) begin
      advance_flow <= head_flow;
      advance_next <= head_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_pending <= 1'b0;
    end else if ((commit && !in_holes) || jump_write) begin
      direct_pending <= 1'b1;
    end else if (direct_accepted) begin
      direct_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !in_holes) begin
      direct_flow <= head_flow;
      direct_next <= head_after;
      direct_gap <= '0;
    end else if (jump_write) begin
      direct_flow <= next_flow;
      direct_next <= next_jump_base;
      direct_gap <= next_jump_span[SEQ_BITS-1:GAP_BITS] == '0 ? next_jump_gap[GAP_BITS-1:0] : '0;
    end
  end

  // release outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_cell_valid <= 1'b0;
      rel_hole <= 1'b0;
      read_valid <= 1'b0;
      free_valid <= 1'b0;
      event_hole <= 1'b0;
      late_drop_valid <= 1'b0;
    end else begin
      rel_cell_valid <= action_late || action_hole || action_cell;
      rel_hole <= action_hole;
      read_valid <= action_late || action_cell;
      free_valid <= action_drop || action_late || action_cell;
      event_hole <= action_hole;
      late_drop_valid <= action_cell;
    end
  end

  always_ff @(posedge clk) begin
    rel_flow <= head_flow;
    rel_seq <= action_cell ? head_seq : head_current;
    read_slot <= action_late ? late_hit_slot : head_slot;
    free_slot <= action_late ? late_hit_slot : head_slot;
    late_drop_flow <= head_flow;
    late_drop_next <= head_after;
  end

  // credits and spacing
  logic                        released;

  assign released = action_late || action_hole || action_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(REL_CREDITS);
      spacing <= '0;
    end else begin
      credits <= credits - CREDIT_BITS'(released) + CREDIT_BITS'(credit_returned);
      if (released) begin
        spacing <= 2'(SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // close: mark the flow, record the write pointer, wait until the engine has passed it
  logic [SLOT_BITS:0]          consumed_pointer;
  logic [SLOT_BITS:0]          close_pointer;
  logic [2:0]                  close_settle;
  logic                        close_recorded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed_pointer <= '0;
    end else if (head_done || jump_done) begin
      consumed_pointer <= consumed_pointer + 1'b1;
    end
  end

  // Record the pointer seven cycles after the command, because a copy decided before the mark can still
  // push its descriptor in the cycle after it, and up to four more wait behind a jump's pushes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_busy <= 1'b0;
      close_settle <= '0;
      close_recorded <= 1'b0;
      close_write_pending <= 1'b0;
    end else begin
      if (close_valid && !close_busy) begin
        close_busy <= 1'b1;
        close_settle <= 3'd7;
        close_recorded <= 1'b0;
      end else if (close_settle != '0) begin
        close_settle <= close_settle - 1'b1;
        close_recorded <= close_settle == 3'd1;
      end
      if (close_recorded && !close_write_pending && !direct_pending && !advance_busy
          && consumed_pointer == close_pointer) begin
        close_write_pending <= 1'b1;
        close_recorded <= 1'b0;
      end
      if (close_write_accepted) begin
        close_write_pending <= 1'b0;
        close_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid && !close_busy) begin
      closing_flow <= close_flow;
    end
    if (close_settle == 3'd1) begin
      close_pointer <= queue_write_pointer;
    end
  end

  // flow state register reads
  logic                        register_wait;
  logic                        register_answered;

  assign register_request = state_read_request && !register_wait && !register_answered && clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_wait <= 1'b0;
      register_answered <= 1'b0;
      state_read_done <= 1'b0;
    end else begin
      if (register_issued) begin
        register_wait <= 1'b1;
      end else if (register_done) begin
        register_wait <= 1'b0;
      end
      if (register_done) begin
        register_answered <= 1'b1;
      end else if (!state_read_request) begin
        register_answered <= 1'b0;
      end
      state_read_done <= register_done;
    end
  end

  always_ff @(posedge clk) begin
    if (register_done) begin
      state_read_data <= {close_busy && closing_flow == state_read_flow, register_open, register_next};
    end
  end

endmodule
