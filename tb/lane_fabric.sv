// Fabric model of both planes

module lane_fabric
  import harderwijk_pkg::*;
  import harderwijk_tb_pkg::*;
(
  input  logic                      clk,
  input  longint                    cycle,
  output logic [PLANE_LANES*64-1:0] pa_data,
  output logic [PLANE_LANES-1:0]    pa_valid,
  output logic [PLANE_LANES-1:0]    pa_start,
  input  logic [PLANE_LANES-1:0]    pa_credit,
  input  logic [PLANE_LANES-1:0]    pa_link,
  output logic [PLANE_LANES*64-1:0] pb_data,
  output logic [PLANE_LANES-1:0]    pb_valid,
  output logic [PLANE_LANES-1:0]    pb_start,
  input  logic [PLANE_LANES-1:0]    pb_credit,
  input  logic [PLANE_LANES-1:0]    pb_link
);

  // Credit turnaround: a pulse in cycle c allows a start in cycle c + TURNAROUND.
  int turnaround = 4;
  localparam int MAX_LANE_FLOWS = LOCAL_FLOWS;
  localparam int ROGUE_START_CYCLES = 64;
  localparam int ROGUE_TAIL_CYCLES = 3;

  // The lane outputs come from flops with a synchronous reset, which the core reset reaches through its
  // synchronizer and pipeline. Until then a gate-level run from a random start shows random values, so
  // the fabric takes every link as low and judges no credit in the first cycles.
  localparam int RESET_SETTLE_CYCLES = 8;

  // traffic of each plane-A lane; plane B carries the same cells on lane_b_map
  bit lane_active [PLANE_LANES];
  int lane_period [PLANE_LANES];
  longint lane_next_time [PLANE_LANES];
  int lane_remaining [PLANE_LANES];
  int lane_flow_count [PLANE_LANES];
  bit [7:0] lane_flows [PLANE_LANES][MAX_LANE_FLOWS];
  int lane_flow_pick [PLANE_LANES];
  int lane_skew [2][PLANE_LANES];
  int lane_b_map [PLANE_LANES];
  int bad_rate [2][PLANE_LANES];
  int drop_rate [2][PLANE_LANES];
  int both_drop_rate [PLANE_LANES];
  int gap_rate [2][PLANE_LANES];
  bit [15:0] flow_seq [SLICES][LOCAL_FLOWS];
  impairment_t impairments [bit [25:0]];
  bit rogue_enable;
  int short_cells [2][PLANE_LANES];
  bit [63:0] seed_base;
  longint seed_count;

  // lane state by plane
  lane_cell_t lane_queue [2][PLANE_LANES][$];
  lane_cell_t current [2][PLANE_LANES];
  int beat_index [2][PLANE_LANES];
  int credits [2][PLANE_LANES];
  longint credit_due [2][PLANE_LANES][$];
  longint link_low_cycles [2][PLANE_LANES];
  longint link_up_cycles [2][PLANE_LANES];
  longint link_rise_cycle [2][PLANE_LANES];
  longint first_start_cycle [2][PLANE_LANES];

  // statistics
  longint cells_generated;
  longint cells_started [2][PLANE_LANES];
  longint stall_cycles [2][PLANE_LANES];
  int credit_errors;

  initial begin
    seed_base = 64'h5EED;
    seed_count = 0;
    cells_generated = 0;
    credit_errors = 0;
    rogue_enable = 0;
    for (int l = 0; l < PLANE_LANES; l++) begin
      lane_active[l] = 0;
      lane_b_map[l] = l % LANES;
      both_drop_rate[l] = 0;
      for (int p = 0; p < 2; p++) begin
        lane_skew[p][l] = 0;
        bad_rate[p][l] = 0;
        drop_rate[p][l] = 0;
        gap_rate[p][l] = 0;
        beat_index[p][l] = 0;
        credits[p][l] = 0;
        link_low_cycles[p][l] = 0;
        link_up_cycles[p][l] = 0;
        cells_started[p][l] = 0;
        stall_cycles[p][l] = 0;
        short_cells[p][l] = 0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        flow_seq[s][f] = 0;
      end
    end
    pa_data = '0;
    pa_valid = '0;
    pa_start = '0;
    pb_data = '0;
    pb_valid = '0;
    pb_start = '0;
  end

  // lane set-up; a negative start queues one cell that waits for the link instead of being lost
  function automatic void lane_setup(int lane, int period, longint start, int count);
    lane_active[lane] = 1;
    lane_period[lane] = period;
    lane_next_time[lane] = start;
    lane_remaining[lane] = count;
    lane_flow_count[lane] = 0;
    lane_flow_pick[lane] = 0;
  endfunction

  function automatic void lane_add_flow(int lane, bit [7:0] flow, bit [15:0] first_seq);
    lane_flows[lane][lane_flow_count[lane]] = flow;
    lane_flow_count[lane]++;
    flow_seq[lane / LANES][flow] = first_seq;
  endfunction

  function automatic void lane_stop(int lane);
    lane_active[lane] = 0;
  endfunction

  function automatic void set_skew(int lane, int skew_a, int skew_b);
    lane_skew[0][lane] = skew_a;
    lane_skew[1][lane] = skew_b;
  endfunction

  function automatic void set_losses(int lane, int bad_a, int bad_b, int both);
    bad_rate[0][lane] = bad_a;
    bad_rate[1][lane] = bad_b;
    both_drop_rate[lane] = both;
  endfunction

  // cells that one plane never sends, by plane, in thousandths
  function automatic void set_drops(int lane, int drop_a, int drop_b);
    drop_rate[0][lane] = drop_a;
    drop_rate[1][lane] = drop_b;
  endfunction

  // invalid cycles between beats, in thousandths, on both planes
  function automatic void set_gaps(int lane, int per_mille);
    gap_rate[0][lane] = per_mille;
    gap_rate[1][lane] = per_mille;
  endfunction

  function automatic void impair(int slice, bit [7:0] flow, bit [15:0] seq, impairment_t value);
    impairments[{2'(slice), flow, seq}] = value;
  endfunction

  // queue one cell on one plane at a given header cycle
  function automatic void inject(int plane, int lane, bit [9:0] flow, bit [15:0] seq, bit [63:0] seed, bit bad,
                                 longint at);
    lane_cell_t queued;
    queued.header = make_header(flow, seq, crc_payload(make_payload(seed)));
    queued.seed = seed;
    queued.flip_bit = bad ? int'($urandom % (CELL_BYTES * 8)) : -1;
    queued.not_before = at;
    queued.born = at;
    lane_queue[plane][lane].push_back(queued);
  endfunction

  // stop every lane and forget queued cells
  function automatic void quiet();
    for (int l = 0; l < PLANE_LANES; l++) begin
      lane_active[l] = 0;
      lane_b_map[l] = l % LANES;
      both_drop_rate[l] = 0;
      for (int p = 0; p < 2; p++) begin
        lane_queue[p][l].delete();
        lane_skew[p][l] = 0;
        bad_rate[p][l] = 0;
        drop_rate[p][l] = 0;
        gap_rate[p][l] = 0;
      end
    end
    impairments.delete();
  endfunction

  function automatic bit shorts_done();
    foreach (short_cells[p, l]) begin
      if (short_cells[p][l] > 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit idle();
    for (int l = 0; l < PLANE_LANES; l++) begin
      if (lane_active[l]) begin
        return 0;
      end
      for (int p = 0; p < 2; p++) begin
        if (lane_queue[p][l].size() != 0 || beat_index[p][l] != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic longint total_stalls();
    longint total;
    total = 0;
    for (int l = 0; l < PLANE_LANES; l++) begin
      total += stall_cycles[0][l] + stall_cycles[1][l];
    end
    return total;
  endfunction

  function automatic void clear_stalls();
    for (int l = 0; l < PLANE_LANES; l++) begin
      stall_cycles[0][l] = 0;
      stall_cycles[1][l] = 0;
    end
  endfunction

  function automatic bit chance(int per_mille);
    return per_mille > 0 && ($urandom % 1000) < per_mille;
  endfunction

  // make one cell of a lane and queue it on both planes
  function automatic void generate_cell(int lane);
    int slice;
    bit [7:0] flow;
    bit [15:0] seq;
    bit [63:0] seed;
    bit [63:0] header;
    impairment_t impairment;
    lane_cell_t queued;
    bit drop [2];
    bit bad [2];
    bit [63:0] header_xor [2];
    int extra [2];

    slice = lane / LANES;
    flow = lane_flows[lane][lane_flow_pick[lane]];
    lane_flow_pick[lane] = (lane_flow_pick[lane] + 1) % lane_flow_count[lane];
    seq = flow_seq[slice][flow];
    flow_seq[slice][flow] = seq + 1;
    seed = mix64(seed_base ^ 64'(seed_count));
    seed_count++;
    header = make_header({2'(slice), flow}, seq, crc_payload(make_payload(seed)));
    cells_generated++;

    // random losses, then any directed impairment
    drop[0] = chance(drop_rate[0][lane]);
    drop[1] = chance(drop_rate[1][lane]);
    if (chance(both_drop_rate[lane])) begin
      drop[0] = 1;
      drop[1] = 1;
    end
    bad[0] = chance(bad_rate[0][lane]);
    bad[1] = !bad[0] && chance(bad_rate[1][lane]);
    header_xor[0] = 0;
    header_xor[1] = 0;
    extra[0] = 0;
    extra[1] = 0;
    if (impairments.exists({2'(slice), flow, seq})) begin
      impairment = impairments[{2'(slice), flow, seq}];
      drop[0] = impairment.drop_a;
      drop[1] = impairment.drop_b;
      bad[0] = impairment.bad_a;
      bad[1] = impairment.bad_b;
      header_xor[0] = impairment.header_xor_a;
      header_xor[1] = impairment.header_xor_b;
      extra[1] = impairment.extra_delay_b;
    end

    for (int p = 0; p < 2; p++) begin
      int target;
      target = p == 0 ? lane : slice * LANES + lane_b_map[lane];
      queued.header = header ^ header_xor[p];
      queued.seed = seed;
      queued.flip_bit = bad[p] ? int'($urandom % (CELL_BYTES * 8)) : -1;
      queued.not_before = lane_next_time[lane] + lane_skew[p][lane] + extra[p];
      queued.born = lane_next_time[lane];
      if (!drop[p]) begin
        lane_queue[p][target].push_back(queued);
      end
    end
  endfunction

  // beat of the current cell, with its bit error if any
  function automatic bit [63:0] cell_beat(lane_cell_t queued, int beat);
    bit [63:0] value;
    value = payload_beat(queued.seed, beat);
    if (queued.flip_bit >= 64 * beat && queued.flip_bit < 64 * (beat + 1)) begin
      value[queued.flip_bit - 64 * beat] = ~value[queued.flip_bit - 64 * beat];
    end
    return value;
  endfunction

  always @(posedge clk) begin
    // generate cells that are due
    for (int l = 0; l < PLANE_LANES; l++) begin
      if (lane_active[l] && lane_next_time[l] <= cycle + 1) begin
        if (lane_remaining[l] == 0 || lane_flow_count[l] == 0) begin
          lane_active[l] = 0;
        end else begin
          if (lane_next_time[l] >= 0 && lane_next_time[l] + 2 < cycle) begin
            $display("BENCH ERROR %0d: lane %0d was set up to start in the past, at %0d", cycle, l, lane_next_time[l]);
            credit_errors++;
            lane_next_time[l] = cycle;
          end
          generate_cell(l);
          lane_next_time[l] += lane_period[l];
          if (lane_remaining[l] > 0) begin
            lane_remaining[l]--;
          end
        end
      end
    end

    // drive each lane of each plane
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < PLANE_LANES; l++) begin
        bit link;
        bit credit;
        bit valid;
        bit start;
        bit [63:0] data;
        link = p == 0 ? pa_link[l] : pb_link[l];
        credit = p == 0 ? pa_credit[l] : pb_credit[l];
        if (cycle < RESET_SETTLE_CYCLES) begin
          link = 0;
          credit = 0;
        end
        valid = 0;
        start = 0;
        data = 0;

        if (!link) begin
          // Link down: no credits, abandon the cell, and lose every cell made by now on both planes,
          // so that the planes resume with the same number and their usual skew.
          if (credit) begin
            $display("BENCH ERROR %0d: credit on plane %0d lane %0d while its link is low (low for %0d cycles)", cycle, p,
                     l, link_low_cycles[p][l]);
            credit_errors++;
          end
          credits[p][l] = 0;
          credit_due[p][l].delete();
          beat_index[p][l] = 0;
          link_up_cycles[p][l] = 0;
          link_low_cycles[p][l]++;
          while (lane_queue[p][l].size() > 0 && lane_queue[p][l][0].not_before >= 0
                 && lane_queue[p][l][0].born <= cycle + 1) begin
            void'(lane_queue[p][l].pop_front());
          end
          if (rogue_enable) begin
            valid = $urandom % 2;
            start = link_low_cycles[p][l] < ROGUE_START_CYCLES ? ($urandom % 5 == 0) : 0;
            data = {$urandom, $urandom};
          end
        end else begin
          if (link_up_cycles[p][l] == 0) begin
            link_rise_cycle[p][l] = cycle;
            first_start_cycle[p][l] = -1;
          end
          link_up_cycles[p][l]++;
          link_low_cycles[p][l] = 0;

          // collect credits after the turnaround
          if (credit) begin
            if (credits[p][l] + credit_due[p][l].size() >= STAGING_BUFFERS) begin
              $display("BENCH ERROR %0d: plane %0d lane %0d returned a credit beyond %0d", cycle, p, l, STAGING_BUFFERS);
              credit_errors++;
            end else begin
              credit_due[p][l].push_back(cycle + turnaround - 1);
            end
          end
          while (credit_due[p][l].size() > 0 && credit_due[p][l][0] <= cycle) begin
            void'(credit_due[p][l].pop_front());
            credits[p][l]++;
          end

          if (beat_index[p][l] > 0) begin
            if (!chance(gap_rate[p][l])) begin
              valid = 1;
              data = cell_beat(current[p][l], beat_index[p][l] - 1);
              beat_index[p][l] = beat_index[p][l] == CELL_BEATS ? 0 : beat_index[p][l] + 1;
            end
          end else if (lane_queue[p][l].size() > 0 && lane_queue[p][l][0].not_before <= cycle + 1) begin
            if (credits[p][l] > 0) begin
              current[p][l] = lane_queue[p][l].pop_front();
              credits[p][l]--;
              valid = 1;
              start = 1;
              data = current[p][l].header;
              beat_index[p][l] = 1;
              cells_started[p][l]++;
              if (first_start_cycle[p][l] < 0) begin
                first_start_cycle[p][l] = cycle + 1;
              end
            end else begin
              stall_cycles[p][l]++;
            end
          end else if (short_cells[p][l] > 0 && credits[p][l] > 0) begin
            // A header with no payload, which the next start cuts short into a bad copy. The last one
            // of a burst stays open until the next start or a link drop.
            credits[p][l]--;
            short_cells[p][l]--;
            valid = 1;
            start = 1;
            data = {6'b0, 2'(l / LANES), 8'd60, 16'(short_cells[p][l]), $urandom};
            cells_started[p][l]++;
          end else if (rogue_enable && link_up_cycles[p][l] <= ROGUE_TAIL_CYCLES) begin
            valid = 1;
            data = {$urandom, $urandom};
          end
        end

        if (p == 0) begin
          pa_valid[l] <= valid;
          pa_start[l] <= start;
          pa_data[64*l +: 64] <= data;
        end else begin
          pb_valid[l] <= valid;
          pb_start[l] <= start;
          pb_data[64*l +: 64] <= data;
        end
      end
    end
  end

endmodule
