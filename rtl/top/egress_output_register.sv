// Egress output register of one stream

module egress_output_register
  import harderwijk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic [HEADER_BITS-1:0] in_header,
  output logic                   in_ready,

  output logic                   eg_valid,
  output logic                   eg_last,
  output logic [WORD_BITS-1:0]   eg_data,
  output logic [HEADER_BITS-1:0] eg_header,
  input  logic                   eg_ready
);

  localparam int BITS = WORD_BITS + HEADER_BITS + 1;
  localparam int DEPTH = 4;
  localparam int COPIES = 16;
  localparam int GROUP_BITS = (BITS + COPIES - 1) / COPIES;

  logic [BITS-1:0]   in_word;
  logic [BITS-1:0]   entry [DEPTH];
  logic [BITS-1:0]   front_entry [2];
  logic [BITS-1:0]   entry_next [DEPTH];
  logic [BITS-1:0]   shifted [DEPTH];
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  shifted_valid;
  logic [DEPTH-1:0]  valid_next;
  logic [COPIES-1:0] ready_q;
  logic [COPIES-1:0] shown_q;
  logic [COPIES-1:0] taken;
  logic [COPIES-1:0] queue_ready_q;
  logic [COPIES-1:0] queue_shown_q;
  logic [COPIES-1:0] queue_taken;
  logic [DEPTH-1:0]  group_valid [COPIES];
  logic [BITS-1:0]   port_word;
  logic              accept_q;
  logic              push;
  logic [2:0]        count_next;

  // Register eg_ready and eg_valid before any logic uses them, in one copy per group of output bits for the port
  // and another for the queue. The word shown in a cycle was taken at the end of it when both were high, which
  // the queue learns one cycle later. Entry 0 then still holds that word, and the port shows entry 1
  // instead. These flops need no reset: eg_valid is low while the entries are in reset, and shown_q
  // follows it a cycle later, before any word can arrive.
  always_ff @(posedge clk) begin
    ready_q <= {COPIES{eg_ready}};
    shown_q <= {COPIES{eg_valid}};
    queue_ready_q <= {COPIES{eg_ready}};
    queue_shown_q <= {COPIES{eg_valid}};
  end

  assign taken = ready_q & shown_q;
  assign queue_taken = queue_ready_q & queue_shown_q;

  // show entry 0, or entry 1 once entry 0 has been taken
  always_comb begin
    for (int b = 0; b < BITS; b++) begin
      port_word[b] = taken[b / GROUP_BITS] ? entry[1][b] : entry[0][b];
    end
  end

  assign {eg_last, eg_header, eg_data} = port_word;
  assign eg_valid = taken[0] ? entry_valid[1] : entry_valid[0];

  // Drop the taken word, then put the incoming word into the first free entry. Free entries load the
  // incoming word anyway, which is harmless because their valid bits stay low.
  assign in_word = {in_last, in_header, in_data};
  assign push = in_valid && accept_q;

  // Shift each group of bits with a copy of the select of its own, so that the port nets drive only the outputs
  // and no select drives more than a group of the queue. Group 0's copy also updates the valid bits.
  always_comb begin
    for (int g = 0; g < COPIES; g++) begin
      group_valid[g] = queue_taken[g] ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    end
    for (int k = 0; k < DEPTH - 1; k++) begin
      for (int b = 0; b < BITS; b++) begin
        shifted[k][b] = queue_taken[b / GROUP_BITS] ? entry[k+1][b] : entry[k][b];
      end
    end
    shifted[DEPTH-1] = entry[DEPTH-1];
    shifted_valid = group_valid[0];
    for (int k = 0; k < DEPTH; k++) begin
      for (int b = 0; b < BITS; b++) begin
        entry_next[k][b] = group_valid[b / GROUP_BITS][k] ? shifted[k][b] : in_word[b];
      end
      valid_next[k] = shifted_valid[k] || (push && (k == 0 || shifted_valid[k-1]));
    end
    count_next = 3'(valid_next[0]) + 3'(valid_next[1]) + 3'(valid_next[2]) + 3'(valid_next[3]);
  end

  // Promise a cycle ahead. in_ready high means that a word shown by the assembler in the next cycle is
  // taken, so the assembler can register it as well. A word that is already promised may still arrive
  // then, and with it the queue must not be full whatever the port does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      in_ready <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      in_ready <= count_next + 3'(in_ready) < 3'(DEPTH);
      accept_q <= in_ready;
    end
  end

  // Keep entries 0 and 1 on the ungated clock, because they drive the ports. Entry k above them changes
  // only while entry k - 1 is full.
  always_ff @(posedge clk) begin
    front_entry[0] <= entry_next[0];
    front_entry[1] <= entry_next[1];
  end

  assign entry[0] = front_entry[0];
  assign entry[1] = front_entry[1];

  for (genvar k = 2; k < DEPTH; k++) begin : g_back
    logic            back_clk;
    logic [BITS-1:0] back_entry;

    clock_gate u_back_gate (
      .clk         (clk),
      .enable      (entry_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk) begin
      back_entry <= entry_next[k];
    end

    assign entry[k] = back_entry;
  end

endmodule
