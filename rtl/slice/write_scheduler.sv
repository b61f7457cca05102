// Cell buffer write scheduler

module write_scheduler
  import harderwijk_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // decision
  input  logic                                   decision_valid,
  input  logic [$clog2(2*LANES)-1:0]             decision_lane,
  input  logic [1:0]                             decision_buffer,
  input  logic                                   decision_keep,
  input  logic [SLOT_BITS-1:0]                   decision_slot,

  // staging read-out
  output logic [2*LANES-1:0]                     stage_read_valid,
  output logic [1:0]                             stage_read_buffer,
  output logic [1:0]                             stage_read_word,
  input  logic [2*LANES-1:0][WORD_BITS-1:0]      stage_word,
  output logic [2*LANES-1:0]                     write_done,
  output logic [1:0]                             write_done_buffer,

  // word stream to the cell buffer
  output logic                                   write_valid,
  output logic [1:0]                             write_word,
  output logic [SLOT_BITS-1:0]                   write_slot,
  output logic [WORD_BITS-1:0]                   write_data,
  output logic [CELL_WORDS-1:0]                  write_load
);

  localparam int LANE_COUNT = 2 * LANES;
  localparam int LANE_BITS = $clog2(LANE_COUNT);

  // One entry per staging buffer, so the queue never fills.
  localparam int QUEUE_BITS = $clog2(STAGING_BUFFERS * LANE_COUNT);
  localparam int QUEUE_DEPTH = 2 ** QUEUE_BITS;

  // kept-copy queue
  logic [QUEUE_DEPTH-1:0][LANE_BITS-1:0] queue_lane;
  logic [QUEUE_DEPTH-1:0][1:0]           queue_buffer;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] queue_slot;
  logic [QUEUE_BITS:0]                   write_pointer;
  logic [QUEUE_BITS:0]                   read_pointer;
  logic                                  queue_empty;
  logic                                  push;
  logic                                  pop;

  assign push = decision_valid && decision_keep;
  assign queue_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (QUEUE_BITS+1)'(push);
      read_pointer <= read_pointer + (QUEUE_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_lane[write_pointer[QUEUE_BITS-1:0]] <= decision_lane;
      queue_buffer[write_pointer[QUEUE_BITS-1:0]] <= decision_buffer;
      queue_slot[write_pointer[QUEUE_BITS-1:0]] <= decision_slot;
    end
  end

  // word select, one word a cycle, waves back to back
  logic                  select_valid;
  logic [LANE_BITS-1:0]  select_lane;
  logic [SLOT_BITS-1:0]  select_slot;
  logic                  select_last;
  logic [LANE_COUNT-1:0] head_lane;

  assign select_last = !select_valid || stage_read_word == 2'(CELL_WORDS - 1);
  assign pop = select_last && !queue_empty;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      head_lane[l] = queue_lane[read_pointer[QUEUE_BITS-1:0]] == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      stage_read_valid <= '0;
    end else if (select_last) begin
      select_valid <= !queue_empty;
      stage_read_valid <= queue_empty ? '0 : head_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      select_lane <= queue_lane[read_pointer[QUEUE_BITS-1:0]];
      select_slot <= queue_slot[read_pointer[QUEUE_BITS-1:0]];
      stage_read_buffer <= queue_buffer[read_pointer[QUEUE_BITS-1:0]];
      stage_read_word <= '0;
    end else if (select_valid) begin
      stage_read_word <= stage_read_word + 2'd1;
    end
  end

  // follow the select registers inside the lanes
  logic                  readout_valid;
  logic [LANE_BITS-1:0]  readout_lane;
  logic [1:0]            readout_buffer;
  logic [1:0]            readout_word;
  logic [SLOT_BITS-1:0]  readout_slot;
  logic                  readout_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    readout_lane <= select_lane;
    readout_buffer <= stage_read_buffer;
    readout_word <= stage_read_word;
    readout_slot <= select_slot;
  end

  assign readout_last = readout_valid && readout_word == 2'(CELL_WORDS - 1);

  // free the staging buffer once its last word is captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        write_done[l] <= readout_last && readout_lane == LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_done_buffer <= readout_buffer;
  end

  // plane registers
  logic [1:0][WORD_BITS-1:0] plane_merge;
  logic [1:0][WORD_BITS-1:0] plane_word;
  logic                      plane_clk;

  always_comb begin
    plane_merge = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LANES; l++) begin
        plane_merge[p] = plane_merge[p] | stage_word[p*LANES + l];
      end
    end
  end

  clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (readout_valid),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    plane_word <= plane_merge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= readout_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= readout_word;
    write_slot <= readout_slot;
  end

  // decode the bank load enables into flops for the cell buffer's clock gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_load <= '0;
    end else begin
      for (int k = 0; k < CELL_WORDS; k++) begin
        write_load[k] <= readout_valid && readout_word == 2'(k);
      end
    end
  end

  assign write_data = plane_word[0] | plane_word[1];

endmodule
