// Merge slice

module merge_slice
  import harderwijk_pkg::*;
#(
  parameter bit SCAN_PASS = 1'b1
)
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  // test_mode has no use inside the slice, and scan_in feeds only the pass-through until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        scan_en,
  output logic [SCAN_CHAINS-1:0]      scan_out,
  input  logic [1:0]                  slice_id,

  // plane A lanes
  input  logic [LANES*BEAT_BITS-1:0]  pa_data,
  input  logic [LANES-1:0]            pa_valid,
  input  logic [LANES-1:0]            pa_start,
  output logic [LANES-1:0]            pa_credit,
  output logic [LANES-1:0]            pa_link,

  // plane B lanes
  input  logic [LANES*BEAT_BITS-1:0]  pb_data,
  input  logic [LANES-1:0]            pb_valid,
  input  logic [LANES-1:0]            pb_start,
  output logic [LANES-1:0]            pb_credit,
  output logic [LANES-1:0]            pb_link,

  input  logic [TIME_BITS-1:0]        time_now,

  // register bus
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  input  logic [REG_DATA_BITS-1:0]    cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [REG_DATA_BITS-1:0]    cfg_rdata,

  // releases
  output logic                        rel_cell_valid,
  output logic                        rel_hole,
  output logic [LOCAL_FLOW_BITS-1:0]  rel_flow,
  output logic [SEQ_BITS-1:0]         rel_seq,
  output logic                        rel_word_valid,
  output logic [WORD_BITS-1:0]        rel_data,
  input  logic                        rel_credit,

  // loss events
  output logic                        loss_valid,
  output logic [LOCAL_FLOW_BITS-1:0]  loss_flow
);

  localparam int LANE_COUNT = 2 * LANES;
  localparam int LANE_BITS = $clog2(LANE_COUNT);

  // Pass each chain through until the layout stitches it. Synthesis sets SCAN_PASS to 0, since the layout
  // drives scan_out from the stitched chain and the pass-through would only be taken out again.
  if (SCAN_PASS) begin : g_scan_pass
    assign scan_out = scan_in;
  end else begin : g_scan_tie
    assign scan_out = '0;
  end

  // register the reset once
  logic slice_rst_n;

  always_ff @(posedge clk_core) begin
    slice_rst_n <= rst_n;
  end

  // lanes: plane A first, then plane B
  logic [LANE_COUNT-1:0][BEAT_BITS-1:0]       lane_data;
  logic [LANE_COUNT-1:0]                      lane_valid;
  logic [LANE_COUNT-1:0]                      lane_start;
  logic [LANE_COUNT-1:0]                      lane_credit;
  logic [LANE_COUNT-1:0]                      lane_link;

  assign lane_data = {pb_data, pa_data};
  assign lane_valid = {pb_valid, pa_valid};
  assign lane_start = {pb_start, pa_start};
  assign pa_credit = lane_credit[LANES-1:0];
  assign pb_credit = lane_credit[LANE_COUNT-1:LANES];
  assign pa_link = lane_link[LANES-1:0];
  assign pb_link = lane_link[LANE_COUNT-1:LANES];

  // copy requests and decisions
  logic [LANE_COUNT-1:0]                      copy_valid;
  logic [LANE_COUNT-1:0]                      copy_ready;
  logic [LANE_COUNT-1:0][1:0]                 copy_buffer;
  logic [LANE_COUNT-1:0][FLOW_BITS-1:0]       copy_flow;
  logic [LANE_COUNT-1:0][SEQ_BITS-1:0]        copy_seq;
  logic [LANE_COUNT-1:0][TIME_BITS-1:0]       copy_arrival;
  logic [LANE_COUNT-1:0]                      copy_cancel;
  logic                                       decision_valid;
  logic [LANE_BITS-1:0]                       decision_lane;
  logic [1:0]                                 decision_buffer;
  logic                                       decision_keep;
  logic [SLOT_BITS-1:0]                       decision_slot;

  // staging read-out
  logic [LANE_COUNT-1:0]                      stage_read_valid;
  logic [1:0]                                 stage_read_buffer;
  logic [1:0]                                 stage_read_word;
  logic [LANE_COUNT-1:0][WORD_BITS-1:0]       stage_word;
  logic [LANE_COUNT-1:0]                      write_done;
  logic [1:0]                                 write_done_buffer;
  logic [LANE_COUNT-1:0]                      bad_valid;
  logic [LANE_COUNT-1:0][1:0]                 bad_buffer;
  logic [LANE_COUNT-1:0][LOCAL_FLOW_BITS-1:0] bad_flow;
  logic [LANE_COUNT-1:0]                      loss_taken;
  logic [1:0]                                 loss_taken_buffer;

  // cell buffer
  logic                                       write_valid;
  logic [1:0]                                 write_word;
  logic [SLOT_BITS-1:0]                       write_slot;
  logic [WORD_BITS-1:0]                       write_data;
  logic [CELL_WORDS-1:0]                      write_load;
  logic                                       write_start_valid;
  logic [SLOT_BITS-1:0]                       write_start_slot;
  logic                                       read_valid;
  logic [SLOT_BITS-1:0]                       read_slot;

  // slots, descriptors and late store
  logic                                       slot_available;
  logic [SLOT_BITS-1:0]                       slot_next;
  logic                                       slot_take;
  logic                                       free_engine_valid;
  logic [SLOT_BITS-1:0]                       free_engine_slot;
  logic                                       free_late_valid;
  logic [SLOT_BITS-1:0]                       free_late_slot;
  logic                                       push_valid;
  logic [DESC_BITS-1:0]                       push_descriptor;
  logic [SLOT_BITS:0]                         queue_write_pointer;
  logic                                       queue_room;
  logic                                       head_valid;
  logic [DESC_BITS-1:0]                       head_descriptor;
  logic                                       head_take;
  logic                                       late_space;
  logic                                       late_insert_valid;
  logic [LOCAL_FLOW_BITS-1:0]                 late_insert_flow;
  logic [SEQ_BITS-1:0]                        late_insert_seq;
  logic [SLOT_BITS-1:0]                       late_insert_slot;
  logic [LOCAL_FLOW_BITS-1:0]                 late_search_flow;
  logic [SEQ_BITS-1:0]                        late_search_seq;
  logic                                       late_hit;
  logic                                       late_hit_ready;
  logic [SLOT_BITS-1:0]                       late_hit_slot;
  logic                                       late_take;
  logic                                       late_drop_valid;
  logic [LOCAL_FLOW_BITS-1:0]                 late_drop_flow;
  logic [SEQ_BITS-1:0]                        late_drop_next;

  // filter and release engine
  logic                                       advance_valid;
  logic                                       advance_ready;
  logic [LOCAL_FLOW_BITS-1:0]                 advance_flow;
  logic [SEQ_BITS-1:0]                        advance_next;
  logic                                       close_valid;
  logic [LOCAL_FLOW_BITS-1:0]                 close_flow;
  logic                                       close_busy;
  logic [LOCAL_FLOW_BITS-1:0]                 closing_flow;
  logic                                       engine_state_valid;
  logic                                       engine_state_ready;
  logic [LOCAL_FLOW_BITS-1:0]                 engine_state_flow;
  logic [SEQ_BITS-1:0]                        engine_state_next;
  logic                                       engine_state_open;
  logic [GAP_BITS-1:0]                        engine_state_gap;
  logic                                       state_write_valid;
  logic [LOCAL_FLOW_BITS-1:0]                 state_write_flow;
  logic [SEQ_BITS-1:0]                        state_write_next;
  logic                                       state_write_open;
  logic [GAP_BITS-1:0]                        state_write_gap;
  logic                                       clear_done;

  // registers
  logic [DELAY_BITS-1:0]                      delay;
  logic                                       state_read_request;
  logic [LOCAL_FLOW_BITS-1:0]                 state_read_flow;
  logic                                       state_read_done;
  logic [17:0]                                state_read_data;
  logic                                       event_kept;
  logic                                       event_duplicate;
  logic                                       event_window_discard;
  logic                                       event_slice_discard;
  logic                                       event_late_overflow;
  logic                                       event_hole;
  logic                                       event_rebase;
  logic                                       event_closed_discard;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    lane_receiver u_lane (
      .clk               (clk_core),
      .rst_n             (slice_rst_n),
      .scan_en           (scan_en),
      .link_up           (clear_done),
      .time_now          (time_now),
      .lane_data         (lane_data[l]),
      .lane_valid        (lane_valid[l]),
      .lane_start        (lane_start[l]),
      .lane_credit       (lane_credit[l]),
      .lane_link         (lane_link[l]),
      .copy_valid        (copy_valid[l]),
      .copy_ready        (copy_ready[l]),
      .copy_buffer       (copy_buffer[l]),
      .copy_flow         (copy_flow[l]),
      .copy_seq          (copy_seq[l]),
      .copy_arrival      (copy_arrival[l]),
      .copy_cancel       (copy_cancel[l]),
      .decision_valid    (decision_valid && decision_lane == LANE_BITS'(l)),
      .decision_buffer   (decision_buffer),
      .decision_keep     (decision_keep),
      .stage_read_valid  (stage_read_valid[l]),
      .stage_read_buffer (stage_read_buffer),
      .stage_read_word   (stage_read_word),
      .stage_word        (stage_word[l]),
      .write_done        (write_done[l]),
      .write_done_buffer (write_done_buffer),
      .bad_valid         (bad_valid[l]),
      .bad_buffer        (bad_buffer[l]),
      .bad_flow          (bad_flow[l]),
      .loss_taken        (loss_taken[l]),
      .loss_taken_buffer (loss_taken_buffer)
    );
  end

  // time registered in the engine
  logic [TIME_BITS-1:0]               time_registered;

  duplicate_filter u_filter (
    .clk                  (clk_core),
    .rst_n                (slice_rst_n),
    .slice_id             (slice_id),
    .time_now             (time_now),
    .time_registered      (time_registered),
    .delay                (delay),
    .copy_valid           (copy_valid),
    .copy_ready           (copy_ready),
    .copy_buffer          (copy_buffer),
    .copy_flow            (copy_flow),
    .copy_seq             (copy_seq),
    .copy_arrival         (copy_arrival),
    .copy_cancel          (copy_cancel),
    .decision_valid       (decision_valid),
    .decision_lane        (decision_lane),
    .decision_buffer      (decision_buffer),
    .decision_keep        (decision_keep),
    .decision_slot        (decision_slot),
    .slot_available       (slot_available),
    .slot_next            (slot_next),
    .slot_take            (slot_take),
    .queue_room           (queue_room),
    .push_valid           (push_valid),
    .push_descriptor      (push_descriptor),
    .late_space           (late_space),
    .late_insert_valid    (late_insert_valid),
    .late_insert_flow     (late_insert_flow),
    .late_insert_seq      (late_insert_seq),
    .late_insert_slot     (late_insert_slot),
    .advance_valid        (advance_valid),
    .advance_ready        (advance_ready),
    .advance_flow         (advance_flow),
    .advance_next         (advance_next),
    .close_busy           (close_busy),
    .closing_flow         (closing_flow),
    .engine_state_valid   (engine_state_valid),
    .engine_state_ready   (engine_state_ready),
    .engine_state_flow    (engine_state_flow),
    .engine_state_next    (engine_state_next),
    .engine_state_open    (engine_state_open),
    .engine_state_gap     (engine_state_gap),
    .state_write_valid    (state_write_valid),
    .state_write_flow     (state_write_flow),
    .state_write_next     (state_write_next),
    .state_write_open     (state_write_open),
    .state_write_gap      (state_write_gap),
    .clear_done           (clear_done),
    .event_kept           (event_kept),
    .event_duplicate      (event_duplicate),
    .event_window_discard (event_window_discard),
    .event_slice_discard  (event_slice_discard),
    .event_late_overflow  (event_late_overflow),
    .event_rebase         (event_rebase),
    .event_closed_discard (event_closed_discard)
  );

  slot_allocator u_slots (
    .clk          (clk_core),
    .rst_n        (slice_rst_n),
    .available    (slot_available),
    .next_slot    (slot_next),
    .take         (slot_take),
    .free_a_valid (free_engine_valid),
    .free_a_slot  (free_engine_slot),
    .free_b_valid (free_late_valid),
    .free_b_slot  (free_late_slot)
  );

  descriptor_queue u_queue (
    .clk             (clk_core),
    .rst_n           (slice_rst_n),
    .push_valid      (push_valid),
    .push_descriptor (push_descriptor),
    .write_pointer   (queue_write_pointer),
    .room            (queue_room),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_take       (head_take)
  );

  late_store u_late (
    .clk               (clk_core),
    .rst_n             (slice_rst_n),
    .space             (late_space),
    .insert_valid      (late_insert_valid),
    .insert_flow       (late_insert_flow),
    .insert_seq        (late_insert_seq),
    .insert_slot       (late_insert_slot),
    .write_start_valid (write_start_valid),
    .write_start_slot  (write_start_slot),
    .search_flow       (late_search_flow),
    .search_seq        (late_search_seq),
    .hit               (late_hit),
    .hit_ready         (late_hit_ready),
    .hit_slot          (late_hit_slot),
    .take              (late_take),
    .drop_valid        (late_drop_valid),
    .drop_flow         (late_drop_flow),
    .drop_next         (late_drop_next),
    .close_busy        (close_busy),
    .closing_flow      (closing_flow),
    .free_valid        (free_late_valid),
    .free_slot         (free_late_slot)
  );

  release_engine u_engine (
    .clk                 (clk_core),
    .rst_n               (slice_rst_n),
    .time_now            (time_now),
    .time_registered     (time_registered),
    .clear_done          (clear_done),
    .head_valid          (head_valid),
    .head_descriptor     (head_descriptor),
    .head_take           (head_take),
    .queue_write_pointer (queue_write_pointer),
    .state_write_valid   (state_write_valid),
    .state_write_flow    (state_write_flow),
    .state_write_next    (state_write_next),
    .state_write_open    (state_write_open),
    .state_write_gap     (state_write_gap),
    .engine_state_valid  (engine_state_valid),
    .engine_state_ready  (engine_state_ready),
    .engine_state_flow   (engine_state_flow),
    .engine_state_next   (engine_state_next),
    .engine_state_open   (engine_state_open),
    .engine_state_gap    (engine_state_gap),
    .advance_valid       (advance_valid),
    .advance_ready       (advance_ready),
    .advance_flow        (advance_flow),
    .advance_next        (advance_next),
    .late_search_flow    (late_search_flow),
    .late_search_seq     (late_search_seq),
    .late_hit            (late_hit),
    .late_hit_ready      (late_hit_ready),
    .late_hit_slot       (late_hit_slot),
    .late_take           (late_take),
    .late_drop_valid     (late_drop_valid),
    .late_drop_flow      (late_drop_flow),
    .late_drop_next      (late_drop_next),
    .close_valid         (close_valid),
    .close_flow          (close_flow),
    .close_busy          (close_busy),
    .closing_flow        (closing_flow),
    .state_read_request  (state_read_request),
    .state_read_flow     (state_read_flow),
    .state_read_done     (state_read_done),
    .state_read_data     (state_read_data),
    .rel_cell_valid      (rel_cell_valid),
    .rel_hole            (rel_hole),
    .rel_flow            (rel_flow),
    .rel_seq             (rel_seq),
    .rel_credit          (rel_credit),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .free_valid          (free_engine_valid),
    .free_slot           (free_engine_slot),
    .event_hole          (event_hole)
  );

  write_scheduler u_scheduler (
    .clk               (clk_core),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .decision_valid    (decision_valid),
    .decision_lane     (decision_lane),
    .decision_buffer   (decision_buffer),
    .decision_keep     (decision_keep),
    .decision_slot     (decision_slot),
    .stage_read_valid  (stage_read_valid),
    .stage_read_buffer (stage_read_buffer),
    .stage_read_word   (stage_read_word),
    .stage_word        (stage_word),
    .write_done        (write_done),
    .write_done_buffer (write_done_buffer),
    .write_valid       (write_valid),
    .write_word        (write_word),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .write_load        (write_load)
  );

  cell_buffer u_buffer (
    .clk               (clk_core),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_word        (write_word),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .write_load        (write_load),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .write_start_valid (write_start_valid),
    .write_start_slot  (write_start_slot),
    .rel_word_valid    (rel_word_valid),
    .rel_data          (rel_data)
  );

  loss_merge u_loss (
    .clk          (clk_core),
    .rst_n        (slice_rst_n),
    .bad_valid    (bad_valid),
    .bad_buffer   (bad_buffer),
    .bad_flow     (bad_flow),
    .taken        (loss_taken),
    .taken_buffer (loss_taken_buffer),
    .loss_valid   (loss_valid),
    .loss_flow    (loss_flow)
  );

  slice_registers u_registers (
    .clk                  (clk_core),
    .rst_n                (slice_rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .delay                (delay),
    .clear_done           (clear_done),
    .close_busy           (close_busy),
    .close_valid          (close_valid),
    .close_flow           (close_flow),
    .state_read_request   (state_read_request),
    .state_read_flow      (state_read_flow),
    .state_read_done      (state_read_done),
    .state_read_data      (state_read_data),
    .event_kept           (event_kept),
    .event_duplicate      (event_duplicate),
    .event_window_discard (event_window_discard),
    .event_slice_discard  (event_slice_discard),
    .event_bad_crc        (bad_valid),
    .event_late_overflow  (event_late_overflow),
    .event_hole           (event_hole),
    .event_rebase         (event_rebase),
    .event_closed_discard (event_closed_discard)
  );

endmodule
