// Slot allocator

module slot_allocator
  import harderwijk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // allocation
  output logic                                 available,
  output logic [SLOT_BITS-1:0]                 next_slot,
  input  logic                                 take,

  // release engine frees
  input  logic                                 free_a_valid,
  input  logic [SLOT_BITS-1:0]                 free_a_slot,

  // late store frees
  input  logic                                 free_b_valid,
  input  logic [SLOT_BITS-1:0]                 free_b_slot
);

  localparam int GROUP_BITS = 4;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam int GROUPS = SLOTS / GROUP_SIZE;
  localparam int PREFETCH = 4;
  localparam int PREFETCH_BITS = $clog2(PREFETCH + 1);

  // Hold back copies below this many free slots, because up to three kept copies are in the filter.
  localparam int RESERVE = 6;

  // Register the frees on entry, because both come from far units. A slot comes back a cycle later.
  logic                          freed_a_valid;
  logic [SLOT_BITS-1:0]          freed_a_slot;
  logic                          freed_b_valid;
  logic [SLOT_BITS-1:0]          freed_b_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_a_valid <= 1'b0;
      freed_b_valid <= 1'b0;
    end else begin
      freed_a_valid <= free_a_valid;
      freed_b_valid <= free_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_a_slot <= free_a_slot;
    freed_b_slot <= free_b_slot;
  end

  // free map without the prefetched slots, count with them
  logic [SLOTS-1:0]              free_map;
  logic [SLOT_BITS:0]            free_count;

  // lowest free slot, by groups of 16
  logic [GROUPS-1:0]             group_any;
  logic [GROUP_BITS-1:0]         group_first [GROUPS];
  logic [SLOT_BITS-GROUP_BITS-1:0] found_group;
  logic [SLOT_BITS-1:0]          found_slot;
  logic                          found_valid;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (free_map[g*GROUP_SIZE + i]) begin
          group_first[g] = GROUP_BITS'(i);
        end
      end
    end
    found_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        found_group = (SLOT_BITS - GROUP_BITS)'(g);
      end
    end
    found_valid = |group_any;
    found_slot = {found_group, group_first[found_group]};
  end

  // prefetch queue of slots ready to hand out
  logic [SLOT_BITS-1:0]          prefetched [PREFETCH];
  logic [PREFETCH_BITS-1:0]      prefetch_count;
  logic                          refill;

  assign refill = found_valid && (prefetch_count < PREFETCH_BITS'(PREFETCH) || take);
  assign next_slot = prefetched[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + PREFETCH_BITS'(refill) - PREFETCH_BITS'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (take && i < PREFETCH - 1) begin
        prefetched[i] <= prefetched[i + 1];
      end
      if (refill && PREFETCH_BITS'(i) == prefetch_count - PREFETCH_BITS'(take)) begin
        prefetched[i] <= found_slot;
      end
    end
  end

  // free map and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= ~(SLOTS'(1) << JUMP_SLOT);
      free_count <= (SLOT_BITS + 1)'(SLOTS - 1);
      available <= 1'b1;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((freed_a_valid && freed_a_slot == SLOT_BITS'(i)) || (freed_b_valid && freed_b_slot == SLOT_BITS'(i))) begin
          free_map[i] <= 1'b1;
        end else if (refill && found_slot == SLOT_BITS'(i)) begin
          free_map[i] <= 1'b0;
        end
      end
      free_count <= free_count - (SLOT_BITS + 1)'(take) + (SLOT_BITS + 1)'(freed_a_valid) + (SLOT_BITS + 1)'(freed_b_valid);
      available <= free_count - (SLOT_BITS + 1)'(take) >= (SLOT_BITS + 1)'(RESERVE);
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
      assert (!take || prefetch_count != '0)
        else $error("slot taken while none is prefetched");
      assert (!freed_a_valid || !free_map[freed_a_slot])
        else $error("slot %0d freed twice", freed_a_slot);
      assert (!freed_b_valid || !free_map[freed_b_slot])
        else $error("slot %0d freed twice", freed_b_slot);
      assert (!(freed_a_valid && freed_b_valid && freed_a_slot == freed_b_slot))
        else $error("slot %0d freed by both ports", freed_a_slot);
    end
  end
`endif

endmodule
