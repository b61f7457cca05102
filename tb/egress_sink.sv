// Egress ready patterns

module egress_sink
  import harderwijk_pkg::*;
(
  input  logic               clk,
  input  longint             cycle,
  output logic [STREAMS-1:0] eg_ready
);

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS
  } pattern_t;

  pattern_t pattern [STREAMS];
  int ready_per_mille [STREAMS];
  int burst_on [STREAMS];
  int burst_off [STREAMS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      pattern[s] = READY_ALWAYS;
      ready_per_mille[s] = 1000;
      burst_on[s] = 1;
      burst_off[s] = 0;
    end
    eg_ready = '1;
  end

  function automatic void set_all(pattern_t value, int per_mille, int on_cycles, int off_cycles);
    for (int s = 0; s < STREAMS; s++) begin
      pattern[s] = value;
      ready_per_mille[s] = per_mille;
      burst_on[s] = on_cycles;
      burst_off[s] = off_cycles;
    end
  endfunction

  // drive ready for the next cycle
  always @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      case (pattern[s])
        READY_ALWAYS: eg_ready[s] <= 1'b1;
        READY_RANDOM: eg_ready[s] <= ($urandom % 1000) < ready_per_mille[s];
        default: eg_ready[s] <= ((cycle + 1 + 7 * s) % (burst_on[s] + burst_off[s])) < burst_on[s];
      endcase
    end
  end

endmodule
