// Descriptor queue

module descriptor_queue
  import harderwijk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // push by the filter
  input  logic                                 push_valid,
  input  logic [DESC_BITS-1:0]                 push_descriptor,
  output logic [SLOT_BITS:0]                   write_pointer,
  output logic                                 room,

  // prefetched head
  output logic                                 head_valid,
  output logic [DESC_BITS-1:0]                 head_descriptor,
  input  logic                                 head_take
);

  localparam int HEAD_ENTRIES = 2;

  // Keep room for the pushes of three decisions in flight and the filter's pending pushes, two each at a
  // rebase over waiting cells.
  localparam int ROOM_MARGIN = 12;

  // pointers into the memory
  logic [SLOT_BITS:0]          read_pointer;
  logic                        fetch;
  logic                        fetch_wait;

  // prefetched heads
  logic [DESC_BITS-1:0]        held [HEAD_ENTRIES];
  logic [1:0]                  held_count;
  logic [1:0]                  in_use;
  logic                        head_room;
  logic [DESC_BITS-1:0]        memory_rdata;

  // Reads use the cycles without a push, so a push is never held back.
  assign in_use = held_count + {1'b0, fetch_wait};
  assign head_room = in_use < 2'(HEAD_ENTRIES) || (in_use == 2'(HEAD_ENTRIES) && head_take && !fetch_wait);
  assign fetch = !push_valid && read_pointer != write_pointer && head_room;

  sram_256x34 u_memory (
    .clk   (clk),
    .ce    (push_valid || fetch),
    .we    (push_valid),
    .addr  (push_valid ? write_pointer[SLOT_BITS-1:0] : read_pointer[SLOT_BITS-1:0]),
    .wdata (push_descriptor),
    .rdata (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_wait <= 1'b0;
      held_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fetch_wait <= fetch;
      held_count <= held_count + 2'(fetch_wait) - 2'(head_take);
    end
  end

  // room for a decision's pushes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= (write_pointer - read_pointer) + (SLOT_BITS + 1)'(in_use) < (SLOT_BITS + 1)'(SLOTS - ROOM_MARGIN);
    end
  end

  // shift the heads on a take, append the returning read
  always_ff @(posedge clk) begin
    if (head_take) begin
      held[0] <= held[1];
    end
    if (fetch_wait) begin
      if (held_count == 2'd0 || (held_count == 2'd1 && head_take)) begin
        held[0] <= memory_rdata;
      end else begin
        held[1] <= memory_rdata;
      end
    end
  end

  assign head_valid = held_count != 2'd0;
  assign head_descriptor = held[0];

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
      assert (!push_valid || (write_pointer - read_pointer) + (SLOT_BITS + 1)'(in_use) < (SLOT_BITS + 1)'(SLOTS))
        else $error("descriptor queue overflow");
      assert (!head_take || head_valid)
        else $error("descriptor queue take while empty");
    end
  end
`endif

endmodule
