// Late store

module late_store
  import harderwijk_pkg::*;
#(
  parameter int LATE_INDEX_BITS = $clog2(LATE_ENTRIES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // insertion by the filter
  output logic                                 space,
  input  logic                                 insert_valid,
  input  logic [LOCAL_FLOW_BITS-1:0]           insert_flow,
  input  logic [SEQ_BITS-1:0]                  insert_seq,
  input  logic [SLOT_BITS-1:0]                 insert_slot,

  // cell buffer write starts
  input  logic                                 write_start_valid,
  input  logic [SLOT_BITS-1:0]                 write_start_slot,

  // search and removal by the release engine
  input  logic [LOCAL_FLOW_BITS-1:0]           search_flow,
  input  logic [SEQ_BITS-1:0]                  search_seq,
  output logic                                 hit,
  output logic                                 hit_ready,
  output logic [SLOT_BITS-1:0]                 hit_slot,
  input  logic                                 take,

  // drops behind a new E and of a closing flow
  input  logic                                 drop_valid,
  input  logic [LOCAL_FLOW_BITS-1:0]           drop_flow,
  input  logic [SEQ_BITS-1:0]                  drop_next,
  input  logic                                 close_busy,
  input  logic [LOCAL_FLOW_BITS-1:0]           closing_flow,

  // freed slots of dropped entries
  output logic                                 free_valid,
  output logic [SLOT_BITS-1:0]                 free_slot
);

  // entries
  logic [LATE_ENTRIES-1:0]       entry_valid;
  logic [LATE_ENTRIES-1:0]       entry_ready;
  logic [LATE_ENTRIES-1:0]       entry_dropped;
  logic [LOCAL_FLOW_BITS-1:0]    entry_flow [LATE_ENTRIES];
  logic [SEQ_BITS-1:0]           entry_seq [LATE_ENTRIES];
  logic [SLOT_BITS-1:0]          entry_slot [LATE_ENTRIES];
  logic [LATE_INDEX_BITS:0]      used;
  logic                          taken;

  // Count the insert of this cycle as used, because the filter decides the next copy while it is made.
  // A take is counted a cycle late, which only makes the room smaller.
  assign space = insert_valid ? used < (LATE_INDEX_BITS + 1)'(LATE_ENTRIES - 1)
                              : used < (LATE_INDEX_BITS + 1)'(LATE_ENTRIES);

  // first free entry
  logic [LATE_ENTRIES-1:0]       insert_select;
  logic                          lower_free;

  always_comb begin
    lower_free = 1'b0;
    for (int i = 0; i < LATE_ENTRIES; i++) begin
      insert_select[i] = insert_valid && !entry_valid[i] && !entry_dropped[i] && !lower_free;
      lower_free = lower_free || (!entry_valid[i] && !entry_dropped[i]);
    end
  end

  // search, one cycle
  logic [LATE_ENTRIES-1:0]       search_match;
  logic [LATE_ENTRIES-1:0]       live_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LATE_ENTRIES; i++) begin
      search_match[i] <= entry_flow[i] == search_flow && entry_seq[i] == search_seq;
    end
  end

  // Mask the registered match with the current valid bits, so that an entry dropped since the
  // search is never released.
  assign live_match = search_match & entry_valid;
  assign hit = |live_match;

  always_comb begin
    hit_slot = '0;
    hit_ready = 1'b0;
    for (int i = 0; i < LATE_ENTRIES; i++) begin
      if (live_match[i]) begin
        hit_slot = hit_slot | entry_slot[i];
        hit_ready = hit_ready | entry_ready[i];
      end
    end
  end

  // Drop the entries behind the new E of their flow, or of the closing flow. Compare whole numbers, because
  // the filter's window can run more than 64 numbers ahead of E.
  logic [LATE_ENTRIES-1:0]       drop_now;
  logic [SEQ_BITS-1:0]           drop_distance [LATE_ENTRIES];

  always_comb begin
    for (int i = 0; i < LATE_ENTRIES; i++) begin
      drop_distance[i] = entry_seq[i] - drop_next;
      drop_now[i] = entry_valid[i] && !(take && live_match[i]) &&
                    ((drop_valid && entry_flow[i] == drop_flow && drop_distance[i][SEQ_BITS-1]) ||
                     (close_busy && entry_flow[i] == closing_flow));
    end
  end

  // free the slot of one dropped entry per cycle
  logic                          free_pick_valid;
  logic [LATE_INDEX_BITS-1:0]    free_pick;

  always_comb begin
    free_pick_valid = |entry_dropped;
    free_pick = '0;
    for (int i = LATE_ENTRIES - 1; i >= 0; i--) begin
      if (entry_dropped[i]) begin
        free_pick = LATE_INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= entry_slot[free_pick];
  end

  // register write starts on entry, since they fan out to every entry
  logic                          written_valid;
  logic [SLOT_BITS-1:0]          written_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_start_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= write_start_slot;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dropped <= '0;
      taken <= 1'b0;
      used <= '0;
    end else begin
      for (int i = 0; i < LATE_ENTRIES; i++) begin
        if (insert_select[i]) begin
          entry_valid[i] <= 1'b1;
        end else if ((take && live_match[i]) || drop_now[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (drop_now[i]) begin
          entry_dropped[i] <= 1'b1;
        end else if (free_pick_valid && free_pick == LATE_INDEX_BITS'(i)) begin
          entry_dropped[i] <= 1'b0;
        end
      end
      taken <= take;
      used <= used + (LATE_INDEX_BITS + 1)'(insert_valid) - (LATE_INDEX_BITS + 1)'(taken) - (LATE_INDEX_BITS + 1)'(free_pick_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LATE_ENTRIES; i++) begin
      if (insert_select[i]) begin
        entry_ready[i] <= 1'b0;
        entry_flow[i] <= insert_flow;
        entry_seq[i] <= insert_seq;
        entry_slot[i] <= insert_slot;
      end else if (written_valid && entry_slot[i] == written_slot) begin
        entry_ready[i] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Judge only once a reset has been seen, because the state is undefined before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!insert_valid || used < (LATE_INDEX_BITS + 1)'(LATE_ENTRIES))
        else $error("late store insert while full");
      assert (!take || $onehot(live_match))
        else $error("late store take without exactly one matching entry");
    end
  end
`endif

endmodule
