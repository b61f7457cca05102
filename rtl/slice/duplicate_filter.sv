// Duplicate filter

module duplicate_filter
  import harderwijk_pkg::*;
#(
  parameter int LANE_BITS = $clog2(2 * LANES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [1:0]                           slice_id,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TIME_BITS-1:0]                 time_now,
  input  logic [TIME_BITS-1:0]                 time_registered,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DELAY_BITS-1:0]                delay,

  // copy requests from the lanes
  input  logic [2*LANES-1:0]                   copy_valid,
  output logic [2*LANES-1:0]                   copy_ready,
  input  logic [2*LANES-1:0][1:0]              copy_buffer,
  input  logic [2*LANES-1:0][FLOW_BITS-1:0]    copy_flow,
  input  logic [2*LANES-1:0][SEQ_BITS-1:0]     copy_seq,
  input  logic [2*LANES-1:0][TIME_BITS-1:0]    copy_arrival,
  input  logic [2*LANES-1:0]                   copy_cancel,

  // decision
  output logic                                 decision_valid,
  output logic [LANE_BITS-1:0]                 decision_lane,
  output logic [1:0]                           decision_buffer,
  output logic                                 decision_keep,
  output logic [SLOT_BITS-1:0]                 decision_slot,

  // slot allocator
  input  logic                                 slot_available,
  input  logic [SLOT_BITS-1:0]                 slot_next,
  output logic                                 slot_take,

  // descriptor queue
  input  logic                                 queue_room,
  output logic                                 push_valid,
  output logic [DESC_BITS-1:0]                 push_descriptor,

  // late store
  input  logic                                 late_space,
  output logic                                 late_insert_valid,
  output logic [LOCAL_FLOW_BITS-1:0]           late_insert_flow,
  output logic [SEQ_BITS-1:0]                  late_insert_seq,
  output logic [SLOT_BITS-1:0]                 late_insert_slot,

  // E advances of the release engine
  input  logic                                 advance_valid,
  output logic                                 advance_ready,
  input  logic [LOCAL_FLOW_BITS-1:0]           advance_flow,
  input  logic [SEQ_BITS-1:0]                  advance_next,

  // close in progress
  input  logic                                 close_busy,
  input  logic [LOCAL_FLOW_BITS-1:0]           closing_flow,

  // flow state updates from the release engine
  input  logic                                 engine_state_valid,
  output logic                                 engine_state_ready,
  input  logic [LOCAL_FLOW_BITS-1:0]           engine_state_flow,
  input  logic [SEQ_BITS-1:0]                  engine_state_next,
  input  logic                                 engine_state_open,
  input  logic [GAP_BITS-1:0]                  engine_state_gap,

  // flow state writes of every source
  output logic                                 state_write_valid,
  output logic [LOCAL_FLOW_BITS-1:0]           state_write_flow,
  output logic [SEQ_BITS-1:0]                  state_write_next,
  output logic                                 state_write_open,
  output logic [GAP_BITS-1:0]                  state_write_gap,

  // clear after reset
  output logic                                 clear_done,

  // counter events
  output logic                                 event_kept,
  output logic                                 event_duplicate,
  output logic                                 event_window_discard,
  output logic                                 event_slice_discard,
  output logic                                 event_late_overflow,
  output logic                                 event_rebase,
  output logic                                 event_closed_discard
);

  localparam int REQUESTS = 2 * LANES;
  localparam int GROUP_BITS = 4;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam logic [WINDOW-1:0] NO_WORD = '0;

  // A rebase keeps the numbers of one skew interval behind its copy open for the slower plane.
  localparam int SKEW_CELLS = SKEW_LIMIT_CYCLES / (CELL_BEATS + 1);

  // own plane of a lane
  function automatic logic lane_plane_b(input logic [LANE_BITS-1:0] lane);
    lane_plane_b = 32'(lane) >= LANES;
  endfunction

  // Clear sequence. The flow state writes take their own copy of the flag, because their flow reaches the
  // engine's head snoop and the bitmap port loads the first copy heavily.
  logic                       clearing;
  logic                       state_clearing;
  logic [LOCAL_FLOW_BITS-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      state_clearing <= 1'b1;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == LOCAL_FLOW_BITS'(LOCAL_FLOWS - 1)) begin
        clearing <= 1'b0;
        state_clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // decision stage registers (written at the end of the decision cycle)
  logic                        w_valid;
  logic                        w_keep;
  logic                        w_late;
  logic [LANE_BITS-1:0]        w_lane;
  logic [1:0]                  w_buffer;
  logic [LOCAL_FLOW_BITS-1:0]  w_flow;
  logic [SEQ_BITS-1:0]         w_seq;
  logic [DEADLINE_BITS-1:0]    w_deadline;
  logic [GAP_BITS-1:0]         w_gap;
  logic                        w_slide;
  logic                        w_rebase;
  logic                        w_jump;
  logic [SEQ_BITS-1:0]         w_next;
  logic                        w_write_a;
  logic                        w_write_b;
  logic [WINDOW-1:0]           w_word_a;
  logic [WINDOW-1:0]           w_word_b;
  logic                        w_state;
  logic                        w_engine;
  logic [WINDOW-1:0]           w_position;
  logic [WINDOW-1:0]           w_map;
  logic                        push_pending;

  // request registers, one per lane, so that arbitration starts from local flops
  logic [REQUESTS-1:0]                  held_valid;
  logic [REQUESTS-1:0]                  held_open;
  logic [REQUESTS-1:0][1:0]             held_buffer;
  logic [REQUESTS-1:0][FLOW_BITS-1:0]   held_flow;
  logic [REQUESTS-1:0][SEQ_BITS-1:0]    held_seq;
  logic [REQUESTS-1:0][TIME_BITS-1:0]   held_arrival;
  logic [REQUESTS-1:0]                  held_cancel;
  logic [REQUESTS-1:0]                  held_load;
  logic [REQUESTS-1:0]                  held_next;

  // arbitration: E advances first, then copies round robin
  logic                        grant_enable;
  logic                        advance_grant;
  logic [REQUESTS-1:0]         copy_grant;
  logic [REQUESTS-1:0]         copy_winner;

  // Grant nothing while the decision register writes its word, since each bitmap has one port, and nothing
  // while a jump's pushes are pending.
  assign grant_enable = clear_done && !w_write_a && !w_write_b && !push_pending && queue_room;
  assign advance_grant = grant_enable && advance_valid;
  assign advance_ready = advance_grant;

  request_arbiter #(
    .REQUESTS (REQUESTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (grant_enable && !advance_valid && slot_available),
    .request (held_valid & ~held_cancel),
    .grant   (copy_grant),
    .winner  (copy_winner)
  );

  // A lane offers a copy before its CRC check ends, and withdraws it a cycle after the filter took it
  // if the check fails. The withdrawal is registered here, then removes a copy still waiting or
  // cancels the one granted a cycle earlier in the word stage.
  assign held_load = copy_valid & held_open;
  assign copy_ready = held_open;

  always_comb begin
    for (int l = 0; l < REQUESTS; l++) begin
      held_next[l] = held_load[l] || (held_valid[l] && !copy_grant[l] && !held_cancel[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_open <= '0;
      held_cancel <= '0;
    end else begin
      held_valid <= held_next;
      held_open <= ~held_next;
      held_cancel <= copy_cancel;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < REQUESTS; l++) begin
      if (held_load[l]) begin
        held_buffer[l] <= copy_buffer[l];
        held_flow[l] <= copy_flow[l];
        held_seq[l] <= copy_seq[l];
        held_arrival[l] <= copy_arrival[l];
      end
    end
  end

  // select the granted request
  logic                        pick_valid;
  logic [LANE_BITS-1:0]        pick_lane;
  logic [1:0]                  pick_buffer;
  logic [FLOW_BITS-1:0]        pick_flow;
  logic [SEQ_BITS-1:0]         pick_seq;
  logic [TIME_BITS-1:0]        pick_arrival;

  always_comb begin
    pick_valid = advance_grant || (|copy_grant);
    pick_lane = '0;
    pick_buffer = '0;
    pick_flow = advance_grant ? {2'b00, advance_flow} : '0;
    pick_seq = advance_grant ? advance_next : '0;
    pick_arrival = '0;
    for (int i = 0; i < REQUESTS; i++) begin
      if (copy_grant[i]) begin
        pick_lane = pick_lane | LANE_BITS'(i);
        pick_buffer = pick_buffer | held_buffer[i];
        pick_flow = pick_flow | held_flow[i];
        pick_seq = pick_seq | held_seq[i];
        pick_arrival = pick_arrival | held_arrival[i];
      end
    end
  end

  // Take the flow of the request that wins if granted, without waiting for the grant. Nothing reads
  // it in a cycle without a grant.
  logic [LOCAL_FLOW_BITS-1:0]  lookup_flow;

  always_comb begin
    lookup_flow = '0;
    for (int i = 0; i < REQUESTS; i++) begin
      if (copy_winner[i]) begin
        lookup_flow = lookup_flow | held_flow[i][LOCAL_FLOW_BITS-1:0];
      end
    end
    if (advance_valid) begin
      lookup_flow = advance_flow;
    end
  end

  // bitmap memories: clear, then the pending write, else the read of the granted request
  logic                        bitmap_ce_a;
  logic                        bitmap_ce_b;
  logic                        bitmap_we_a;
  logic                        bitmap_we_b;
  logic [LOCAL_FLOW_BITS-1:0]  bitmap_addr;
  logic [WINDOW-1:0]           bitmap_wdata_a;
  logic [WINDOW-1:0]           bitmap_wdata_b;
  logic [WINDOW-1:0]           bitmap_rdata_a;
  logic [WINDOW-1:0]           bitmap_rdata_b;

  always_comb begin
    if (clearing) begin
      bitmap_ce_a = 1'b1;
      bitmap_ce_b = 1'b1;
      bitmap_we_a = 1'b1;
      bitmap_we_b = 1'b1;
      bitmap_addr = clear_index;
      bitmap_wdata_a = NO_WORD;
      bitmap_wdata_b = NO_WORD;
    end else if (w_write_a || w_write_b) begin
      bitmap_ce_a = w_write_a;
      bitmap_ce_b = w_write_b;
      bitmap_we_a = w_write_a;
      bitmap_we_b = w_write_b;
      bitmap_addr = w_flow;
      bitmap_wdata_a = w_word_a;
      bitmap_wdata_b = w_word_b;
    end else begin
      bitmap_ce_a = pick_valid;
      bitmap_ce_b = pick_valid;
      bitmap_we_a = 1'b0;
      bitmap_we_b = 1'b0;
      bitmap_addr = lookup_flow;
      bitmap_wdata_a = w_word_a;
      bitmap_wdata_b = w_word_b;
    end
  end

  sram_256x64 u_bitmap_a (
    .clk   (clk),
    .ce    (bitmap_ce_a),
    .we    (bitmap_we_a),
    .addr  (bitmap_addr),
    .wdata (bitmap_wdata_a),
    .rdata (bitmap_rdata_a)
  );

  sram_256x64 u_bitmap_b (
    .clk   (clk),
    .ce    (bitmap_ce_b),
    .we    (bitmap_we_b),
    .addr  (bitmap_addr),
    .wdata (bitmap_wdata_b),
    .rdata (bitmap_rdata_b)
  );

  // read stage registers
  logic                        r_valid;
  logic                        r_advance;
  logic [LANE_BITS-1:0]        r_lane;
  logic [1:0]                  r_buffer;
  logic [FLOW_BITS-1:0]        r_flow;
  logic [SEQ_BITS-1:0]         r_seq;
  logic [TIME_BITS-1:0]        r_arrival;
  logic [REQUESTS-1:0]         r_grant;
  logic                        r_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_grant <= '0;
    end else begin
      r_valid <= pick_valid;
      r_grant <= copy_grant;
    end
  end

  assign r_cancel = |(r_grant & held_cancel);

  always_ff @(posedge clk) begin
    r_advance <= advance_grant;
    r_lane <= pick_lane;
    r_buffer <= pick_buffer;
    r_flow <= pick_flow;
    r_seq <= pick_seq;
    r_arrival <= pick_arrival;
  end

  // flow state copy: E and the open bit per local flow
  logic [SEQ_BITS-1:0]         copy_next [LOCAL_FLOWS];
  logic [LOCAL_FLOWS-1:0]      copy_open;

  // Merge the flow state writes: clear, own opens, rebases, advances and slides, then the engine. The copy
  // here holds the window base, which never moves back, and the flow state holds E for the engine's walk.
  // A slide writes only the base, and an advance that the base has already passed only E.
  logic                        base_write_valid;
  logic [LOCAL_FLOW_BITS-1:0]  base_write_flow;
  logic [SEQ_BITS-1:0]         base_write_next;
  logic                        base_write_open;
  logic                        engine_write;
  logic                        engine_lead;
  logic                        engine_base_check;
  logic                        engine_base_compare;
  logic [SEQ_BITS-1:0]         engine_base_entry;
  logic                        engine_base_pending;
  logic [LOCAL_FLOW_BITS-1:0]  engine_base_flow;
  logic [SEQ_BITS-1:0]         engine_base_next;
  logic                        engine_base_write;
  logic [SEQ_BITS-1:0]         engine_base_distance;

  // A direct E write moves the base only while the base is behind it, as an advance does. The flow's
  // entry is read in the cycle after the write, from the registered flow, and compared in the next, to
  // keep the read off the engine's late write. The result waits in a register and the base is written
  // from there in the next cycle that the filter leaves the port free. The engine writes nothing
  // meanwhile. A write of the filter's own to the same flow makes it void, because that base is ahead of
  // the engine's. A close writes the base at once.
  always_ff @(posedge clk) begin
    engine_base_entry <= copy_next[engine_base_flow];
  end

  assign engine_base_distance = engine_base_entry - engine_base_next;
  assign engine_lead = engine_base_distance[SEQ_BITS-1];
  assign engine_write = engine_state_valid && engine_state_ready;
  assign engine_base_write = !state_clearing && !w_state && !w_engine && !engine_write && engine_base_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_base_check <= 1'b0;
      engine_base_compare <= 1'b0;
      engine_base_pending <= 1'b0;
    end else begin
      engine_base_check <= engine_write && engine_state_open;
      engine_base_compare <= engine_base_check && !(w_state && w_flow == engine_base_flow);
      if (engine_base_compare) begin
        engine_base_pending <= engine_lead && !(w_state && w_flow == engine_base_flow);
      end else if (engine_base_write || (w_state && w_flow == engine_base_flow)) begin
        engine_base_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_write) begin
      engine_base_flow <= engine_state_flow;
      engine_base_next <= engine_state_next;
    end
  end

  always_comb begin
    engine_state_ready = clear_done && !w_state && !w_engine && !engine_base_check && !engine_base_compare
                       && !engine_base_pending;
    if (state_clearing) begin
      base_write_valid = 1'b1;
      state_write_valid = 1'b1;
      base_write_flow = clear_index;
      base_write_next = '0;
      base_write_open = 1'b0;
      state_write_gap = '0;
    end else if (w_state || w_engine) begin
      base_write_valid = w_state;
      state_write_valid = w_engine;
      base_write_flow = w_flow;
      base_write_next = w_next;
      base_write_open = 1'b1;
      state_write_gap = w_gap;
    end else if (engine_write) begin
      base_write_valid = !engine_state_open;
      state_write_valid = 1'b1;
      base_write_flow = engine_state_flow;
      base_write_next = engine_state_next;
      base_write_open = engine_state_open;
      state_write_gap = engine_state_gap;
    end else begin
      base_write_valid = engine_base_write;
      state_write_valid = 1'b0;
      base_write_flow = engine_base_flow;
      base_write_next = engine_base_next;
      base_write_open = 1'b1;
      state_write_gap = '0;
    end
  end

  assign state_write_flow = base_write_flow;
  assign state_write_next = base_write_next;
  assign state_write_open = base_write_open;

  always_ff @(posedge clk) begin
    if (base_write_valid) begin
      copy_next[base_write_flow] <= base_write_next;
      copy_open[base_write_flow] <= base_write_open;
    end
  end

  // Look the flow state up over two cycles: the group of the granted flow in the grant cycle, the entry
  // in the word stage. The write of the grant cycle is kept aside and forwarded with the current one.
  logic [GROUP_SIZE-1:0][SEQ_BITS-1:0] group_next;
  logic [GROUP_SIZE-1:0]               group_open;
  logic [GROUP_BITS-1:0]               group_entry;
  logic                                prior_write_valid;
  logic [LOCAL_FLOW_BITS-1:0]          prior_write_flow;
  logic [SEQ_BITS-1:0]                 prior_write_next;
  logic                                prior_write_open;

  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      group_next[i] <= copy_next[{lookup_flow[LOCAL_FLOW_BITS-1:GROUP_BITS], GROUP_BITS'(i)}];
      group_open[i] <= copy_open[{lookup_flow[LOCAL_FLOW_BITS-1:GROUP_BITS], GROUP_BITS'(i)}];
    end
    group_entry <= lookup_flow[GROUP_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_write_valid <= 1'b0;
    end else begin
      prior_write_valid <= base_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    prior_write_flow <= base_write_flow;
    prior_write_next <= base_write_next;
    prior_write_open <= base_write_open;
  end

  // word stage: forward the decision ahead, look up the flow state
  logic [LOCAL_FLOW_BITS-1:0]  r_flow_local;
  logic [WINDOW-1:0]           r_word_a;
  logic [WINDOW-1:0]           r_word_b;
  logic                        r_open;
  logic [WINDOW-1:0]           r_position;
  logic [WINDOW-1:0]           r_below;
  logic [WINDOW-1:0]           r_after;

  assign r_flow_local = r_flow[LOCAL_FLOW_BITS-1:0];
  assign r_word_a = (w_write_a && w_flow == r_flow_local) ? w_word_a : bitmap_rdata_a;
  assign r_word_b = (w_write_b && w_flow == r_flow_local) ? w_word_b : bitmap_rdata_b;

  // flow state candidates: the lookup, the write of the grant cycle, the write of this cycle
  logic [SEQ_BITS-1:0]         lookup_next;
  logic                        lookup_open;
  logic                        take_prior;
  logic                        take_current;

  logic                        current_own;
  logic [SEQ_BITS-1:0]         current_other_next;

  assign lookup_next = group_next[group_entry];
  assign lookup_open = group_open[group_entry];
  assign take_prior = prior_write_valid && prior_write_flow == r_flow_local;

  // Match the write of this cycle per source, so that w_state selects only the results. The clear and a
  // close write E = 0. A copy judged before the base write of a direct E write uses the base before it,
  // which differs only for the committed number and the one 64 ahead of it.
  assign current_own = !state_clearing && w_state;
  assign current_other_next = (state_clearing || engine_write) ? '0 : engine_base_next;

  always_comb begin
    if (state_clearing) begin
      take_current = clear_index == r_flow_local;
    end else if (w_state) begin
      take_current = w_flow == r_flow_local;
    end else if (engine_write) begin
      take_current = !engine_state_open && engine_state_flow == r_flow_local;
    end else begin
      take_current = engine_base_write && engine_base_flow == r_flow_local;
    end
  end

  always_comb begin
    r_open = lookup_open;
    if (take_prior) begin
      r_open = prior_write_open;
    end
    if (take_current) begin
      r_open = base_write_open;
    end
  end

  // decode the position of s and the positions below it
  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      r_position[p] = r_seq[5:0] == 6'(p);
      r_below[p] = 6'(p) < r_seq[5:0];
    end
  end

  assign r_after = ~r_below & ~r_position;

  // Compare s with E ahead of the decision: with each candidate E, which are then selected, and with the
  // number of the copy now deciding, which becomes E if that copy opens or rebases the flow.
  // For an E advance, seq is the new E, and passed marks the positions of the numbers from E up to it.
  // For a rebase, gap is the number of lost numbers ahead of the new base, if the copy is within the hole
  // limit of the base.
  // For a slide, slid marks the positions of the numbers that the window base passes to take the copy.
  typedef struct packed {
    logic                in_window;
    logic                rebase;
    logic [WINDOW-1:0]   next_mask;
    logic [WINDOW-1:0]   later;
    logic                forward;
    logic [WINDOW-1:0]   passed;
    logic                gap_served;
    logic [GAP_BITS-1:0] gap;
    logic                slide;
    logic [WINDOW-1:0]   slid;
  } compare_t;

  function automatic compare_t compare_window(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] base,
                                              input logic [WINDOW-1:0] after, input logic [WINDOW-1:0] below);
    compare_t          result;
    logic [SEQ_BITS-1:0] distance;
    logic [WINDOW-1:0] below_base;
    distance = seq - base;
    for (int p = 0; p < WINDOW; p++) begin
      below_base[p] = 6'(p) < base[5:0];
    end
    result.in_window = distance[SEQ_BITS-1:6] == '0;
    result.rebase = distance[SEQ_BITS-1:6] != '0 && !distance[SEQ_BITS-1];
    result.next_mask = {WINDOW{base[6]}} ^ below_base;
    result.later = (seq[5:0] >= base[5:0]) ? (after | below_base) : (after & below_base);
    result.forward = distance != '0 && (distance[SEQ_BITS-1:6] == '0 || distance == SEQ_BITS'(WINDOW));
    if (distance[6]) begin
      result.passed = '1;
    end else if (seq[5:0] >= base[5:0]) begin
      result.passed = ~below_base & below;
    end else begin
      result.passed = ~below_base | below;
    end
    result.gap_served = distance[SEQ_BITS-1:GAP_BITS] == '0;
    result.gap = distance[GAP_BITS-1:0] - GAP_BITS'(SKEW_CELLS);

    // slide over base .. seq - 64, whose last position is that of seq
    result.slide = distance[SEQ_BITS-1:7] == '0 && distance[6];
    if (seq[5:0] >= base[5:0]) begin
      result.slid = ~below_base & (below | ~after);
    end else begin
      result.slid = ~below_base | below | ~after;
    end
    return result;
  endfunction

  compare_t                    compare_lookup;
  compare_t                    compare_prior;
  compare_t                    compare_current;
  compare_t                    compare_own;
  compare_t                    compare_other;
  // verilator lint_off UNUSEDSIGNAL
  compare_t                    compare_stored;
  // verilator lint_on UNUSEDSIGNAL
  compare_t                    compare_forward;
  compare_t                    compare_rebased;
  compare_t                    compare_slid;

  assign compare_lookup = compare_window(r_seq, lookup_next, r_after, r_below);
  assign compare_prior = compare_window(r_seq, prior_write_next, r_after, r_below);
  assign compare_own = compare_window(r_seq, w_next, r_after, r_below);
  assign compare_other = compare_window(r_seq, current_other_next, r_after, r_below);
  assign compare_current = current_own ? compare_own : compare_other;
  assign compare_stored = take_current ? compare_current : (take_prior ? compare_prior : compare_lookup);

  // The range tests need the whole 16-bit distance. Register them per candidate E with the selects, and
  // select in the decision stage, so that the flow match of the write forwarding stays off the subtractors.
  typedef struct packed {
    logic in_window;
    logic rebase;
    logic forward;
    logic gap_served;
    logic slide;
  } range_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic range_t range_of(input compare_t compare);
    range_of.in_window = compare.in_window;
    range_of.rebase = compare.rebase;
    range_of.forward = compare.forward;
    range_of.gap_served = compare.gap_served;
    range_of.slide = compare.slide;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // decision stage inputs
  logic                        d_valid;
  logic                        d_advance;
  logic [LANE_BITS-1:0]        d_lane;
  logic [1:0]                  d_buffer;
  logic [LOCAL_FLOW_BITS-1:0]  d_flow;
  logic                        d_slice_ok;
  logic [SEQ_BITS-1:0]         d_seq;
  logic [DEADLINE_BITS-1:0]    d_deadline;
  logic [WINDOW-1:0]           d_word_a;
  logic [WINDOW-1:0]           d_word_b;
  logic                        d_open;
  logic                        d_follows;
  logic [WINDOW-1:0]           d_position;
  logic [WINDOW-1:0]           d_rewrite;
  logic [WINDOW-1:0]           d_rebase_word;
  logic [WINDOW-1:0]           d_seq_mask;
  logic [WINDOW-1:0]           d_map;
  range_t                      d_range_lookup;
  range_t                      d_range_prior;
  range_t                      d_range_own;
  range_t                      d_range_other;
  logic                        d_take_current;
  logic                        d_current_own;
  logic                        d_take_prior;
  logic                        d_in_window_forward;
  logic                        d_rebase_forward;
  logic [WINDOW-1:0]           d_next_mask_stored;
  logic [WINDOW-1:0]           d_next_mask_forward;
  logic [WINDOW-1:0]           d_later_stored;
  logic [WINDOW-1:0]           d_later_forward;
  logic                        d_forward_forward;
  logic [WINDOW-1:0]           d_passed_stored;
  logic [WINDOW-1:0]           d_passed_forward;
  logic                        d_gap_served_forward;
  logic [GAP_BITS-1:0]         d_gap_stored;
  logic [GAP_BITS-1:0]         d_gap_forward;
  logic                        d_slide_forward;
  logic [WINDOW-1:0]           d_slid_stored;
  logic [WINDOW-1:0]           d_slid_forward;
  compare_t                    d_compare_rebased;
  compare_t                    d_compare_slid;
  logic [SEQ_BITS-1:0]         d_rebase_base;
  logic [SEQ_BITS-1:0]         d_slid_base;
  logic [DELAY_BITS-1:0]       delay_sampled;

  // compare against the copy one stage ahead
  assign compare_forward = compare_window(r_seq, d_seq, r_after, r_below);
  assign compare_rebased = compare_window(r_seq, d_rebase_base, r_after, r_below);
  assign compare_slid = compare_window(r_seq, d_slid_base, r_after, r_below);

  // plane A word of a rebase: s arrived, the rest of s - 12 .. s + 51 not arrived
  logic [DESC_SEQ_BITS-1:0]    r_rebase_low;
  logic [WINDOW-1:0]           r_rebase_mask;

  assign r_rebase_low = r_seq[DESC_SEQ_BITS-1:0] - DESC_SEQ_BITS'(SKEW_CELLS);

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      r_rebase_mask[p] = r_rebase_low[6] ^ (6'(p) < r_rebase_low[5:0]);
    end
  end

  // register the delay near its adder
  always_ff @(posedge clk) begin
    delay_sampled <= delay;
  end

  // A copy whose deadline passed while it waited for a grant gets a deadline 8 cycles after its decision
  // instead. The engine tests deadlines in 11 bits and marks a queued entry as due only after 897 cycles in
  // the queue, so a deadline far before the push could read as early.
  // Take the time from the engine's register, since time_now arrives late from the top.
  logic [TIME_BITS-1:0]        r_deadline;
  logic [TIME_BITS-1:0]        r_deadline_floor;
  logic [TIME_BITS-1:0]        r_deadline_margin;

  assign r_deadline = r_arrival + TIME_BITS'(delay_sampled);
  assign r_deadline_floor = time_registered + TIME_BITS'(10);
  assign r_deadline_margin = r_deadline - r_deadline_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid && !r_cancel;
    end
  end

  always_ff @(posedge clk) begin
    d_advance <= r_advance;
    d_lane <= r_lane;
    d_buffer <= r_buffer;
    d_flow <= r_flow_local;
    d_slice_ok <= r_flow[FLOW_BITS-1:LOCAL_FLOW_BITS] == slice_id;
    d_seq <= r_seq;
    d_deadline <= r_deadline_margin[TIME_BITS-1] ? r_deadline_floor[DEADLINE_BITS-1:0] : r_deadline[DEADLINE_BITS-1:0];
    d_word_a <= r_word_a;
    d_word_b <= r_word_b;
    d_map <= r_word_a ^ r_word_b ^ compare_stored.next_mask;
    d_range_lookup <= range_of(compare_lookup);
    d_range_prior <= range_of(compare_prior);
    d_range_own <= range_of(compare_own);
    d_range_other <= range_of(compare_other);
    d_take_current <= take_current;
    d_current_own <= current_own;
    d_take_prior <= take_prior;
    d_open <= r_open;
    d_follows <= d_valid && d_flow == r_flow_local;
    d_position <= r_position;
    // s .. s+63 not arrived, s arrived
    d_rewrite <= {WINDOW{r_seq[6]}} ^ r_below ^ r_position;
    d_seq_mask <= {WINDOW{r_seq[6]}} ^ r_below;
    d_rebase_word <= r_rebase_mask ^ r_position;
    d_in_window_forward <= compare_forward.in_window;
    d_rebase_forward <= compare_forward.rebase;
    d_next_mask_stored <= compare_stored.next_mask;
    d_next_mask_forward <= compare_forward.next_mask;
    d_later_stored <= compare_stored.later;
    d_later_forward <= compare_forward.later;
    d_forward_forward <= compare_forward.forward;
    d_passed_stored <= compare_stored.passed;
    d_passed_forward <= compare_forward.passed;
    d_gap_served_forward <= compare_forward.gap_served;
    d_gap_stored <= compare_stored.gap;
    d_gap_forward <= compare_forward.gap;
    d_slide_forward <= compare_forward.slide;
    d_slid_stored <= compare_stored.slid;
    d_slid_forward <= compare_forward.slid;
    d_compare_rebased <= compare_rebased;
    d_compare_slid <= compare_slid;
    d_rebase_base <= r_seq - SEQ_BITS'(SKEW_CELLS);
    d_slid_base <= r_seq - SEQ_BITS'(WINDOW - 1);
  end

  // range of the stored E
  range_t                      range_stored;

  always_comb begin
    if (d_take_current) begin
      range_stored = d_current_own ? d_range_own : d_range_other;
    end else if (d_take_prior) begin
      range_stored = d_range_prior;
    end else begin
      range_stored = d_range_lookup;
    end
  end

  // Forward the decision just taken. After a slide or a rebase the flow state follows the new window base.
  logic                        forward_state;
  logic                        forward_rebased;
  logic                        forward_slid;
  logic                        forward_toggle;
  logic                        forward_rewrite;
  logic [WINDOW-1:0]           word_a;
  logic [WINDOW-1:0]           word_b;
  logic                        open;
  logic                        in_window;
  logic                        rebase_range;
  logic [WINDOW-1:0]           next_mask;
  logic [WINDOW-1:0]           later_mask;
  logic                        advance_forward;
  logic [WINDOW-1:0]           passed_mask;
  logic                        gap_served;
  logic [GAP_BITS-1:0]         gap;
  logic                        slide_range;
  logic [WINDOW-1:0]           slid_mask;
  logic                        closing;

  assign forward_state = d_follows && w_state && !w_slide;
  assign forward_rebased = forward_state && w_rebase;
  assign forward_slid = d_follows && w_state && w_slide;
  assign forward_toggle = d_follows && !w_state && (w_write_a || w_write_b);
  assign forward_rewrite = forward_state && w_write_b;
  assign word_a = (d_follows && w_write_a) ? w_word_a : d_word_a;
  assign word_b = (d_follows && w_write_b) ? w_word_b : d_word_b;
  assign open = forward_state || forward_slid || d_open;

  always_comb begin
    if (forward_slid) begin
      in_window = d_compare_slid.in_window;
      rebase_range = d_compare_slid.rebase;
      next_mask = d_compare_slid.next_mask;
      later_mask = d_compare_slid.later;
      advance_forward = d_compare_slid.forward;
      passed_mask = d_compare_slid.passed;
      gap_served = d_compare_slid.gap_served;
      gap = d_compare_slid.gap;
      slide_range = d_compare_slid.slide;
      slid_mask = d_compare_slid.slid;
    end else if (forward_rebased) begin
      in_window = d_compare_rebased.in_window;
      rebase_range = d_compare_rebased.rebase;
      next_mask = d_compare_rebased.next_mask;
      later_mask = d_compare_rebased.later;
      advance_forward = d_compare_rebased.forward;
      passed_mask = d_compare_rebased.passed;
      gap_served = d_compare_rebased.gap_served;
      gap = d_compare_rebased.gap;
      slide_range = d_compare_rebased.slide;
      slid_mask = d_compare_rebased.slid;
    end else if (forward_state) begin
      in_window = d_in_window_forward;
      rebase_range = d_rebase_forward;
      next_mask = d_next_mask_forward;
      later_mask = d_later_forward;
      advance_forward = d_forward_forward;
      passed_mask = d_passed_forward;
      gap_served = d_gap_served_forward;
      gap = d_gap_forward;
      slide_range = d_slide_forward;
      slid_mask = d_slid_forward;
    end else begin
      in_window = range_stored.in_window;
      rebase_range = range_stored.rebase;
      next_mask = d_next_mask_stored;
      later_mask = d_later_stored;
      advance_forward = range_stored.forward;
      passed_mask = d_passed_stored;
      gap_served = range_stored.gap_served;
      gap = d_gap_stored;
      slide_range = range_stored.slide;
      slid_mask = d_slid_stored;
    end
  end
  assign closing = close_busy && closing_flow == d_flow;

  // The arrival map marks the window positions whose numbers read as arrived against the window base
  // (word_a ^ word_b ^ next_mask). Each way the previous decision can have changed the words or the base
  // gives its own map from registers, and the window, slide and own tests run on each before the forwarding
  // selects one, which keeps the select off the path through the reductions. At the copy's own position
  // and the later ones a number is the same against the base as against the copy, so these tests read the
  // map too.
  //
  // Where the previous copy opened or rebased the flow, only its position has arrived, so the window holds
  // an arrival and the copy has arrived only at the same position. After an open that position is the
  // window base, which a slide passes, so nothing arrived stays in the window after a slide.
  typedef struct packed {
    logic window;
    logic kept;
    logic own;
  } arrivals_t;

  function automatic arrivals_t find_arrivals(input logic [WINDOW-1:0] map, input logic [WINDOW-1:0] slid,
                                              input logic [WINDOW-1:0] position);
    find_arrivals.window = |map;
    find_arrivals.kept = |(map & ~slid);
    find_arrivals.own = |(map & position);
  endfunction

  logic                        same_position;
  logic [WINDOW-1:0]           map_toggled;
  logic [WINDOW-1:0]           map;
  arrivals_t                   arrivals_stored;
  arrivals_t                   arrivals_toggled;
  arrivals_t                   arrivals_opened;
  arrivals_t                   arrivals_rebased;
  arrivals_t                   arrivals_advanced;
  arrivals_t                   arrivals_slid;
  arrivals_t                   arrivals;

  assign same_position = w_seq[5:0] == d_seq[5:0];
  assign map_toggled = d_map ^ w_position;

  // test each map
  assign arrivals_stored = find_arrivals(d_map, d_slid_stored, d_position);
  assign arrivals_toggled.window = |map_toggled;
  assign arrivals_toggled.kept = |(map_toggled & ~d_slid_stored);
  assign arrivals_toggled.own = arrivals_stored.own ^ same_position;
  assign arrivals_opened = '{window: 1'b1, kept: 1'b0, own: same_position};
  assign arrivals_rebased = '{window: 1'b1, kept: |(w_position & ~d_compare_rebased.slid), own: same_position};
  assign arrivals_advanced = find_arrivals(w_map, d_slid_forward, d_position);
  assign arrivals_slid = find_arrivals(w_map, d_compare_slid.slid, d_position);

  // select the map of the previous decision
  always_comb begin
    if (forward_slid) begin
      map = w_map;
      arrivals = arrivals_slid;
    end else if (forward_rewrite) begin
      map = w_position;
      arrivals = w_rebase ? arrivals_rebased : arrivals_opened;
    end else if (forward_state) begin
      map = w_map;
      arrivals = arrivals_advanced;
    end else if (forward_toggle) begin
      map = map_toggled;
      arrivals = arrivals_toggled;
    end else begin
      map = d_map;
      arrivals = arrivals_stored;
    end
  end

  // arrival state of the window
  logic                        arrived;
  logic                        later_arrived;
  logic                        window_arrived;
  logic                        kept_arrived;
  logic                        recent_arrived;

  // For a copy 64 to 127 past the base, its own position holds the number 64 below it.
  assign arrived = arrivals.own;
  assign later_arrived = |(map & later_mask);
  assign window_arrived = arrivals.window;
  assign kept_arrived = arrivals.kept;
  assign recent_arrived = slide_range && (kept_arrived || arrived);

  // classify the copy
  logic                        is_copy;
  logic                        take_open;
  logic                        take_rebase;
  logic                        take_window;
  logic                        take_duplicate;
  logic                        take_slice;
  logic                        take_closing;
  logic                        take_overflow;
  logic                        keep;
  logic                        toggle;
  logic                        take_advance;
  logic                        take_engine;
  logic                        take_slide;
  logic                        take_waiting;
  logic                        own_plane_b;

  assign is_copy = d_valid && !d_advance;
  assign take_slice = is_copy && !d_slice_ok;
  assign take_closing = is_copy && d_slice_ok && closing;
  assign take_open = is_copy && d_slice_ok && !closing && !open;
  assign take_rebase = is_copy && d_slice_ok && !closing && open && rebase_range && !recent_arrived;
  assign take_window = is_copy && d_slice_ok && !closing && open && !in_window && !take_rebase && !take_slide;
  assign take_duplicate = is_copy && d_slice_ok && !closing && open && in_window && arrived;
  assign toggle = is_copy && d_slice_ok && !closing && open && in_window && !arrived;
  assign take_overflow = toggle && later_arrived && !late_space;
  assign keep = take_open || take_rebase || take_slide || (toggle && !take_overflow);
  assign take_engine = d_valid && d_advance && open && !closing;
  assign take_advance = take_engine && advance_forward;

  // Slide the window base to 63 behind a copy up to 127 ahead while a number from 64 below the copy on has
  // arrived. The numbers passed are at least 64 behind the copy, so the skew limit has settled them, and
  // a cell among them still waits in the queue.
  assign take_slide = is_copy && d_slice_ok && !closing && open && recent_arrived;

  // A rebase over waiting cells moves only the window base and queues a jump ahead of the copy. The flow
  // state keeps E for the waiting cells, and the engine moves E at the jump, once they have left.
  assign take_waiting = take_rebase && window_arrived;
  assign own_plane_b = lane_plane_b(d_lane);

  // next words
  logic                        next_write_a;
  logic                        next_write_b;
  logic [WINDOW-1:0]           next_word_a;
  logic [WINDOW-1:0]           next_word_b;
  logic [WINDOW-1:0]           passed_word_a;
  logic [WINDOW-1:0]           slid_word_a;
  logic                        rewrite;

  // An advance sets every passed position to read as not arrived for the number 64 ahead. The
  // other positions keep their word, so arrivals ahead of the new E stay.
  assign passed_word_a = (passed_mask & (word_b ^ d_seq_mask)) | (~passed_mask & word_a);

  // A slide sets the slid positions to read as not arrived for the number 64 ahead and then takes the
  // copy, whose position is the last of them.
  assign slid_word_a = (slid_mask & (word_b ^ ~next_mask)) | (~slid_mask & word_a);

  assign rewrite = take_open || take_rebase;
  assign next_write_a = rewrite || take_advance || take_slide || (toggle && !own_plane_b);
  assign next_write_b = rewrite || ((toggle || take_slide) && own_plane_b);
  always_comb begin
    if (rewrite) begin
      next_word_a = open ? d_rebase_word : d_rewrite;
    end else if (take_advance) begin
      next_word_a = passed_word_a;
    end else if (take_slide) begin
      next_word_a = own_plane_b ? slid_word_a : slid_word_a ^ d_position;
    end else begin
      next_word_a = word_a ^ d_position;
    end
  end
  assign next_word_b = rewrite ? NO_WORD : word_b ^ d_position;

  // decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_keep <= 1'b0;
      w_write_a <= 1'b0;
      w_write_b <= 1'b0;
      w_state <= 1'b0;
      w_engine <= 1'b0;
      w_slide <= 1'b0;
      w_rebase <= 1'b0;
      w_jump <= 1'b0;
      event_kept <= 1'b0;
      event_duplicate <= 1'b0;
      event_window_discard <= 1'b0;
      event_slice_discard <= 1'b0;
      event_late_overflow <= 1'b0;
      event_rebase <= 1'b0;
      event_closed_discard <= 1'b0;
    end else begin
      w_valid <= is_copy;
      w_keep <= keep;
      w_write_a <= next_write_a;
      w_write_b <= next_write_b;
      w_state <= rewrite || take_advance || take_slide;
      w_engine <= (rewrite && !take_waiting) || take_engine;
      w_slide <= take_slide;
      w_rebase <= take_rebase;
      w_jump <= take_waiting;
      event_kept <= keep;
      event_duplicate <= take_duplicate;
      event_window_discard <= take_window;
      event_slice_discard <= take_slice;
      event_late_overflow <= take_overflow;
      event_rebase <= take_rebase;
      event_closed_discard <= take_closing;
    end
  end

  always_ff @(posedge clk) begin
    w_late <= toggle && later_arrived;
    w_lane <= d_lane;
    w_buffer <= d_buffer;
    w_flow <= d_flow;
    w_seq <= d_seq;
    w_deadline <= d_deadline;
    w_gap <= take_rebase && gap_served ? gap : '0;
    // Select the new base on the earlier terms, since only opens, advances, rebases and slides write it.
    if (d_advance || !open) begin
      w_next <= d_seq;
    end else if (recent_arrived) begin
      w_next <= d_slid_base;
    end else begin
      w_next <= d_rebase_base;
    end
    w_word_a <= next_word_a;
    w_word_b <= next_word_b;
    w_position <= d_position;
    // An advance takes the passed positions out of the map. A slide takes the slid ones out and the
    // copy's own position in.
    w_map <= d_advance ? map & ~passed_mask : (map & ~slid_mask) | d_position;
  end

  // decision to the lanes, slot and destination
  assign decision_valid = w_valid;
  assign decision_lane = w_lane;
  assign decision_buffer = w_buffer;
  assign decision_keep = w_keep;
  assign decision_slot = slot_next;
  assign slot_take = w_keep;

  // Queue a jump ahead of the copy of a rebase over waiting cells. It carries the copy's whole number in
  // the sequence and deadline fields. The queue takes one entry a cycle, so the second waits in a short
  // list, and no copy is granted until the list is empty.
  localparam int PENDING = 3;
  localparam int PENDING_BITS = $clog2(PENDING + 1);

  logic [DESC_BITS-1:0]        cell_descriptor;
  logic [DESC_BITS-1:0]        jump_descriptor;
  logic [1:0]                  arriving;
  logic [DESC_BITS-1:0]        pending [PENDING];
  logic [PENDING_BITS-1:0]     pending_count;
  logic [DESC_BITS-1:0]        offered [PENDING + 2];
  logic [PENDING_BITS:0]       offered_count;

  assign cell_descriptor = {w_seq[DESC_SEQ_BITS-1:0], slot_next, w_flow, w_deadline};
  assign jump_descriptor = {w_seq[DESC_SEQ_BITS-1:0], SLOT_BITS'(JUMP_SLOT), w_flow,
                            DEADLINE_BITS'(w_seq[SEQ_BITS-1:DESC_SEQ_BITS])};
  assign arriving = (w_keep && !w_late) ? (w_jump ? 2'd2 : 2'd1) : 2'd0;
  assign push_pending = pending_count != '0;

  // pending entries first, then the jump, then the cell
  always_comb begin
    for (int i = 0; i < PENDING + 2; i++) begin
      if (PENDING_BITS'(i) < pending_count) begin
        offered[i] = pending[i < PENDING ? i : 0];
      end else if (PENDING_BITS'(i) == pending_count && w_jump) begin
        offered[i] = jump_descriptor;
      end else begin
        offered[i] = cell_descriptor;
      end
    end
  end

  assign offered_count = (PENDING_BITS + 1)'(pending_count) + (PENDING_BITS + 1)'(arriving);
  assign push_valid = offered_count != '0;
  assign push_descriptor = offered[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else if (push_valid) begin
      pending_count <= PENDING_BITS'(offered_count - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      pending[i] <= offered[i + 1];
    end
  end

  assign late_insert_valid = w_keep && w_late;
  assign late_insert_flow = w_flow;
  assign late_insert_seq = w_seq;
  assign late_insert_slot = slot_next;

`ifndef SYNTHESIS
  // Judge only once a reset has been seen, because the state is undefined before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // simulation checks of the read-modify-write pipeline
  logic [WINDOW-1:0]           shadow_a [LOCAL_FLOWS];
  logic [WINDOW-1:0]           shadow_b [LOCAL_FLOWS];
  logic                        r_uncontended;
  logic                        d_uncontended;
  logic                        w_uncontended;
  logic [TIME_BITS-1:0]        r_arrival_full;
  logic [TIME_BITS-1:0]        d_arrival;
  logic [TIME_BITS-1:0]        w_arrival;

  // mark copies granted in the first cycle their lane could present them
  always_ff @(posedge clk) begin
    r_uncontended <= 16'(time_now - pick_arrival) == 16'd3;
    d_uncontended <= r_uncontended;
    w_uncontended <= d_uncontended;
    r_arrival_full <= pick_arrival;
    d_arrival <= r_arrival_full;
    w_arrival <= d_arrival;
  end

  // keep the latest pending word of every flow and plane
  always_ff @(posedge clk) begin
    if (clearing) begin
      shadow_a[clear_index] <= NO_WORD;
      shadow_b[clear_index] <= NO_WORD;
    end else begin
      if (next_write_a) begin
        shadow_a[d_flow] <= next_word_a;
      end
      if (next_write_b) begin
        shadow_b[d_flow] <= next_word_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !clearing) begin
      // a toggle changes exactly one bit of the latest pending word
      if (next_write_a && !rewrite && !take_advance && !take_slide) begin
        assert ($countones(next_word_a ^ shadow_a[d_flow]) == 1)
          else $error("bitmap A word of flow %0d changes %0d bits", d_flow, $countones(next_word_a ^ shadow_a[d_flow]));
      end
      if (next_write_b && !rewrite) begin
        assert ($countones(next_word_b ^ shadow_b[d_flow]) == 1)
          else $error("bitmap B word of flow %0d changes %0d bits", d_flow, $countones(next_word_b ^ shadow_b[d_flow]));
      end
      // the pending pushes never overflow their list
      assert (offered_count <= (PENDING_BITS + 1)'(PENDING + 1))
        else $error("%0d descriptors offered to the queue at once", offered_count);
      // every decision sees every earlier arrival
      if (d_valid) begin
        assert (word_a == shadow_a[d_flow] && word_b == shadow_b[d_flow])
          else $error("decision on flow %0d misses a pending bitmap word", d_flow);
        assert (map == (word_a ^ word_b ^ next_mask))
          else $error("arrival map of flow %0d differs from its words at positions %h", d_flow,
                      map ^ word_a ^ word_b ^ next_mask);
      end
      // a kept copy accepted at once is visible to the other plane within 6 cycles of its last beat
      if (w_valid && w_keep && w_uncontended) begin
        assert (16'(time_now - w_arrival) <= 16'd6)
          else $error("arrival of flow %0d seq %0d visible %0d cycles after its last beat", w_flow, w_seq, 16'(time_now - w_arrival));
      end
    end
  end
`endif

endmodule
