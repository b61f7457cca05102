// Lane receiver

module lane_receiver
  import harderwijk_pkg::*;
  import crc32_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       link_up,
  input  logic [TIME_BITS-1:0]       time_now,

  // lane port
  input  logic [BEAT_BITS-1:0]       lane_data,
  input  logic                       lane_valid,
  input  logic                       lane_start,
  output logic                       lane_credit,
  output logic                       lane_link,

  // copy request
  output logic                       copy_valid,
  input  logic                       copy_ready,
  output logic [1:0]                 copy_buffer,
  output logic [FLOW_BITS-1:0]       copy_flow,
  output logic [SEQ_BITS-1:0]        copy_seq,
  output logic [TIME_BITS-1:0]       copy_arrival,
  output logic                       copy_cancel,

  // decision
  input  logic                       decision_valid,
  input  logic [1:0]                 decision_buffer,
  input  logic                       decision_keep,

  // staging read-out
  input  logic                       stage_read_valid,
  input  logic [1:0]                 stage_read_buffer,
  input  logic [1:0]                 stage_read_word,
  output logic [WORD_BITS-1:0]       stage_word,
  input  logic                       write_done,
  input  logic [1:0]                 write_done_buffer,

  // bad copy and its loss event
  output logic                       bad_valid,
  output logic [1:0]                 bad_buffer,
  output logic [LOCAL_FLOW_BITS-1:0] bad_flow,
  input  logic                       loss_taken,
  input  logic [1:0]                 loss_taken_buffer
);

  localparam int BUFFERS = STAGING_BUFFERS;

  // seed of the CRC state advanced by one zero beat, as one affine map of the header's CRC field
  function automatic logic [31:0][31:0] look_seed_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       seed_column;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      for (int i = 0; i < 32; i++) begin
        seed_column[i] = CRC32_SEED_MASKS[i][j];
      end
      column = crc32_step64(seed_column, '0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] LOOK_SEED_MASKS = look_seed_masks();
  localparam logic [31:0] LOOK_SEED_CONSTANT = crc32_step64(CRC32_SEED_CONSTANT, '0);
  localparam int BEATS_PER_WORD = WORD_BITS / BEAT_BITS;

  // input register, with a copy of the data for the CRC to keep the staging load off its path
  logic [BEAT_BITS-1:0] beat_data;
  logic [BEAT_BITS-1:0] crc_data;
  logic                 beat_valid;
  logic                 beat_start;
  logic [TIME_BITS-1:0] beat_time;

  always_ff @(posedge clk) begin
    beat_data <= lane_data;
    crc_data <= lane_data;
    beat_valid <= lane_valid;
    beat_start <= lane_start;
    beat_time <= time_now;
  end

  // link state
  logic link_q;
  logic link_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
    end else begin
      link_q <= link_up;
    end
  end

  assign lane_link = link_q;
  assign link_rise = link_up && !link_q;

  // receive state
  logic                       receiving;
  logic [1:0]                 fill_buffer;
  logic [3:0]                 beat_count;
  logic                       final_beat;
  logic [LOCAL_FLOW_BITS-1:0] fill_flow;
  logic [BUFFERS-1:0]         busy;

  logic                       start_beat;
  logic                       payload_beat;
  logic                       last_beat;
  logic                       free_found;
  logic [1:0]                 free_buffer;

  assign start_beat = link_q && beat_valid && beat_start;
  assign payload_beat = link_q && beat_valid && !beat_start && receiving;
  assign last_beat = payload_beat && final_beat;

  // pick the lowest free buffer
  always_comb begin
    free_found = 1'b0;
    free_buffer = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (!busy[b]) begin
        free_found = 1'b1;
        free_buffer = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_q) begin
      receiving <= 1'b0;
    end else if (start_beat) begin
      receiving <= free_found;
    end else if (last_beat) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_beat) begin
      fill_buffer <= free_buffer;
      beat_count <= '0;
      fill_flow <= beat_data[HEADER_FLOW_LSB +: LOCAL_FLOW_BITS];
    end else if (payload_beat) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // The CRC step is split over two cycles to keep its parity trees short: the data part of a beat is
  // registered first, and the state is held already advanced by one zero beat (look = step(crc, 0)), so
  // that the next state is step(look ^ data_part, 0) and the residue after the last beat is look ^ data_part.
  logic [31:0] data_part;
  logic        data_part_valid;
  logic [31:0] look;
  logic [31:0] look_seed;
  logic [31:0] residue;
  logic [31:0] header_crc;
  logic        header_seen;

  always_ff @(posedge clk) begin
    if (payload_beat) begin
      data_part <= crc32_step64('0, crc_data);
    end
  end

  always_ff @(posedge clk) begin
    data_part_valid <= payload_beat;
  end

  assign residue = look ^ data_part;

  // Seed the state a cycle after the header beat, which no data part can meet.
  always_ff @(posedge clk) begin
    header_seen <= start_beat;
    if (start_beat) begin
      header_crc <= beat_data[HEADER_CRC_LSB +: 32];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      look_seed[i] = ^(header_crc & LOOK_SEED_MASKS[i]) ^ LOOK_SEED_CONSTANT[i];
    end
  end

  always_ff @(posedge clk) begin
    if (header_seen) begin
      look <= look_seed;
    end else if (data_part_valid) begin
      look <= crc32_step64(residue, '0);
    end
  end

  // flag the last payload beat a cycle ahead
  always_ff @(posedge clk) begin
    if (!link_q || start_beat) begin
      final_beat <= 1'b0;
    end else if (payload_beat) begin
      final_beat <= beat_count == 4'(CELL_BEATS - 2);
    end
  end

  // judge the copy two cycles after its last beat
  logic               check_valid;
  logic               check_cut;
  logic               check_queued;
  logic [1:0]         check_buffer;
  logic [LOCAL_FLOW_BITS-1:0] check_flow;
  logic               judge_valid;
  logic               judge_good;
  logic               judge_queued;
  logic [1:0]         judge_buffer;

  // A cell cut short by a new start is judged bad like a CRC error.
  always_ff @(posedge clk) begin
    if (!link_q) begin
      check_valid <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      check_valid <= last_beat || (start_beat && receiving);
      judge_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_cut <= beat_start;
    check_queued <= last_beat;
    check_buffer <= fill_buffer;
    check_flow <= fill_flow;
    judge_good <= !check_cut && residue == '0;
    judge_queued <= check_queued;
    judge_buffer <= check_buffer;
    bad_flow <= check_flow;
  end

  assign bad_valid = judge_valid && !judge_good;
  assign bad_buffer = judge_buffer;

  // Copies wait in arrival order, the head in flops that drive the request. A copy enters at its
  // last beat and is offered to the filter in the next cycle, before its check is done. If the check
  // fails and the filter has taken the copy already, copy_cancel withdraws it. Otherwise the copy
  // leaves the queue again. It is then the youngest entry, so it is the head only when it is alone.
  logic [BUFFERS-1:0][1:0]           queue_buffer;
  logic [BUFFERS-1:0][FLOW_BITS-1:0] queue_flow;
  logic [BUFFERS-1:0][SEQ_BITS-1:0]  queue_seq;
  logic [BUFFERS-1:0][TIME_BITS-1:0] queue_arrival;
  logic [1:0]                        queue_count;
  logic [FLOW_BITS-1:0]              fill_header_flow;
  logic [SEQ_BITS-1:0]               fill_header_seq;
  logic                              judge_taken;
  logic                              judge_failed;
  logic                              drop_youngest;
  logic                              accept;
  logic [1:0]                        push_position;

  always_ff @(posedge clk) begin
    if (start_beat) begin
      fill_header_flow <= beat_data[HEADER_FLOW_LSB +: FLOW_BITS];
      fill_header_seq <= beat_data[HEADER_SEQ_LSB +: SEQ_BITS];
    end
  end

  // note an unchecked copy that the filter took as the only entry
  always_ff @(posedge clk) begin
    judge_taken <= accept && check_queued && queue_count == 2'd1;
  end

  assign judge_failed = judge_valid && judge_queued && !judge_good;
  assign drop_youngest = judge_failed && !judge_taken;
  assign copy_cancel = judge_failed && judge_taken;
  assign copy_valid = queue_count != '0 && !(drop_youngest && queue_count == 2'd1);
  assign accept = copy_valid && copy_ready;
  assign push_position = queue_count - 2'(accept);

  assign copy_buffer = queue_buffer[0];
  assign copy_flow = queue_flow[0];
  assign copy_seq = queue_seq[0];
  assign copy_arrival = queue_arrival[0];

  always_ff @(posedge clk) begin
    if (!link_q) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(last_beat) - 2'(accept) - 2'(drop_youngest);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (last_beat && push_position == 2'(i)) begin
        queue_buffer[i] <= fill_buffer;
        queue_flow[i] <= fill_header_flow;
        queue_seq[i] <= fill_header_seq;
        queue_arrival[i] <= beat_time;
      end else if (accept && i < BUFFERS - 1) begin
        queue_buffer[i] <= queue_buffer[i+1];
        queue_flow[i] <= queue_flow[i+1];
        queue_seq[i] <= queue_seq[i+1];
        queue_arrival[i] <= queue_arrival[i+1];
      end
    end
  end

  // Register the decision on entry, since it comes from the middle of the slice. A discard frees its
  // buffer a cycle later.
  logic       decided_valid;
  logic [1:0] decided_buffer;
  logic       decided_keep;

  always_ff @(posedge clk) begin
    if (!link_q) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    decided_buffer <= decision_buffer;
    decided_keep <= decision_keep;
  end

  // Hold a bad copy's buffer, and so its credit, until the loss merge has taken its event. The fabric
  // then cannot send more bad copies than the merge has room for, whatever its credit turnaround.
  logic [BUFFERS-1:0] allocate;
  logic [BUFFERS-1:0] release_buffer;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      allocate[b] = start_beat && free_found && free_buffer == 2'(b);
      release_buffer[b] = (loss_taken && loss_taken_buffer == 2'(b))
                        || (decided_valid && !decided_keep && decided_buffer == 2'(b))
                        || (write_done && write_done_buffer == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (!link_q) begin
        busy[b] <= 1'b0;
      end else if (allocate[b]) begin
        busy[b] <= 1'b1;
      end else if (release_buffer[b]) begin
        busy[b] <= 1'b0;
      end
    end
  end

  // credit return, one pulse a cycle
  logic [1:0] credit_pending;
  logic [1:0] freed;
  logic       credit_issue;

  always_comb begin
    freed = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      freed = freed + 2'(release_buffer[b]);
    end
  end

  assign credit_issue = credit_pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
    end else if (link_rise) begin
      credit_pending <= 2'(BUFFERS);
    end else if (!link_q) begin
      credit_pending <= '0;
    end else begin
      credit_pending <= credit_pending + freed - 2'(credit_issue);
    end
  end

  // Clear the credit under the same condition that clears link_q, so that no credit leaves in the
  // cycle that lane_link falls.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !link_q) begin
      lane_credit <= 1'b0;
    end else begin
      lane_credit <= credit_issue;
    end
  end

  // Register the beat and its gate enable once more, so that every gate enable comes straight from a flop.
  logic [BEAT_BITS-1:0]                 store_data;
  logic [BUFFERS-1:0][CELL_BEATS-1:0]   store_enable;

  always_ff @(posedge clk) begin
    store_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int i = 0; i < CELL_BEATS; i++) begin
        store_enable[b][i] <= payload_beat && fill_buffer == 2'(b) && beat_count == 4'(i);
      end
    end
  end

  // staging buffers, clock-gated one beat at a time
  logic [BUFFERS-1:0][CELL_BEATS-1:0][BEAT_BITS-1:0] staging;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar i = 0; i < CELL_BEATS; i++) begin : g_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat_register;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_enable[b][i]),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_register <= store_data;
      end

      assign staging[b][i] = beat_register;
    end
  end

  // register the word select near the staging flops
  logic [BUFFERS-1:0][CELL_WORDS-1:0] word_select;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < CELL_WORDS; w++) begin
        word_select[b][w] <= stage_read_valid && stage_read_buffer == 2'(b) && stage_read_word == 2'(w);
      end
    end
  end

  // drive the selected word, zero when none is selected
  always_comb begin
    stage_word = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < CELL_WORDS; w++) begin
        if (word_select[b][w]) begin
          for (int j = 0; j < BEATS_PER_WORD; j++) begin
            stage_word[j*BEAT_BITS +: BEAT_BITS] = stage_word[j*BEAT_BITS +: BEAT_BITS]
                                                 | staging[b][w*BEATS_PER_WORD + j];
          end
        end
      end
    end
  end

endmodule
