// Harderwijk-PLC top-level testbench

module harderwijk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import harderwijk_pkg::*;
  import harderwijk_tb_pkg::*;

  // minimum reset lengths in cycles of their own clocks
  localparam int CORE_RESET_MIN = 4;
  localparam int REG_RESET_MIN = 2;
  localparam int FULL_RATE_PER_SLICE = LANES * 1000 / CELL_PERIOD;

  // Copies that reach a slice in the same cycle may be released in any order, which moves a
  // release by up to this many cycles against the bench's schedule.
  localparam int ORDER_SLACK = RELEASE_SPACING * (LANES - 1);
  localparam longint WATCHDOG_NS = 400000;

  // clocks
  real core_period_ns = 0.709;
  real reg_period_ns = 10.0;
  logic clk_core = 0;
  logic clk_reg = 0;
  longint cycle = 0;

  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [PLANE_LANES*64-1:0] pa_data;
  logic [PLANE_LANES-1:0] pa_valid;
  logic [PLANE_LANES-1:0] pa_start;
  logic [PLANE_LANES-1:0] pa_credit;
  logic [PLANE_LANES-1:0] pa_link;
  logic [PLANE_LANES*64-1:0] pb_data;
  logic [PLANE_LANES-1:0] pb_valid;
  logic [PLANE_LANES-1:0] pb_start;
  logic [PLANE_LANES-1:0] pb_credit;
  logic [PLANE_LANES-1:0] pb_link;

  logic [STREAMS*256-1:0] eg_data;
  logic [STREAMS*64-1:0] eg_header;
  logic [STREAMS-1:0] eg_valid;
  logic [STREAMS-1:0] eg_last;
  logic [STREAMS-1:0] eg_ready;

  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int errors = 0;

  // Loop bounds held in variables, so that the simulator's compiler does not unroll the loops and build
  // the register accesses inside them once per pass.
  int slice_count = SLICES;
  int merge_lanes = 2 * LANES;

  string test_name;
  int seed = 1;
  bit core_reset_active = 0;
  longint core_reset_cycle = 0;

  // clock generation
  initial begin
    real half;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("clk_core period %0.3f ns", core_period_ns);
    end
    half = core_period_ns / 2.0;
    forever begin
      #(half) clk_core = ~clk_core;
    end
  end

  initial begin
    #(3.217);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  harderwijk dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pa_data   (pa_data),
    .pa_valid  (pa_valid),
    .pa_start  (pa_start),
    .pa_credit (pa_credit),
    .pa_link   (pa_link),
    .pb_data   (pb_data),
    .pb_valid  (pb_valid),
    .pb_start  (pb_start),
    .pb_credit (pb_credit),
    .pb_link   (pb_link),
    .eg_data   (eg_data),
    .eg_header (eg_header),
    .eg_valid  (eg_valid),
    .eg_last   (eg_last),
    .eg_ready  (eg_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  lane_fabric u_fabric (
    .clk      (clk_core),
    .cycle    (cycle),
    .pa_data  (pa_data),
    .pa_valid (pa_valid),
    .pa_start (pa_start),
    .pa_credit(pa_credit),
    .pa_link  (pa_link),
    .pb_data  (pb_data),
    .pb_valid (pb_valid),
    .pb_start (pb_start),
    .pb_credit(pb_credit),
    .pb_link  (pb_link)
  );

  egress_sink u_sink (
    .clk     (clk_core),
    .cycle   (cycle),
    .eg_ready(eg_ready)
  );

  register_host u_host (
    .clk_reg  (clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  harderwijk_scoreboard u_scoreboard (
    .clk       (clk_core),
    .cycle     (cycle),
    .rst_core_n(rst_core_n),
    .pa_data   (pa_data),
    .pa_valid  (pa_valid),
    .pa_start  (pa_start),
    .pa_credit (pa_credit),
    .pa_link   (pa_link),
    .pb_data   (pb_data),
    .pb_valid  (pb_valid),
    .pb_start  (pb_start),
    .pb_credit (pb_credit),
    .pb_link   (pb_link),
    .eg_data   (eg_data),
    .eg_header (eg_header),
    .eg_valid  (eg_valid),
    .eg_last   (eg_last),
    .eg_ready  (eg_ready)
  );

  // no register acknowledge may rise while the core is in reset
  logic ack_seen;
  always @(posedge clk_reg) begin
    if (core_reset_active && !rst_core_n && cycle > core_reset_cycle + u_scoreboard.reset_entry_cycles
        && reg_ack && !ack_seen) begin
      fail("reg_ack rose during the core reset");
    end
    ack_seen <= reg_ack;
  end

  // Drive new random bits into every chain in every cycle. With scan_en low no flop may take them, so a
  // gate-level run on stitched chains fails if a scan input reaches a functional flop.
  bit [63:0] scan_seed = 64'h5CA4;

  always @(posedge clk_core) begin
    scan_in <= SCAN_CHAINS'(mix64(scan_seed ^ 64'(cycle)));
  end

  // check the functional mode, which only the sensor check of the registers run leaves
  bit test_mode_allowed = 0;

  always @(posedge clk_core) begin
    assert (scan_en == 1'b0 && (test_mode == 1'b0 || test_mode_allowed))
      else $error("scan_en is %b and test_mode %b in functional operation", scan_en, test_mode);
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  //--------------------------------------------------------------------------------------------
  // helpers

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0d: %s", cycle, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit [15:0] slice_address(int slice, bit [11:0] offset);
    return {4'(slice + 1), offset};
  endfunction

  function automatic bit [15:0] phase_address(int stream, bit [7:0] flow);
    return ASSEMBLER_BASE | {6'b0, 2'(stream), flow};
  endfunction

  function automatic bit links_up();
    return (&pa_link) && (&pb_link);
  endfunction

  task automatic wait_links_up(string label);
    int waited;
    waited = 0;
    while (!links_up()) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: links still low %0d cycles after reset", label, waited));
        return;
      end
    end
  endtask

  // assert the core reset asynchronously and hold it for a number of core cycles
  task automatic core_reset(int length);
    u_host.checks_enabled = 0;
    @(posedge clk_core);
    #(0.21);
    rst_core_n = 0;
    core_reset_active = 1;
    core_reset_cycle = cycle;
    repeat (length) @(posedge clk_core);
    #(0.29);
    rst_core_n = 1;
  endtask

  task automatic reg_reset(int length);
    @(posedge clk_reg);
    #(1.3);
    rst_reg_n = 0;
    repeat (length) @(posedge clk_reg);
    #(2.9);
    rst_reg_n = 1;
  endtask

  // assert both resets in the same instant, release each after its own length
  task automatic both_resets(int core_length, int reg_length);
    u_host.checks_enabled = 0;
    @(posedge clk_core);
    #(0.21);
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_active = 1;
    core_reset_cycle = cycle;
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(0.29);
        rst_core_n = 1;
      end
      begin
        repeat (reg_length) @(posedge clk_reg);
        #(2.9);
        rst_reg_n = 1;
      end
    join
  endtask

  // end of a core reset as the bench sees it: links up and the model fresh
  task automatic after_core_reset(string label);
    wait_links_up(label);
    core_reset_active = 0;
    repeat (4) @(posedge clk_reg);
    u_host.checks_enabled = 1;
  endtask

  // flows start at random sequence numbers
  task automatic bring_up();
    u_fabric.quiet();
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        u_fabric.flow_seq[s][f] = 16'($urandom);
      end
    end
    both_resets(CORE_RESET_MIN, REG_RESET_MIN);
    after_core_reset("bring-up");
  endtask

  // start the next part of a run from both resets, as at bring-up
  task automatic restart(string label);
    $display("%0d: %s", cycle, label);
    bring_up();
    $display("%0d: links up", cycle);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic reg_read_sensor(output bit [31:0] data);
    wait_cycles(100);
    u_host.read(REG_SENSOR_RESULT, data);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    u_host.write(address, data);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, bit [31:0] mask, string label);
    u_host.read_expect(address, value, mask, label);
  endtask

  // DELAY writes: arrivals during the write have either deadline
  task automatic set_delay(int slice, int value);
    u_scoreboard.model[slice].delay_write_begin(value);
    write_register(slice_address(slice, SLICE_DELAY), 32'(value));
    u_scoreboard.model[slice].delay_write_end();
  endtask

  task automatic set_phase(int stream, bit [7:0] flow, int offset, int frame, bit top);
    bit [31:0] value;
    value = {9'b0, top, 8'(frame), 14'(offset)};
    write_register(phase_address(stream, flow), value);
    u_scoreboard.model[stream].set_phase(flow, value);
  endtask

  task automatic close_flow(int slice, bit [7:0] flow);
    write_register(slice_address(slice, SLICE_CLOSE), 32'(flow));
    u_scoreboard.model[slice].close(flow);
  endtask

  task automatic check_counter(int slice, int counter, string label);
    expect_register(slice_address(slice, SLICE_KEPT + 12'(counter)), u_scoreboard.model[slice].counters[counter], '1,
                    $sformatf("%s: slice %0d counter %0d", label, slice, counter));
  endtask

  task automatic check_slice_counters(int slice, string label);
    for (int c = 0; c < SLICE_COUNTERS; c++) begin
      expect_register(slice_address(slice, SLICE_KEPT + 12'(c)), u_scoreboard.model[slice].counters[c], '1,
                 $sformatf("%s: slice %0d counter %0d", label, slice, c));
    end
  endtask

  task automatic read_assembler_counters(int stream, bit [7:0] flow, output bit [31:0] fills,
                                         output bit [31:0] losses);
    read_register(ASSEMBLER_BASE | 16'(ASSEMBLER_FILLS) | {6'b0, 2'(stream), flow}, fills);
    read_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSSES) | {6'b0, 2'(stream), flow}, losses);
  endtask

  task automatic wait_lanes_idle();
    while (!u_fabric.idle()) begin
      @(posedge clk_core);
    end
  endtask

  // stop endless lanes, let the others finish, and wait until the model expects nothing
  task automatic drain(string label, int limit);
    int waited;
    for (int l = 0; l < PLANE_LANES; l++) begin
      if (u_fabric.lane_remaining[l] < 0) begin
        u_fabric.lane_stop(l);
      end
    end
    waited = 0;
    while ((!u_fabric.idle() || u_scoreboard.outstanding() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(40);
    u_scoreboard.check_drained(label);
    $display("%0d: %s drained after %0d cycles, %0d cells at egress", cycle, label, waited,
             u_scoreboard.total_cells());
  endtask

  // egress cells per 1000 cycles over a window
  task automatic measure_rate(int window, output int per_kcycle);
    longint cells_before;
    cells_before = u_scoreboard.total_cells();
    wait_cycles(window);
    per_kcycle = int'((u_scoreboard.total_cells() - cells_before) * 1000 / window);
  endtask

  // one lane at a steady rate with one or more flows; a negative first_seq goes on from the flow's last cell
  function automatic void lane_flows(int lane, int period, longint start, int count, int flows, bit [7:0] first_flow,
                                     int flow_step, int first_seq);
    u_fabric.lane_setup(lane, period, start, count);
    for (int k = 0; k < flows; k++) begin
      bit [7:0] flow;
      flow = first_flow + 8'(k * flow_step);
      u_fabric.lane_add_flow(lane, flow, first_seq < 0 ? u_fabric.flow_seq[lane / LANES][flow] : 16'(first_seq));
    end
  endfunction

  function automatic impairment_t no_impairment();
    impairment_t value;
    value.drop_a = 0;
    value.drop_b = 0;
    value.bad_a = 0;
    value.bad_b = 0;
    value.header_xor_a = 0;
    value.header_xor_b = 0;
    value.extra_delay_b = 0;
    return value;
  endfunction

  function automatic void lose_both(int slice, bit [7:0] flow, bit [15:0] seq);
    impairment_t value;
    value = no_impairment();
    value.drop_a = 1;
    value.drop_b = 1;
    u_fabric.impair(slice, flow, seq, value);
  endfunction

  function automatic void corrupt_a(int slice, bit [7:0] flow, bit [15:0] seq);
    impairment_t value;
    value = no_impairment();
    value.bad_a = 1;
    u_fabric.impair(slice, flow, seq, value);
  endfunction

  function automatic void corrupt_b(int slice, bit [7:0] flow, bit [15:0] seq);
    impairment_t value;
    value = no_impairment();
    value.bad_b = 1;
    u_fabric.impair(slice, flow, seq, value);
  endfunction

  // corrupt cell k of a slice's lane on one plane; lanes 0 to LANES - 1 are plane A, the rest plane B
  function automatic void corrupt_lane(int slice, int lane, int k);
    impairment_t value;
    bit [7:0] flow;
    bit [15:0] seq;
    flow = 8'(200 + lane % LANES);
    seq = 16'(500 * (lane % LANES) + k);

    // add to the cell's impairment, so that both planes can be bad
    value = u_fabric.impairments.exists({2'(slice), flow, seq}) ? u_fabric.impairments[{2'(slice), flow, seq}]
                                                                : no_impairment();
    if (lane < LANES) begin
      value.bad_a = 1;
    end else begin
      value.bad_b = 1;
    end
    u_fabric.impair(slice, flow, seq, value);
  endfunction

  function automatic void header_error_a(int slice, bit [7:0] flow, bit [15:0] seq, int header_bit);
    impairment_t value;
    value = no_impairment();
    value.header_xor_a = 64'd1 << header_bit;
    u_fabric.impair(slice, flow, seq, value);
  endfunction

  function automatic void header_error_b(int slice, bit [7:0] flow, bit [15:0] seq, int header_bit);
    impairment_t value;
    value = no_impairment();
    value.header_xor_b = 64'd1 << header_bit;
    u_fabric.impair(slice, flow, seq, value);
  endfunction

  function automatic void set_timing(bit enabled, int allowance);
    u_scoreboard.timing_checks = enabled;
    u_scoreboard.contention_allowance = allowance;
  endfunction

  // deadline to first word, from the latency measured at the top port
  function automatic int release_latency(int bin);
    return u_scoreboard.latency_max[bin] - u_scoreboard.input_cycles;
  endfunction

  //--------------------------------------------------------------------------------------------
  // workload: every lane of both planes at full rate, with plane skew and losses

  task automatic test_workload();
    int rate;
    longint start;
    bit [31:0] fills_before [SLICES];
    bit [31:0] losses_before [SLICES];
    bit [31:0] fills_after;
    bit [31:0] losses_after;
    int delays [4] = '{564, 282, 846, 700};
    $display("%0d: workload: %0d lanes per plane at full rate", cycle, PLANE_LANES);

    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, delays[s]);
      set_phase(s, 8'(LANES * 0 + 0), 1000 + 37 * s, 10 * s, 0);
      read_assembler_counters(s, 8'(0), fills_before[s], losses_before[s]);
    end
    u_scoreboard.model[0].mark_assembler_counters();
    u_scoreboard.model[1].mark_assembler_counters();
    u_scoreboard.model[2].mark_assembler_counters();
    u_scoreboard.model[3].mark_assembler_counters();

    // four flows per lane, plane B on the next lane, skew up to the limit either way
    start = cycle + 20;
    for (int l = 0; l < PLANE_LANES; l++) begin
      int skew;
      int slice;
      slice = l / LANES;
      lane_flows(l, CELL_PERIOD, start + (l * 5) % CELL_PERIOD, -1, 4, 8'(l % LANES), LANES, -1);
      skew = (l * 53 + seed * 7) % (SKEW_LIMIT_CYCLES + 1);
      if (l % 2 == 0) begin
        u_fabric.set_skew(l, 0, skew);
      end else begin
        u_fabric.set_skew(l, skew, 0);
      end
      u_fabric.lane_b_map[l] = (l % LANES + 1) % LANES;
      u_fabric.set_losses(l, 8, 8, 0);
      u_fabric.set_drops(l, 4, 4);
    end

    // a hole now and then on flow 0 of each slice
    for (int s = 0; s < SLICES; s++) begin
      bit [15:0] first;
      first = u_fabric.flow_seq[s][0];
      for (int k = 1; k <= 6; k++) begin
        lose_both(s, 8'(0), first + 16'(60 * k));
      end
      lose_both(s, 8'(0), first + 16'(181));
    end
    set_timing(1, ORDER_SLACK);

    // steady window after the longest delay
    wait_cycles(DELAY_MAX + 400);
    u_fabric.clear_stalls();
    $display("%0d: workload: steady window starts", cycle);
    measure_rate(4000, rate);
    $display("%0d: workload: %0d egress cells per 1000 cycles, %0d credit stall cycles", cycle, rate,
             u_fabric.total_stalls());
    $display("FIGURE cells_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", LANES);
    if (rate * CELL_PERIOD < 4 * FULL_RATE_PER_SLICE * CELL_PERIOD * 98 / 100) begin
      fail($sformatf("workload: %0d cells per 1000 cycles, below 98%% of the full rate %0d", rate,
                     4 * FULL_RATE_PER_SLICE));
    end

    drain("workload", DELAY_MAX + 2000);
    for (int s = 0; s < SLICES; s++) begin
      check_slice_counters(s, "workload");
      read_assembler_counters(s, 8'(0), fills_after, losses_after);
      if (fills_after - fills_before[s] != u_scoreboard.model[s].fills[0]) begin
        fail($sformatf("workload: stream %0d flow 0 FILLS rose by %0d, %0d holes were sent", s,
                       fills_after - fills_before[s], u_scoreboard.model[s].fills[0]));
      end
      if (losses_after - losses_before[s] > u_scoreboard.model[s].losses[0]) begin
        fail($sformatf("workload: stream %0d flow 0 LOSSES rose by %0d, only %0d bad copies came", s,
                       losses_after - losses_before[s], u_scoreboard.model[s].losses[0]));
      end
    end
    $display("FIGURE release_latency_under_load_cycles %0d", release_latency(0));
  endtask

  //--------------------------------------------------------------------------------------------
  // latency: uncontended, after holes, aligned lanes and a DELAY change

  task automatic test_latency();
    longint start;
    int aligned;
    int change;
    $display("%0d: latency: one flow per slice, no contention", cycle);
    set_timing(1, 0);
    u_scoreboard.clear_latency();
    for (int s = 0; s < SLICES; s++) begin
      set_phase(s, 8'(20 + s), 3000 + 501 * s, 77 + s, 0);
    end
    start = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      int lane;
      lane = s * LANES + s % LANES;
      lane_flows(lane, 4 * CELL_PERIOD, start + 3 * s, 40, 1, 8'(20 + s), 1, 16'(100 * s));
      u_fabric.set_skew(lane, 0, 9 * s);
      // one hole, then three
      lose_both(s, 8'(20 + s), 16'(100 * s + 10));
      lose_both(s, 8'(20 + s), 16'(100 * s + 20));
      lose_both(s, 8'(20 + s), 16'(100 * s + 21));
      lose_both(s, 8'(20 + s), 16'(100 * s + 22));
    end
    drain("latency", 6000);
    $display("latency: deadline at the port to first word: %0d..%0d cycles plain, %0d after one hole, %0d after three",
             u_scoreboard.latency_min[0], u_scoreboard.latency_max[0], u_scoreboard.latency_max[1],
             u_scoreboard.latency_max[3]);
    if (u_scoreboard.latency_count[1] == 0 || u_scoreboard.latency_count[3] == 0) begin
      fail("latency: no head was released after one or after three holes");
    end

    // the path is fixed, so every head without contention sees the same latency, behind holes too
    if (u_scoreboard.latency_min[0] != u_scoreboard.latency_max[0]
        || u_scoreboard.latency_max[1] != u_scoreboard.latency_max[0]
        || u_scoreboard.latency_max[3] != u_scoreboard.latency_max[0]) begin
      fail($sformatf("latency: uncontended heads took %0d to %0d cycles, %0d after one hole, %0d after three",
                     u_scoreboard.latency_min[0], u_scoreboard.latency_max[0], u_scoreboard.latency_max[1],
                     u_scoreboard.latency_max[3]));
    end
    $display("FIGURE release_latency_cycles %0d", release_latency(0));
    $display("FIGURE latency_after_one_hole %0d", release_latency(1));
    $display("FIGURE latency_after_three_holes %0d", release_latency(3));

    // aligned lanes: every slice receives LANES cells in the same cycle
    $display("%0d: latency: aligned lanes at full rate", cycle);
    u_scoreboard.clear_latency();
    set_timing(1, ORDER_SLACK);
    start = cycle + 20;
    for (int l = 0; l < PLANE_LANES; l++) begin
      lane_flows(l, CELL_PERIOD, start, 80, 1, 8'(40 + l % LANES), 1, 16'(l * 1000));
    end
    drain("aligned", 4000);
    aligned = release_latency(0) - RELEASE_LIMIT;
    $display("latency: aligned lanes make a head up to %0d cycles late", aligned);
    $display("FIGURE lateness_aligned %0d", aligned);

    // DELAY from 600 ns to 200 ns under load
    $display("%0d: latency: DELAY from %0d to %0d cycles under load", cycle, DELAY_MAX, DELAY_MIN);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MAX);
    end
    u_scoreboard.clear_latency();
    set_timing(1, ORDER_SLACK);
    start = cycle + 20;
    for (int l = 0; l < PLANE_LANES; l++) begin
      lane_flows(l, CELL_PERIOD, start + (l * 7) % CELL_PERIOD, 150, 2, 8'(60 + l % LANES), LANES, 16'(l * 333));
      u_fabric.set_skew(l, (l % 3) * 20, 0);
    end
    wait_cycles(1200);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MIN);
    end
    drain("delay change", 6000);
    change = u_scoreboard.lateness_max - u_scoreboard.input_cycles - RELEASE_LIMIT;
    $display("latency: after the DELAY change heads are up to %0d cycles late", change);
    $display("FIGURE lateness_delay_change %0d", change);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_RESET);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // R1, R16 and late copies: losses on the faster plane, slow flows, the skew limit

  task automatic test_review_merge();
    longint start;
    int delays [3] = '{DELAY_MIN, DELAY_RESET, DELAY_MAX};
    $display("%0d: review merge: one loss on the faster plane at 200, 400 and 600 ns", cycle);
    set_timing(1, ORDER_SLACK);
    for (int s = 0; s < 3; s++) begin
      set_delay(s, delays[s]);
    end
    set_delay(3, DELAY_MIN);
    for (int s = 0; s < 3; s++) begin
      set_phase(s, 8'(2), 777 * s, 5, 0);
    end
    start = cycle + 20;

    // R1: B 40 cycles behind, A corrupts cells 10 and 310
    for (int s = 0; s < 3; s++) begin
      int lane;
      lane = s * LANES;
      lane_flows(lane, CELL_PERIOD, start + s, 330, 1, 8'(1), 1, 16'(500));
      u_fabric.set_skew(lane, 0, 40);
      corrupt_a(s, 8'(1), 16'(510));
      corrupt_a(s, 8'(1), 16'(810));
    end

    // R16: a slow flow with a hole, and a lost last cell
    for (int s = 0; s < 3; s++) begin
      int lane;
      lane = s * LANES + 1;
      lane_flows(lane, 400, start + 100, 9, 1, 8'(2), 1, 16'(40));
      lose_both(s, 8'(2), 16'(43));
      lose_both(s, 8'(2), 16'(48));
    end

    // late copies at the skew limit and the shortest delay, from either plane
    lane_flows(3 * LANES, CELL_PERIOD, start, 60, 1, 8'(1), 1, 16'(0));
    u_fabric.set_skew(3 * LANES, 0, SKEW_LIMIT_CYCLES);
    corrupt_a(3, 8'(1), 16'(10));
    corrupt_a(3, 8'(1), 16'(20));
    corrupt_a(3, 8'(1), 16'(21));
    corrupt_a(3, 8'(1), 16'(40));
    lane_flows(3 * LANES + 1, CELL_PERIOD, start + 8, 60, 1, 8'(2), 1, 16'(65000));
    u_fabric.set_skew(3 * LANES + 1, SKEW_LIMIT_CYCLES, 0);
    corrupt_b(3, 8'(2), 16'(65015));
    corrupt_b(3, 8'(2), 16'(65030));
    corrupt_b(3, 8'(2), 16'(65031));

    // background traffic on a third lane of every slice
    for (int s = 0; s < SLICES && LANES > 2; s++) begin
      int lane;
      lane = s * LANES + 2;
      lane_flows(lane, CELL_PERIOD, start + 5, 330, 2, 8'(30), 1, -1);
      u_fabric.set_skew(lane, 17 * s, 0);
      u_fabric.set_losses(lane, 20, 20, 0);
    end

    drain("review merge", 8000);
    for (int s = 0; s < SLICES; s++) begin
      check_slice_counters(s, "review merge");
    end
    if (u_scoreboard.egress_late[0] + u_scoreboard.egress_late[1] + u_scoreboard.egress_late[2] < 6) begin
      fail("review merge: the corrupted cells did not leave from the late store");
    end
    $display("review merge: %0d late-store releases, heads up to %0d cycles after the port deadline",
             u_scoreboard.egress_late[0] + u_scoreboard.egress_late[1] + u_scoreboard.egress_late[2]
             + u_scoreboard.egress_late[3], u_scoreboard.lateness_max);

    // Fill the late store of every slice past its size at 600 ns, so that every entry is used and
    // released, then send one more late copy. An entry that stayed valid after its release would leave
    // the store's count short, and that copy would then be counted as an overflow.
    $display("%0d: review merge: the late store of every slice filled past its size", cycle);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MAX);
    end
    start = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        int lane;
        lane = s * LANES + l;
        lane_flows(lane, CELL_PERIOD, start + 4 * l, 50, 1, 8'(50 + l), 1, 16'(0));
        u_fabric.set_skew(lane, 0, SKEW_LIMIT_CYCLES);
        for (int k = 10; k <= 34; k += 2) begin
          corrupt_a(s, 8'(50 + l), 16'(k));
        end
      end
    end
    drain("late store filled", 4000);

    // one late copy on each slice
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MIN);
    end
    start = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      lane_flows(s * LANES, CELL_PERIOD, start, 8, 1, 8'(50), 1, -1);
      u_fabric.set_skew(s * LANES, 0, 40);
      corrupt_a(s, 8'(50), u_fabric.flow_seq[s][50] + 16'd3);
    end
    drain("late store after the fill", 2000);
    for (int s = 0; s < SLICES; s++) begin
      check_slice_counters(s, "late store filled");
      set_delay(s, DELAY_RESET);
    end

    // A late copy that finds the store of slice 3 empty, dropped by a close before its hole phase, then a
    // second late copy. The store must count the dropped entry once and keep the second copy.
    $display("%0d: review merge: a late entry of slice 3 dropped by a close", cycle);
    start = cycle + 20;
    lane_flows(3 * LANES, CELL_PERIOD, start, 12, 1, 8'(70), 1, 16'(100));
    u_fabric.set_skew(3 * LANES, 0, 40);
    corrupt_a(3, 8'(70), 16'(104));
    wait_lanes_idle();
    close_flow(3, 8'(70));
    drain("late entry dropped by a close", 3000);
    lane_flows(3 * LANES, CELL_PERIOD, cycle + 20, 12, 1, 8'(71), 1, 16'(300));
    corrupt_a(3, 8'(71), 16'(304));
    drain("late copy after the close", 3000);
    check_slice_counters(3, "late entry dropped by a close");
  endtask

  //--------------------------------------------------------------------------------------------
  // R2: a hole at each of the 17 delay residues; R3: a header bit error in each bit

  task automatic test_review_window();
    longint start;
    for (int round = 0; round < 5; round++) begin
      $display("%0d: review window: residue round %0d", cycle, round);
      for (int s = 0; s < SLICES; s++) begin
        if (4 * round + s < CELL_PERIOD) begin
          set_delay(s, DELAY_RESET + 4 * round + s);
          set_phase(s, 8'(3), 100 * (4 * round + s), 4 * round + s, 0);
        end
      end
      start = cycle + 20;
      for (int s = 0; s < SLICES; s++) begin
        int residue;
        residue = 4 * round + s;
        if (residue < CELL_PERIOD) begin
          lane_flows(s * LANES, CELL_PERIOD, start + s, 72, 1, 8'(3), 1, 16'(1000 * round));
          u_fabric.set_skew(s * LANES, 0, 40 + 3 * residue);
          lose_both(s, 8'(3), 16'(1000 * round + 3));
        end
      end
      set_timing(1, ORDER_SLACK);

      // header errors ride along in the first round
      if (round == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          lane_flows(s * LANES + 1, CELL_PERIOD, start + 7, 70, 1, 8'(4), 1, 16'(2000));
          u_fabric.set_skew(s * LANES + 1, 0, 40);
          for (int i = 0; i < 16; i++) begin
            header_error_a(s, 8'(4), 16'(2002 + 4 * i), 16 * s + i);
          end
          // flip the slice bits [57:56] on slices 0 to 2 as well, since the bits above reach them on slice 3 only
          if (s < SLICES - 1) begin
            header_error_a(s, 8'(4), 16'(2066), 56);
            header_error_a(s, 8'(4), 16'(2068), 57);
          end
        end

        // Set sequence bit 6 (0 in 2049) on the slower plane's copy while cells of the flow wait and plane A
        // has delivered the next numbers. The copy reads as 2113, and since plane A's copies from 2050 on
        // have arrived it slides the window over the waiting cells and is kept. It leaves after 2069 with
        // the payload of 2049, behind holes for 2070 to 2112.
        header_error_b(0, 8'(4), 16'(2049), HEADER_SEQ_LSB + 6);
        start_logs();
      end
      drain($sformatf("residue round %0d", round), 4000);
      if (round == 0) begin
        stop_logs();
        check_seq_bit_error();
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      check_slice_counters(s, "review window");
      set_delay(s, DELAY_RESET);
    end
  endtask

  // find where the copy of 2049 with sequence bit 6 in error left, from the logs
  task automatic check_seq_bit_error();
    payload_t sent;
    bit sent_seen;
    bit kept;
    int holes;
    string outcome;
    sent_seen = 0;
    kept = 0;
    holes = 0;
    outcome = "nothing";
    foreach (u_scoreboard.release_log[i]) begin
      release_record_t record;
      record = u_scoreboard.release_log[i];
      if (record.stream == 0 && record.flow == 8'(4)) begin
        if (record.seq == 16'(2049) && !record.hole) begin
          sent = record.payload;
          sent_seen = 1;
        end
        if (record.seq >= 16'(2070) && record.seq < 16'(2113)) begin
          holes += record.hole;
        end
        if (record.seq == 16'(2113)) begin
          kept = !record.hole && sent_seen && record.payload == sent;
          outcome = kept ? "data with the payload of 2049" : (record.hole ? "a hole" : "data of another payload");
        end
      end
    end
    $display("review window: slice 0 flow 4, plane B's copy of 2049 read as 2113 left as %s, after %0d holes for 2070 to 2112",
             outcome, holes);
    if (!kept || holes != 43) begin
      fail($sformatf("review window: the copy of 2049 read as 2113 left as %s after %0d holes, expected data with the payload of 2049 after 43",
                     outcome, holes));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // R6, R7, R4 and R5: aligned lanes, the skew limit, core resets under traffic

  function automatic void full_traffic(longint start, bit aligned, int skew_b, int flows, int period = CELL_PERIOD);
    for (int l = 0; l < PLANE_LANES; l++) begin
      lane_flows(l, period, start + (aligned ? 0 : (l * 5) % CELL_PERIOD), -1, flows, 8'(l % LANES), LANES, -1);
      u_fabric.set_skew(l, 0, skew_b);
    end
  endfunction

  task automatic check_throughput(string label, int window);
    int rate;
    u_fabric.clear_stalls();
    measure_rate(window, rate);
    $display("%0d: %s: %0d cells per 1000 cycles, %0d credit stall cycles", cycle, label, rate,
             u_fabric.total_stalls());
    if (rate < 4 * FULL_RATE_PER_SLICE * 98 / 100) begin
      fail($sformatf("%s: %0d cells per 1000 cycles, full rate is %0d", label, rate, 4 * FULL_RATE_PER_SLICE));
    end
    if (u_fabric.total_stalls() != 0) begin
      fail($sformatf("%s: the fabric waited %0d cycles for credits", label, u_fabric.total_stalls()));
    end
  endtask

  task automatic test_review_reset();
    longint start;
    bit [63:0] lost_cells;

    // R6: aligned lanes at the stated turnaround
    $display("%0d: review reset: aligned lanes, turnaround %0d", cycle, u_fabric.turnaround);
    set_timing(1, ORDER_SLACK);
    full_traffic(cycle + 20, 1, 0, 1);
    wait_cycles(DELAY_RESET + 300);
    check_throughput("aligned lanes", 1500);
    drain("aligned lanes", 4000);

    // R7: 600 ns, B at the skew limit, a loss on every lane of plane A at once
    $display("%0d: review reset: skew limit at 600 ns, a loss on every lane of plane A", cycle);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MAX);
    end
    start = cycle + 20;
    full_traffic(start, 1, SKEW_LIMIT_CYCLES, 1);
    for (int l = 0; l < PLANE_LANES; l++) begin
      corrupt_a(l / LANES, u_fabric.lane_flows[l][0], u_fabric.flow_seq[l / LANES][u_fabric.lane_flows[l][0]] + 16'd40);
    end
    set_timing(1, ORDER_SLACK);
    wait_cycles(DELAY_MAX + SKEW_LIMIT_CYCLES + 100);
    check_throughput("skew limit", 1500);
    drain("skew limit", 5000);
    for (int s = 0; s < SLICES; s++) begin
      check_counter(s, COUNT_KEPT, "skew limit");
      check_counter(s, COUNT_WINDOW_DISCARDS, "skew limit");
      check_counter(s, COUNT_LATE_OVERFLOW, "skew limit");
      set_delay(s, DELAY_RESET);
    end

    // R4: core reset alone in mid-traffic, flows at random sequence numbers
    $display("%0d: review reset: core reset in mid-traffic", cycle);
    full_traffic(cycle + 20, 0, 60, 2);
    wait_cycles(1500);
    core_reset(CORE_RESET_MIN);
    after_core_reset("mid-traffic reset");
    start = cycle;
    wait_cycles(DELAY_RESET + 600);
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 2; k++) begin
          bit [7:0] flow;
          flow = 8'(l + LANES * k);
          if (u_scoreboard.last_release_cycle[s][flow] < start) begin
            fail($sformatf("mid-traffic reset: slice %0d flow %0d has not resumed within one delay", s, flow));
          end
        end
      end
    end

    // R5: core reset at each beat of a cell, then with the register reset
    u_fabric.rogue_enable = 1;
    for (int beat = 0; beat <= CELL_BEATS; beat++) begin
      wait (u_fabric.beat_index[0][0] == beat);
      if (beat == CELL_BEATS / 2) begin
        both_resets(CORE_RESET_MIN, REG_RESET_MIN);
      end else begin
        core_reset(CORE_RESET_MIN);
      end
      after_core_reset($sformatf("reset at beat %0d", beat));
      wait_cycles(150 + 13 * beat);
    end
    u_fabric.rogue_enable = 0;
    wait_cycles(DELAY_RESET + 300);
    check_throughput("after resets", 1500);
    drain("review reset", 4000);
    check_slice_counters(0, "review reset");
  endtask

  //--------------------------------------------------------------------------------------------
  // R8, R13, R15, rebase, conditional hole toggle, close and reopen

  task automatic test_review_state();
    longint start;
    longint clear_request;
    longint clear_done;
    bit [31:0] value;
    bit [31:0] fills;
    bit [31:0] losses;
    int lower;
    int upper;
    $display("%0d: review state: wrap, late-store overflow, rebase, counter clear, close", cycle);
    set_timing(1, ORDER_SLACK);
    set_delay(1, DELAY_MAX);
    set_phase(0, 8'(7), 1234, 200, 1);
    set_phase(0, 8'(8), 15000, 255, 0);
    for (int l = 0; l < LANES; l++) begin
      set_phase(1, 8'(l), 500 * l, 3 * l, 0);
    end
    set_phase(2, 8'(10), 9000, 1, 0);
    start = cycle + 20;

    // slice 0: sequence wrap with holes before and after it
    lane_flows(0, CELL_PERIOD, start, 60, 1, 8'(7), 1, 16'd65510);
    u_fabric.set_skew(0, 0, 30);
    lose_both(0, 8'(7), 16'd65530);
    lose_both(0, 8'(7), 16'd3);
    lose_both(0, 8'(7), 16'd4);
    lane_flows(1, CELL_PERIOD, start + 3, 40, 1, 8'(8), 1, 16'd40000);
    lose_both(0, 8'(8), 16'd40010);

    // slice 1: 13 late copies a lane before any can leave, more than the late store takes
    for (int l = 0; l < LANES; l++) begin
      int lane;
      lane = LANES + l;
      lane_flows(lane, CELL_PERIOD, start + 4 * l, 104, 1, 8'(l), 1, 16'(0));
      u_fabric.set_skew(lane, 0, SKEW_LIMIT_CYCLES);
      for (int k = 10; k <= 34; k += 2) begin
        corrupt_a(1, 8'(l), 16'(k));
      end
    end

    // slice 2: 64 losses in a row rebase and 63 do not, and both runs leave as holes while FILLS is cleared
    lane_flows(2 * LANES, CELL_PERIOD, start, 90, 1, 8'(9), 1, 16'(300));
    lane_flows(2 * LANES + 1, CELL_PERIOD, start + 2, 90, 1, 8'(10), 1, 16'(300));
    for (int k = 310; k < 374; k++) begin
      lose_both(2, 8'(9), 16'(k));
    end
    for (int k = 310; k < 373; k++) begin
      lose_both(2, 8'(10), 16'(k));
    end
    u_scoreboard.watch_stream = 2;
    u_scoreboard.watch_flow = 10;
    u_scoreboard.watch_holes.delete();

    // slice 3: a flow that closes with its cells queued and a busy second close
    lane_flows(3 * LANES, CELL_PERIOD, start, 20, 1, 8'(11), 1, 16'(100));
    lane_flows(3 * LANES + 1, CELL_PERIOD, start + 5, 120, 1, 8'(12), 1, 16'(7000));

    // close flow 11 after its last cell, then send more while it closes
    wait (cycle >= start + 20 * CELL_PERIOD + 30);
    close_flow(3, 8'(11));
    expect_register(slice_address(3, SLICE_STATUS), 32'h3, 32'h3, "close busy");
    close_flow(3, 8'(12));
    lane_flows(3 * LANES, CELL_PERIOD, cycle + 10, 3, 1, 8'(11), 1, 16'(120));
    value = 2;
    while (value[1]) begin
      read_register(slice_address(3, SLICE_STATUS), value);
    end
    if (u_scoreboard.model[3].close_busy()) begin
      fail("close: the slice finished its close before the model's queue passed the close point");
    end
    $display("%0d: close of flow 11 completed", cycle);
    lane_flows(3 * LANES, CELL_PERIOD, cycle + 10, 10, 1, 8'(11), 1, 16'(5000));

    // clear FILLS in the middle of the hole burst of slice 2 flow 10
    wait (cycle >= start + 2 + 373 * CELL_PERIOD - 300 * CELL_PERIOD + DELAY_RESET - HOLE_LEAD_CYCLES + 80);
    clear_request = cycle;
    write_register(ASSEMBLER_BASE | 16'(ASSEMBLER_COUNTER_CLEAR), {14'b0, 2'b01, 6'b0, 2'd2, 8'd10});
    clear_done = cycle;

    drain("review state", 6000);
    for (int s = 0; s < SLICES; s++) begin
      check_slice_counters(s, "review state");
    end
    read_assembler_counters(2, 8'(10), fills, losses);
    lower = 0;
    upper = 0;
    foreach (u_scoreboard.watch_holes[i]) begin
      if (u_scoreboard.watch_holes[i] > clear_done + 12) lower++;
      if (u_scoreboard.watch_holes[i] > clear_request) upper++;
    end
    $display("counter clear: FILLS %0d after the clear, between %0d and %0d holes left after it", fills, lower, upper);
    if (fills < lower || fills > upper || upper == u_scoreboard.watch_holes.size()) begin
      fail($sformatf("counter clear: FILLS is %0d, holes after the clear were %0d to %0d of %0d", fills, lower, upper,
                     u_scoreboard.watch_holes.size()));
    end
    u_scoreboard.watch_stream = -1;

    // frame phase after the wrap, and the reopened flow's state
    expect_register(phase_address(0, 8'(7)), u_scoreboard.model[0].phase_value(8'(7)), 32'h007FFFFF, "frame phase after wrap");
    expect_register(phase_address(0, 8'(8)), u_scoreboard.model[0].phase_value(8'(8)), 32'h007FFFFF, "frame phase, no wrap");
    expect_register(slice_address(3, SLICE_FLOW_STATE + 12'd11), {14'b0, 1'b0, 1'b1, u_scoreboard.model[3].flow_next[11]},
               32'h0003FFFF, "reopened flow state");
    expect_register(slice_address(2, SLICE_FLOW_STATE + 12'd9), {14'b0, 1'b0, 1'b1, u_scoreboard.model[2].flow_next[9]},
               32'h0003FFFF, "rebased flow state");
    set_delay(1, DELAY_RESET);
  endtask

  //--------------------------------------------------------------------------------------------
  // resets: alone in mid-traffic, first-cycle accesses, minimum lengths, during a handshake

  task automatic first_cycle_access(string label, bit [31:0] scratch);
    bit [31:0] value;
    bit ok;
    // access in the first register cycle after the reset ends
    u_host.access(1'b0, REG_ID, '0, value, ok);
    if (!ok || value != ID_VALUE) begin
      fail($sformatf("%s: first access read ID 0x%08h (ok %0d)", label, value, ok));
    end
    expect_register(REG_SCRATCH, scratch, '1, $sformatf("%s: SCRATCH", label));
  endtask

  task automatic test_resets();
    bit [31:0] scratch;
    bit [31:0] value;
    bit ok;
    bit [31:0] overflow;
    int handshake;
    longint start;
    set_timing(1, ORDER_SLACK);

    // register reset alone in mid-traffic: the traffic must not notice
    $display("%0d: resets: register reset alone in mid-traffic", cycle);
    scratch = 32'h1234ABCD;
    write_register(REG_SCRATCH, scratch);
    full_traffic(cycle + 20, 0, 50, 1);
    wait_cycles(900);
    reg_reset(REG_RESET_MIN);
    first_cycle_access("register reset", scratch);
    wait_cycles(600);

    // core reset alone in mid-traffic, a register access and a lane start right after it
    $display("%0d: resets: core reset alone in mid-traffic", cycle);
    u_fabric.lane_stop(0);
    u_fabric.rogue_enable = 1;
    core_reset(CORE_RESET_MIN);
    lane_flows(0, CELL_PERIOD, -1, 1, 1, 8'(0), 1, 16'(4242));
    u_fabric.set_skew(0, 0, 0);
    @(posedge clk_reg);
    u_host.access(1'b0, REG_ID, '0, value, ok);
    if (!ok || value != ID_VALUE) begin
      fail($sformatf("core reset: first access read ID 0x%08h", value));
    end
    expect_register(REG_SCRATCH, 32'h0, '1, "core reset: SCRATCH reset value");
    expect_register(slice_address(0, SLICE_STATUS), 32'h1, 32'h3, "core reset: STATUS after the clear");
    after_core_reset("core reset");
    wait_cycles(DELAY_RESET + 200);
    u_fabric.rogue_enable = 0;
    for (int p = 0; p < 2; p++) begin
      if (u_fabric.first_start_cycle[p][0] != u_fabric.link_rise_cycle[p][0] + 1 + u_fabric.turnaround) begin
        fail($sformatf("core reset: plane %0d lane 0 could first start %0d cycles after its link rose, expected %0d", p,
                       u_fabric.first_start_cycle[p][0] - u_fabric.link_rise_cycle[p][0], 1 + u_fabric.turnaround));
      end
    end
    drain("resets mid-traffic", 4000);

    // minimum lengths, alone and together, from a random point of traffic and register activity
    for (int round = 0; round < 6; round++) begin
      int kind;
      kind = round % 3;
      $display("%0d: resets: minimum-length %s reset, round %0d", cycle, kind == 0 ? "core" : kind == 1 ? "register" : "joint",
               round);
      // gaps between beats need spare lane time, or the planes drift apart beyond the skew limit
      full_traffic(cycle + 20, 0, $urandom % (SKEW_LIMIT_CYCLES + 1), 1, CELL_PERIOD + 2 * round);
      for (int l = 0; l < PLANE_LANES; l++) begin
        u_fabric.set_gaps(l, 40 * round);
      end
      u_sink.set_all(u_sink.READY_RANDOM, 900, 1, 0);
      set_timing(0, 0);
      scratch = $urandom;
      write_register(REG_SCRATCH, scratch);
      wait_cycles(300 + $urandom % 900);
      case (kind)
        0: core_reset(CORE_RESET_MIN);
        1: reg_reset(REG_RESET_MIN);
        default: both_resets(CORE_RESET_MIN, REG_RESET_MIN);
      endcase
      first_cycle_access($sformatf("minimum reset %0d", round), kind == 1 ? scratch : 32'h0);
      if (kind != 1) begin
        after_core_reset("minimum reset");
      end
      u_sink.set_all(u_sink.READY_ALWAYS, 1000, 1, 0);
      drain($sformatf("minimum reset %0d", round), 4000);
      set_timing(1, ORDER_SLACK);
    end

    // handshake length, then a reset in each of its cycles
    start = u_host.reg_cycle;
    read_register(REG_ID, value);
    handshake = int'(u_host.reg_cycle - start) + 1;
    $display("%0d: resets: a handshake takes %0d register cycles", cycle, handshake);
    for (int kind = 0; kind < 3; kind++) begin
      for (int at = 0; at <= handshake; at++) begin
        bit [31:0] old_value;
        bit [31:0] written;
        bit held;
        bit settled;
        old_value = $urandom;
        written = ~old_value;
        write_register(REG_SCRATCH, old_value);
        fork
          u_host.access(1'b1, REG_SCRATCH, written, value, ok);
          begin
            int count;
            count = u_host.access_count;
            wait (u_host.access_count != count);
            wait (u_host.reg_cycle - u_host.access_start >= at || !u_host.busy);
            // the register reset abandons the handshake, a core reset alone lets it finish
            u_host.abort_request = kind != 0;
            case (kind)
              0: core_reset(CORE_RESET_MIN);
              1: reg_reset(REG_RESET_MIN);
              default: both_resets(CORE_RESET_MIN, REG_RESET_MIN);
            endcase
            // the core sees reg_req through the port's flags up to two register cycles late
            held = reg_req;
            settled = $realtime - u_host.req_change_time > 2.5 * reg_period_ns;
            wait_cycles(4);
            settled &= held == reg_req;
          end
        join
        u_host.abort_request = 0;
        if (kind != 1) begin
          after_core_reset("handshake reset");
        end
        read_register(REG_SCRATCH, value);

        // an open handshake is served after a core reset, an abandoned one may have been started
        if (kind == 0 && settled && value != (held ? written : 32'h0)) begin
          fail($sformatf("core reset in handshake cycle %0d: SCRATCH is 0x%08h, expected 0x%08h", at, value,
                         held ? written : 32'h0));
        end
        if (kind == 0 && !settled && value != written && value != 0) begin
          fail($sformatf("core reset in handshake cycle %0d: SCRATCH is 0x%08h", at, value));
        end
        if (kind == 0 && held && !ok) begin
          fail($sformatf("core reset in handshake cycle %0d: the open access got no acknowledge", at));
        end
        if (kind == 1 && value != old_value && value != written) begin
          fail($sformatf("register reset in handshake cycle %0d: SCRATCH is 0x%08h (before 0x%08h, written 0x%08h)",
                         at, value, old_value, written));
        end
        // joint: the core clears SCRATCH, and may serve the open write once after its release
        if (kind == 2 && value != 0 && value != written) begin
          fail($sformatf("joint reset in handshake cycle %0d: SCRATCH is 0x%08h, expected 0 or 0x%08h", at, value,
                         written));
        end
      end
    end

    // Send slice 1 loss events faster than its counter pipeline serves them, so that its queue overflows,
    // and clear the count with a write.
    $display("%0d: resets: a burst of short cells on slice 1", cycle);
    for (int l = LANES; l < 2 * LANES; l++) begin
      u_fabric.short_cells[0][l] = 40;
      u_fabric.short_cells[1][l] = 40;
    end
    while (!u_fabric.shorts_done()) begin
      @(posedge clk_core);
    end
    wait_cycles(200);
    read_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSS_OVERFLOW + 12'd1), overflow);
    $display("%0d: LOSS_OVERFLOW of stream 1 is %0d after the burst", cycle, overflow);
    if (overflow == 0) begin
      fail("resets: no loss event of the short-cell burst found the queue of stream 1 full");
    end
    write_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSS_OVERFLOW + 12'd1), 32'h0);
    expect_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSS_OVERFLOW + 12'd1), 32'h0, '1,
                    "LOSS_OVERFLOW of stream 1 after a write");

    // close the burst's open cells
    core_reset(CORE_RESET_MIN);
    after_core_reset("after the short cells");
  endtask

  //--------------------------------------------------------------------------------------------
  // register map, sensor

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] conversions;
    longint enable_cycle;
    int waited;
    $display("%0d: registers: reset values", cycle);
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_VERSION, {16'h0001, 8'h00, 8'(LANES)}, '1, "VERSION");
    expect_register(REG_SCRATCH, 32'h0, '1, "SCRATCH reset");
    expect_register(REG_SENSOR_CTRL, 32'h0, 32'h1, "SENSOR_CTRL reset");
    expect_register(REG_SENSOR_RESULT, 32'h0, 32'hFFFF_0000, "SENSOR_RESULT reset");
    for (int s = 0; s < SLICES; s++) begin
      expect_register(slice_address(s, SLICE_DELAY), DELAY_RESET, 32'h3FF, "DELAY reset");
      expect_register(slice_address(s, SLICE_STATUS), 32'h1, 32'h3, "STATUS after the clear");
      check_slice_counters(s, "counter reset");
      expect_register(slice_address(s, SLICE_FLOW_STATE + 12'(17 * s)), 32'h0, 32'h0003FFFF, "FLOW_STATE after the clear");
      expect_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSS_OVERFLOW + 12'(s)), 32'h0, '1, "LOSS_OVERFLOW reset");
    end

    // time base advances with clk_core
    read_register(REG_TIME, first);
    wait_cycles(1000);
    read_register(REG_TIME, value);
    if (16'(value - first) < 16'd1000 || 16'(value - first) > 16'd1200) begin
      fail($sformatf("TIME advanced by %0d over about 1000 cycles", 16'(value - first)));
    end

    // read and write access
    $display("%0d: registers: access", cycle);
    for (int k = 0; k < 3; k++) begin
      bit [31:0] pattern [3] = '{32'hFFFFFFFF, 32'hA5C3_5A3C, 32'h0};
      write_register(REG_SCRATCH, pattern[k]);
      expect_register(REG_SCRATCH, pattern[k], '1, "SCRATCH");
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    for (int code = 5; code < 16; code++) begin
      if (code != 8) begin
        write_register(16'(code) << 12, 32'hFFFFFFFF);
        expect_register(16'(code) << 12 | 16'h0005, 32'h0, '1, $sformatf("unmapped code %0d", code));
      end
    end

    // top addresses one bit away from a register read 0, and no other block's write reaches SCRATCH
    for (int register_index = 0; register_index <= 5; register_index++) begin
      for (int k = 3; k < CFG_ADDR_BITS; k++) begin
        expect_register(16'(register_index) | (16'd1 << k), 32'h0, '1,
                        $sformatf("unused top address 0x%04h", 16'(register_index) | (16'd1 << k)));
      end
    end
    write_register(REG_SCRATCH, 32'h600D_CAFE);
    for (int slice = 0; slice < SLICES; slice++) begin
      write_register(slice_address(slice, 12'h003), 32'h0BAD_F00D);
    end
    expect_register(REG_SCRATCH, 32'h600D_CAFE, '1, "SCRATCH after writes to the slices' address 0x003");
    write_register(slice_address(1, SLICE_DELAY), 32'd300);
    expect_register(slice_address(1, SLICE_DELAY), 32'd300, 32'h3FF, "DELAY 300");
    write_register(slice_address(1, SLICE_DELAY), 32'd100);
    expect_register(slice_address(1, SLICE_DELAY), DELAY_MIN, 32'h3FF, "DELAY clamped up");
    write_register(slice_address(1, SLICE_DELAY), 32'd1000);
    expect_register(slice_address(1, SLICE_DELAY), DELAY_MAX, 32'h3FF, "DELAY clamped down");
    set_delay(1, DELAY_RESET);
    for (int s = 0; s < STREAMS; s++) begin
      bit [31:0] phase;
      phase = {9'h1FF, 1'b1, 8'(s * 60 + 3), 14'(15295 - s)};
      write_register(phase_address(s, 8'(200 + s)), phase);
      expect_register(phase_address(s, 8'(200 + s)), phase & 32'h007FFFFF, '1, "FRAME_PHASE");
    end

    // an offset of a frame or more is stored less one frame
    set_phase(0, 8'(250), 16000, 9, 0);
    expect_register(phase_address(0, 8'(250)), u_scoreboard.model[0].phase_value(8'(250)), '1, "FRAME_PHASE offset 16000");

    // counters count and clear
    $display("%0d: registers: counters", cycle);
    lane_flows(0, CELL_PERIOD, cycle + 10, 30, 1, 8'(5), 1, 16'(9));
    u_fabric.set_losses(0, 100, 100, 0);
    corrupt_a(0, 8'(5), 16'(12));
    lane_flows(LANES, CELL_PERIOD, cycle + 10, 30, 1, 8'(5), 1, 16'(9));
    u_fabric.set_gaps(0, 200);
    u_fabric.set_gaps(LANES, 300);
    u_sink.set_all(u_sink.READY_BURSTS, 0, 3, 2);
    set_timing(0, 0);
    drain("counter traffic", 4000);
    check_slice_counters(0, "counters after traffic");
    check_slice_counters(1, "counters after traffic");
    for (int c = 0; c < SLICE_COUNTERS; c++) begin
      write_register(slice_address(0, SLICE_KEPT + 12'(c)), 32'hFFFFFFFF);
      u_scoreboard.model[0].counters[c] = 0;
    end
    check_slice_counters(0, "counters after clear");
    u_sink.set_all(u_sink.READY_ALWAYS, 1000, 1, 0);
    set_timing(1, ORDER_SLACK);

    // sensor conversions, with clk_sensor bypassed to clk_core so that one starts every 1,024 cycles
    $display("%0d: registers: sensor", cycle);
    test_mode_allowed = 1;
    test_mode = 1;
    core_reset(CORE_RESET_MIN);
    after_core_reset("sensor in test mode");
    write_register(REG_SENSOR_CTRL, 32'h1);
    expect_register(REG_SENSOR_CTRL, 32'h1, 32'h1, "SENSOR_CTRL");
    for (int conversion = 1; conversion <= 2; conversion++) begin
      value = 0;
      waited = 0;
      while (32'(value[30:16]) < conversion && waited < 60) begin
        reg_read_sensor(value);
        waited++;
      end
      if (!value[31] || 32'(value[30:16]) != conversion
          || value[9:0] != thermal_sensor_codes::codes[(conversion - 1) % thermal_sensor_codes::count]) begin
        fail($sformatf("sensor: result 0x%08h after conversion %0d, expected code %0d", value, conversion,
                       thermal_sensor_codes::codes[(conversion - 1) % thermal_sensor_codes::count]));
      end
    end
    $display("sensor: code %0d, %0d conversions", value[9:0], value[30:16]);
    write_register(REG_SENSOR_CTRL, 32'h0);
    wait_cycles(200);
    read_register(REG_SENSOR_RESULT, conversions);
    wait_cycles(2500);
    read_register(REG_SENSOR_RESULT, value);
    if (value[30:16] != conversions[30:16]) begin
      fail("sensor: conversions went on after SENSOR_CTRL was cleared");
    end

    // Clear the enable 73 register cycles (1,030 core cycles) after setting it, which lands inside the
    // first conversion, 1,024 sensor cycles after the enable. The conversion is abandoned.
    write_register(REG_SENSOR_CTRL, 32'h1);
    enable_cycle = u_host.access_start;
    while (u_host.reg_cycle < enable_cycle + 71) begin
      @(posedge clk_reg);
    end
    write_register(REG_SENSOR_CTRL, 32'h0);
    if (u_host.access_start != enable_cycle + 73) begin
      fail($sformatf("sensor: the enable was cleared %0d register cycles after it was set, not 73",
                     u_host.access_start - enable_cycle));
    end
    wait_cycles(200);
    read_register(REG_SENSOR_RESULT, value);
    if (value[30:16] != conversions[30:16]) begin
      fail("sensor: a conversion abandoned by clearing SENSOR_CTRL gave a result");
    end
    test_mode = 0;
    test_mode_allowed = 0;
    core_reset(CORE_RESET_MIN);
    after_core_reset("back to functional mode");
    expect_register(REG_SENSOR_RESULT, 32'h0, '1, "SENSOR_RESULT after the core reset");
  endtask

  //--------------------------------------------------------------------------------------------
  // replays: protocol-model counterexamples and AIS vectors from the reference model

  function automatic bit [63:0] replay_seed(int case_index, int plane, bit [7:0] flow, bit [15:0] seq);
    return mix64({16'(case_index), 8'(plane), 8'(flow), seq, 16'h5EED});
  endfunction

  function automatic int counter_index(string name);
    string names [SLICE_COUNTERS] = '{"KEPT", "DUPLICATES", "WINDOW_DISCARDS", "SLICE_DISCARDS", "BAD_CRC",
                                      "LATE_OVERFLOW", "HOLES", "REBASES", "CLOSED_DISCARDS"};
    foreach (names[i]) begin
      if (names[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The register bus reaches a slice after a number of cycles that the interface leaves open. The model
  // takes a close when the write is issued, and the copies after a register event wait for its
  // acknowledge, so that no copy meets the DUT and the model in different states. The rest of the case
  // is delayed by the cycles from the event's own cycle to the acknowledge.
  task automatic replay_register_event(string name, string kind, int value, longint at, inout longint shift);
    longint acknowledged;
    wait (cycle >= at);
    if (kind == "close") begin
      u_scoreboard.model[0].close(8'(value));
      write_register(slice_address(0, SLICE_CLOSE), 32'(value));
    end else begin
      set_delay(0, value);
    end
    acknowledged = cycle;
    if (acknowledged > at) begin
      shift += acknowledged - at;
    end
    $display("%0d: replay %s: %s %0d acknowledged %0d cycles after its cycle", cycle, name, kind, value,
             acknowledged - at);
  endtask

  task automatic replay_case(string name, int index);
    int file;
    string line;
    string field [7];
    string expect_plane [$];
    bit [7:0] expect_flow [$];
    bit [15:0] expect_seq [$];
    string count_name [$];
    int count_value [$];
    int event_cycle [$];
    string event_kind [$];
    int event_value [$];
    longint base;
    longint shift;
    int last_cycle;
    int used [LOCAL_FLOWS];

    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) begin
      fail($sformatf("replay %s: cannot open the case", name));
      return;
    end
    $display("%0d: replay %s", cycle, name);
    core_reset(CORE_RESET_MIN);
    after_core_reset(name);
    u_scoreboard.release_log.delete();
    base = -1;
    last_cycle = 0;

    // read the case; register events at cycle 0 go before the base
    while ($fgets(line, file)) begin
      int fields;
      if (line.len() < 2 || line.getc(0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s %s %s %s %s %s %s", field[0], field[1], field[2], field[3], field[4], field[5],
                       field[6]);
      if (fields < 6) begin
        fail($sformatf("replay %s: cannot read line '%s'", name, line));
        continue;
      end
      case (field[1])
        "copy": begin
          if (field[3].atoi() >= LANES) begin
            fail($sformatf("replay %s: the case uses top lane %0d, which is not in slice 0 at LANES = %0d", name,
                           field[3].atoi(), LANES));
            $fclose(file);
            return;
          end
          event_cycle.push_back(field[0].atoi());
          event_kind.push_back({field[1], " ", field[2], " ", field[3], " ", field[4], " ", field[5], " ", field[6]});
          event_value.push_back(0);
          if (field[0].atoi() > last_cycle) last_cycle = field[0].atoi();
        end
        "close", "delay": begin
          event_cycle.push_back(field[0].atoi());
          event_kind.push_back(field[1]);
          event_value.push_back(field[1] == "close" ? field[4].atoi() : field[5].atoi());
        end
        "expect": begin
          expect_plane.push_back(field[2]);
          expect_flow.push_back(8'(field[4].atoi()));
          expect_seq.push_back(16'(field[5].atoi()));
        end
        "count": begin
          count_name.push_back(field[4]);
          count_value.push_back(field[5].atoi());
        end
        default: fail($sformatf("replay %s: unknown event '%s'", name, field[1]));
      endcase
    end
    $fclose(file);

    // register events at cycle 0, then the copies against the base
    foreach (event_cycle[i]) begin
      if (event_cycle[i] == 0 && event_kind[i] == "delay") begin
        set_delay(0, event_value[i]);
      end
    end
    base = cycle + 20;
    shift = 0;

    // issue each later register event on its cycle and hold back the copies after it
    foreach (event_cycle[i]) begin
      if (event_kind[i].substr(0, 3) == "copy") begin
        string word [6];
        int plane;
        void'($sscanf(event_kind[i], "%s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5]));
        plane = word[1] == "b" ? 1 : 0;
        u_fabric.inject(plane, word[2].atoi(), {2'b00, 8'(word[3].atoi())}, 16'(word[4].atoi()),
                        replay_seed(index, plane, 8'(word[3].atoi()), 16'(word[4].atoi())), word[5] == "bad",
                        base + shift + event_cycle[i]);
      end else if (event_cycle[i] > 0) begin
        replay_register_event(name, event_kind[i], event_value[i], base + shift + event_cycle[i], shift);
      end
    end
    wait (cycle >= base + shift + last_cycle + 20);
    drain(name, 3000);

    // releases of stream 0 in the order the case gives, flow by flow
    foreach (used[f]) begin
      used[f] = 0;
    end
    foreach (expect_flow[i]) begin
      int found;
      int seen;
      found = -1;
      seen = 0;
      foreach (u_scoreboard.release_log[k]) begin
        if (u_scoreboard.release_log[k].stream == 0 && u_scoreboard.release_log[k].flow == expect_flow[i]) begin
          if (seen == used[expect_flow[i]]) begin
            found = k;
            break;
          end
          seen++;
        end
      end
      used[expect_flow[i]]++;
      if (found < 0) begin
        fail($sformatf("replay %s: flow %0d seq %0d (%s) never left", name, expect_flow[i], expect_seq[i],
                       expect_plane[i]));
      end else begin
        release_record_t record;
        bit good;
        record = u_scoreboard.release_log[found];
        good = record.seq == expect_seq[i];
        case (expect_plane[i])
          "hole": good &= record.hole;
          "a": good &= record.payload == make_payload(replay_seed(index, 0, expect_flow[i], expect_seq[i]));
          "b": good &= record.payload == make_payload(replay_seed(index, 1, expect_flow[i], expect_seq[i]));
          default: good &= record.payload == make_payload(replay_seed(index, 0, expect_flow[i], expect_seq[i]))
                         || record.payload == make_payload(replay_seed(index, 1, expect_flow[i], expect_seq[i]));
        endcase
        if (!good) begin
          fail($sformatf("replay %s: release %0d of flow %0d is seq %0d%s, expected seq %0d from %s", name,
                         used[expect_flow[i]] - 1, expect_flow[i], record.seq, record.hole ? " (hole)" : "",
                         expect_seq[i], expect_plane[i]));
        end
      end
    end
    foreach (u_scoreboard.release_log[k]) begin
      if (u_scoreboard.release_log[k].stream == 0 && used[u_scoreboard.release_log[k].flow] == 0) begin
        fail($sformatf("replay %s: flow %0d seq %0d left, the case expects nothing of that flow", name,
                       u_scoreboard.release_log[k].flow, u_scoreboard.release_log[k].seq));
      end
    end
    foreach (count_name[i]) begin
      int counter;
      counter = counter_index(count_name[i]);
      if (counter < 0) begin
        fail($sformatf("replay %s: unknown counter %s", name, count_name[i]));
      end else begin
        expect_register(slice_address(0, SLICE_KEPT + 12'(counter)), 32'(count_value[i]), '1,
                        $sformatf("replay %s: %s", name, count_name[i]));
      end
    end
    set_delay(0, DELAY_RESET);
  endtask

  typedef struct {
    int offset;
    int frame;
    bit [15:0] seq;
    bit wrapped;
    bit [63:0] header;
    payload_t payload;
  } ais_vector_t;

  task automatic replay_ais_vectors();
    int file;
    string line;
    ais_vector_t vectors [$];
    longint start;
    int count;
    file = $fopen("tests/cases/ais_vectors.txt", "r");
    if (file == 0) begin
      fail("AIS vectors: cannot open tests/cases/ais_vectors.txt");
      return;
    end
    while ($fgets(line, file)) begin
      bit [13:0] offset;
      bit [7:0] frame;
      bit [9:0] flow;
      bit [15:0] seq;
      bit wrapped;
      bit [63:0] header;
      bit [255:0] word [4];
      ais_vector_t vector;
      if (line.len() < 2 || line.getc(0) == "#" || line.getc(0) == "/") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", offset, frame, flow, seq, wrapped, header, word[0], word[1],
                  word[2], word[3]) != 10) begin
        fail($sformatf("AIS vectors: cannot read line '%s'", line));
        continue;
      end
      vector.offset = int'(offset);
      vector.frame = int'(frame);
      vector.seq = seq;
      vector.wrapped = wrapped;
      vector.header = header;
      vector.payload = {word[3], word[2], word[1], word[0]};
      vectors.push_back(vector);
    end
    $fclose(file);
    $display("%0d: AIS vectors: %0d holes", cycle, vectors.size());

    // every vector gets a flow of its own, and the cell before its hole goes first
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MIN);
    end
    u_scoreboard.release_log.delete();
    u_scoreboard.log_releases = 1;
    start = cycle + 20;
    foreach (vectors[i]) begin
      int slice;
      int lane;
      slice = i % SLICES;
      lane = slice * LANES + (i / SLICES) % LANES;
      for (int p = 0; p < 2; p++) begin
        u_fabric.inject(p, lane, {2'(slice), 8'(128 + i / SLICES)}, vectors[i].seq - 16'd1,
                        replay_seed(100, 0, 8'(i), vectors[i].seq - 16'd1), 1'b0,
                        start + CELL_PERIOD * (i / (SLICES * LANES)) + 5 * p);
      end
    end
    drain("AIS vectors, first cells", 3000);

    // frame phase as the vector gives it, then the cell after the hole
    foreach (vectors[i]) begin
      set_phase(i % SLICES, 8'(128 + i / SLICES), vectors[i].offset, vectors[i].frame, vectors[i].wrapped);
    end
    start = cycle + 20;
    foreach (vectors[i]) begin
      int slice;
      int lane;
      slice = i % SLICES;
      lane = slice * LANES + (i / SLICES) % LANES;
      for (int p = 0; p < 2; p++) begin
        u_fabric.inject(p, lane, {2'(slice), 8'(128 + i / SLICES)}, vectors[i].seq + 16'd1,
                        replay_seed(100, 1, 8'(i), vectors[i].seq + 16'd1), 1'b0,
                        start + CELL_PERIOD * (i / (SLICES * LANES)) + 5 * p);
      end
    end
    drain("AIS vectors, holes", 3000);

    // compare each hole with its vector
    count = 0;
    foreach (vectors[i]) begin
      int found;
      found = -1;
      foreach (u_scoreboard.release_log[k]) begin
        if (u_scoreboard.release_log[k].stream == i % SLICES && u_scoreboard.release_log[k].flow == 8'(128 + i / SLICES)
            && u_scoreboard.release_log[k].seq == vectors[i].seq) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("AIS vector %0d: the hole at seq %0d never left", i, vectors[i].seq));
      end else if (u_scoreboard.release_log[found].payload != vectors[i].payload
                   || u_scoreboard.release_log[found].header[47:0] != vectors[i].header[47:0]) begin
        fail($sformatf("AIS vector %0d (offset %0d, frame %0d, seq %0d, wrapped %0d): the hole differs from the vector",
                       i, vectors[i].offset, vectors[i].frame, vectors[i].seq, vectors[i].wrapped));
      end else begin
        count++;
      end
    end
    $display("%0d: AIS vectors: %0d of %0d holes match", cycle, count, vectors.size());
    u_scoreboard.log_releases = 0;
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_RESET);
    end
  endtask

  task automatic test_replays();
    string cases [9] = '{"murphi_late_store.txt", "murphi_close_reopen.txt", "murphi_close_held_head.txt",
                         "murphi_rebase_other_plane.txt", "murphi_rebase_waits.txt", "murphi_pipeline_forwarding.txt",
                         "murphi_pipeline_advance.txt", "murphi_pipeline_aligned.txt", "murphi_late_overflow.txt"};
    set_timing(1, ORDER_SLACK);
    replay_ais_vectors();
    u_scoreboard.log_releases = 1;
    foreach (cases[i]) begin
      replay_case(cases[i], i);
    end
    u_scoreboard.log_releases = 0;
  endtask

  //--------------------------------------------------------------------------------------------
  // fills: reset values of the assembler's tables, one hole per flow on every stream

  // Hole of flow f in the fills test. Sequence 0 sits at frame offset 0, so hole 239 k starts a frame
  // and hole 239 k + 119 holds the next frame's overhead in word 2. Choose k (15 is the inverse of 239
  // modulo 256) so that the low byte of the hole is f, and every entry of the position tables is used.
  function automatic bit [15:0] fill_hole(int flow);
    int k;
    k = (flow + 256 - 119 * (flow % 2)) * 15 % 256;
    return 16'(239 * k + 119 * (flow % 2));
  endfunction

  task automatic test_fills();
    longint start;
    bit [31:0] fills;
    bit [31:0] losses;

    // tables and counters read zero after the clear
    $display("%0d: fills: reset values", cycle);
    for (int s = 0; s < STREAMS; s++) begin
      expect_register(phase_address(s, 8'(255 - 67 * s)), 32'h0, '1, $sformatf("FRAME_PHASE of stream %0d after reset", s));
      read_assembler_counters(s, 8'(67 * s), fills, losses);
      if (fills != 0 || losses != 0) begin
        fail($sformatf("fills: stream %0d flow %0d FILLS %0d and LOSSES %0d after reset", s, 67 * s, fills, losses));
      end
    end

    // Place a frame start in the holes of flows 1 to 11 at cell byte 35 (f - 1) mod 128, which puts it
    // at byte 0, 3, 6 and so on up to 30 of a word, and in every word of the cell.
    for (int s = 0; s < STREAMS; s++) begin
      for (int f = 1; f <= 11; f++) begin
        int start_byte;
        start_byte = 35 * (f - 1) % CELL_BYTES;
        set_phase(s, 8'(f), (4 * FRAME_BYTES - start_byte - CELL_BYTES * int'(fill_hole(f)) % FRAME_BYTES) % FRAME_BYTES,
                  7 * f + s, 0);
      end
    end

    // every flow opens at n - 1, loses n on both planes and delivers n + 1
    $display("%0d: fills: one hole on each of the %0d flows of every stream", cycle, LOCAL_FLOWS);
    set_timing(1, ORDER_SLACK);
    start = cycle + 20;
    for (int lane = 0; lane < PLANE_LANES; lane++) begin
      lane_flows(lane, CELL_PERIOD, start + 5 * (lane % LANES), 3 * LOCAL_FLOWS / LANES, LOCAL_FLOWS / LANES,
                 8'(lane % LANES), LANES, 0);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < LOCAL_FLOWS; f++) begin
        u_fabric.flow_seq[s][f] = fill_hole(f) - 16'd1;
        lose_both(s, 8'(f), fill_hole(f));
      end
    end
    drain("fills", 3 * LOCAL_FLOWS / LANES * CELL_PERIOD + 2000);

    // A counter address bit stuck at either value merges two flows, which then read 2.
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 2; k++) begin
        bit [7:0] flow;
        flow = k == 0 ? 8'd0 : 8'd255;
        read_assembler_counters(s, flow, fills, losses);
        if (fills != u_scoreboard.model[s].fills[flow] || losses != u_scoreboard.model[s].losses[flow]) begin
          fail($sformatf("fills: stream %0d flow %0d FILLS %0d and LOSSES %0d, expected %0d and %0d", s, flow, fills,
                         losses, u_scoreboard.model[s].fills[flow], u_scoreboard.model[s].losses[flow]));
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      check_counter(s, COUNT_HOLES, "fills");
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // release spacing over a busy run whose holes all hold frame overhead

  localparam int SPACING_FLOWS = 96;
  localparam int SPACING_RUN_MIN = 100;

  // A release leaves up to 2 cycles later behind a hole with overhead, and the stream keeps that
  // shift while it runs full, so the busy run may trail its schedule by this much.
  localparam int SPACING_SLACK = 4;

  // Lane 0 of slice 0 carries 96 flows, lane 1 one plain flow. At the longest delay the flows open
  // at 500 and deliver 501, but the even ones lose it. The delay then drops to the shortest with the
  // lanes idle, and every flow delivers 502. Those heads wait behind the earlier ones and fall due
  // together, and every fourth brings a hole, so the engine stays busy for several hundred cycles.
  task automatic busy_run(string label, bit [7:0] first_flow, bit [7:0] plain_flow, output int releases,
                          output int egress_span, output int schedule_span);
    longint start;
    int first;
    set_delay(0, DELAY_MAX);
    start = cycle + 20;
    lane_flows(0, CELL_PERIOD, start, 2 * SPACING_FLOWS, SPACING_FLOWS, first_flow, 1, 500);
    lane_flows(1, CELL_PERIOD, start + 5, 2 * SPACING_FLOWS, 1, plain_flow, 1, 0);
    for (int f = 0; f < SPACING_FLOWS; f += 2) begin
      lose_both(0, first_flow + 8'(f), 16'd501);
    end
    wait_lanes_idle();

    // lower the delay with the lanes idle, so that every arrival has a known deadline
    set_delay(0, DELAY_MIN);
    u_scoreboard.spacing_cycles.delete();
    u_scoreboard.spacing_slots.delete();
    u_scoreboard.spacing_deadlines.delete();
    u_scoreboard.spacing_stream = 0;
    start = cycle + 20;
    lane_flows(0, CELL_PERIOD, start, SPACING_FLOWS, SPACING_FLOWS, first_flow, 1, 502);
    lane_flows(1, CELL_PERIOD, start + 5, SPACING_FLOWS, 1, plain_flow, 1, -1);
    $display("%0d: %s: delay lowered to %0d cycles, heads of 502 arrive", cycle, label, DELAY_MIN);
    drain(label, 4000);
    u_scoreboard.spacing_stream = -1;

    // find the longest stretch in which the schedule releases back to back (4 cycles, 5 when a walk starts)
    releases = 0;
    first = 0;
    egress_span = 0;
    schedule_span = 0;
    for (int i = 1; i <= u_scoreboard.spacing_slots.size(); i++) begin
      if (i == u_scoreboard.spacing_slots.size()
          || u_scoreboard.spacing_slots[i] - u_scoreboard.spacing_slots[i - 1] > RELEASE_SPACING + 1) begin
        if (i - 1 - first > releases) begin
          releases = i - 1 - first;
          egress_span = int'(u_scoreboard.spacing_cycles[i - 1] - u_scoreboard.spacing_cycles[first]);
          schedule_span = int'(u_scoreboard.spacing_slots[i - 1] - u_scoreboard.spacing_slots[first]);
        end
        first = i;
      end
    end
    if (releases < SPACING_RUN_MIN) begin
      fail($sformatf("%s: the longest busy run has %0d releases, fewer than %0d", label, releases, SPACING_RUN_MIN));
      return;
    end
    $display("%s: busy run of %0d releases took %0d cycles at egress, %0d in the schedule (%0.2f and %0.2f cycles for 4)",
             label, releases, egress_span, schedule_span, 4.0 * egress_span / releases, 4.0 * schedule_span / releases);
    if (egress_span > schedule_span + SPACING_SLACK) begin
      fail($sformatf("%s: busy run of %0d releases took %0d cycles, %0d more than one release in %0d cycles allows",
                     label, releases, egress_span, egress_span - schedule_span, RELEASE_SPACING));
    end
  endtask

  task automatic test_overhead_holes();
    int releases;
    int egress_span;
    int schedule_span;
    bit [31:0] holes;
    set_timing(0, 0);

    // reference: at frame phase 0 the lost cell 501 starts at frame byte 2,944, so every hole is all-ones
    $display("%0d: all-ones holes: busy run at frame phase 0", cycle);
    busy_run("all-ones holes", 8'(100), 8'(250), releases, egress_span, schedule_span);
    $display("FIGURE all_ones_run_lag_cycles %0d", egress_span - schedule_span);

    // put a frame start at byte 37 f mod 128 of the lost cell of flow f
    $display("%0d: overhead holes: the same run with a frame start in every lost cell", cycle);
    for (int f = 0; f < SPACING_FLOWS; f += 2) begin
      int cell_offset;
      cell_offset = (FRAME_BYTES - 37 * f % CELL_BYTES) % FRAME_BYTES;
      set_phase(0, 8'(f), ((cell_offset - CELL_BYTES * 501) % FRAME_BYTES + FRAME_BYTES) % FRAME_BYTES, 3 * f, 0);
    end
    busy_run("overhead holes", 8'(0), 8'(251), releases, egress_span, schedule_span);
    read_register(slice_address(0, SLICE_HOLES), holes);
    $display("overhead holes: slice 0 sent %0d holes in both runs", holes);
    $display("FIGURE overhead_run_releases %0d", releases);
    $display("FIGURE overhead_run_lag_cycles %0d", egress_span - schedule_span);
    $display("FIGURE overhead_run_cycles_per_4_releases %0.2f", 4.0 * egress_span / releases);
    check_counter(0, COUNT_HOLES, "overhead holes");
    set_delay(0, DELAY_RESET);
  endtask

  //--------------------------------------------------------------------------------------------
  // every number that neither plane delivers leaves as a hole, gaps of 64 and more included

  localparam int GAP_DELIVERED = 30;

  task automatic test_long_gaps();
    longint start;
    int gaps [SLICES][3] = '{'{20, 64, 200}, '{20, 65, 240}, '{20, 100, 64}, '{20, 100, 65}};
    bit [15:0] first [SLICES] = '{16'd1000, 16'd20000, 16'd65426, 16'd32650};
    int longest;
    int sent;
    int expected;
    bit [31:0] holes;
    bit [31:0] rebases;
    $display("%0d: long gaps: gaps of 64, 65, 100, 200 and 240 lost numbers, one across the sequence wrap", cycle);
    set_timing(0, 0);
    for (int s = 0; s < SLICES; s++) begin
      set_phase(s, 8'(20 + s), 1111 + 3571 * s, 17 + 40 * s, 0);
    end

    // One full-rate flow per slice delivers 30 numbers before, between and after its gaps. The first
    // gap, of 20, is one that the window covers at this delay.
    start = cycle + 20;
    longest = 0;
    for (int s = 0; s < SLICES; s++) begin
      bit [15:0] seq;
      int count;
      count = 4 * GAP_DELIVERED + gaps[s][0] + gaps[s][1] + gaps[s][2];
      if (count > longest) longest = count;
      lane_flows(s * LANES, CELL_PERIOD, start + 3 * s, count, 1, 8'(20 + s), 1, first[s]);
      u_fabric.set_skew(s * LANES, 0, 40 + 30 * s);
      seq = first[s] + 16'(GAP_DELIVERED);
      for (int g = 0; g < 3; g++) begin
        for (int k = 0; k < gaps[s][g]; k++) begin
          lose_both(s, 8'(20 + s), seq);
          seq++;
        end
        seq += 16'(GAP_DELIVERED);
      end
    end
    drain("long gaps", longest * CELL_PERIOD + 4000);

    sent = 0;
    expected = 0;
    for (int s = 0; s < SLICES; s++) begin
      read_register(slice_address(s, SLICE_HOLES), holes);
      read_register(slice_address(s, SLICE_REBASES), rebases);
      $display("long gaps: slice %0d, gaps of %0d, %0d and %0d: %0d holes sent, %0d expected, %0d rebases", s,
               gaps[s][0], gaps[s][1], gaps[s][2], holes, u_scoreboard.model[s].counters[COUNT_HOLES], rebases);
      sent += int'(holes);
      expected += int'(u_scoreboard.model[s].counters[COUNT_HOLES]);
      check_counter(s, COUNT_HOLES, "long gaps");
      check_counter(s, COUNT_WINDOW_DISCARDS, "long gaps");
    end
    $display("FIGURE long_gap_holes_sent %0d", sent);
    $display("FIGURE long_gap_holes_expected %0d", expected);
  endtask

  //--------------------------------------------------------------------------------------------
  // a run of 61 to 63 lost numbers at the longest delay on a full-rate flow

  localparam int RUN_BEFORE = 80;
  localparam int RUN_AFTER = 600;
  localparam int SHORT_RUN_AT = 10;
  localparam int SHORT_RUN = 10;

  task automatic test_lost_runs();
    longint start;
    int runs [SLICES] = '{61, 62, 63, 63};
    int extra [SLICES];
    int last_extra [SLICES];
    bit [31:0] discards;
    $display("%0d: lost runs: runs of 61, 62 and 63 numbers at D = %0d, the last at the skew limit", cycle, DELAY_MAX);

    // Bound each release to 1,024 cycles after its slot in the one-in-4 schedule, which is the
    // longest lateness that the 11-bit deadline can tell apart.
    set_timing(1, 1024 - RELEASE_LIMIT);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MAX);
      set_phase(s, 8'(30 + s), 2000 + 2500 * s, 9 * s, 0);
    end
    u_scoreboard.release_log.delete();
    u_scoreboard.log_releases = 1;

    // plane B behind on slices 0 to 2, plane A at the skew limit on slice 3
    start = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      lane_flows(s * LANES, CELL_PERIOD, start + 2 * s, RUN_BEFORE + runs[s] + RUN_AFTER, 1, 8'(30 + s), 1, 16'(4000 * s));
      if (s < SLICES - 1) begin
        u_fabric.set_skew(s * LANES, 0, 40);
      end else begin
        u_fabric.set_skew(s * LANES, SKEW_LIMIT_CYCLES, 0);
      end

      // a run of 10 first, shorter than the 13 that the window covers at this delay
      for (int k = 0; k < SHORT_RUN; k++) begin
        lose_both(s, 8'(30 + s), 16'(4000 * s + SHORT_RUN_AT + k));
      end
      for (int k = 0; k < runs[s]; k++) begin
        lose_both(s, 8'(30 + s), 16'(4000 * s + RUN_BEFORE + k));
      end
    end
    drain("lost runs", (RUN_BEFORE + runs[SLICES - 1] + RUN_AFTER) * CELL_PERIOD + 4000);
    u_scoreboard.log_releases = 0;

    // holes on numbers that one plane delivered, and how far after the run the last one lies
    for (int s = 0; s < SLICES; s++) begin
      extra[s] = 0;
      last_extra[s] = -1;
    end
    foreach (u_scoreboard.release_log[i]) begin
      release_record_t record;
      int index;
      bit lost;
      record = u_scoreboard.release_log[i];
      index = int'(16'(record.seq - 16'(4000 * record.stream)));
      lost = (index >= SHORT_RUN_AT && index < SHORT_RUN_AT + SHORT_RUN)
             || (index >= RUN_BEFORE && index < RUN_BEFORE + runs[record.stream]);
      if (record.flow == 8'(30 + record.stream) && record.hole && !lost) begin
        extra[record.stream]++;
        last_extra[record.stream] = index - RUN_BEFORE - runs[record.stream];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      read_register(slice_address(s, SLICE_WINDOW_DISCARDS), discards);
      $display("lost runs: slice %0d, run of %0d: %0d window discards, %0d delivered cells left as holes, the last %0d numbers after the run, of %0d",
               s, runs[s], discards, extra[s], last_extra[s], RUN_AFTER);
      $display("FIGURE lost_run_slice%0d_window_discards %0d", s, discards);
      $display("FIGURE lost_run_slice%0d_extra_holes %0d", s, extra[s]);
      if (discards != 0 || extra[s] != 0) begin
        fail($sformatf("lost runs: slice %0d, run of %0d: %0d window discards and %0d delivered cells left as holes", s,
                       runs[s], discards, extra[s]));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // window pairs: a copy 1 to 3 cycles behind a copy of its flow that slid the window or followed
  // an advance of E

  localparam int PAIR_SLICE = 1;
  localparam int PAIR_FLOWS = 6;
  localparam int PAIR_FIRST_FLOW = 70;
  localparam int PAIR_ROUNDS = 24;
  localparam int PAIR_PERIOD = 680;
  localparam int PAIR_SLIDE_AFTER = 300;
  localparam int PAIR_KINDS = 4;
  localparam int PAIR_GAP_MAX = 3;

  // cycles from a copy's last beat to its request at the filter's arbiter
  localparam int ARBITER_CYCLES = 2;

  typedef enum int {
    FOLLOWER_INSIDE,
    FOLLOWER_DUPLICATE,
    FOLLOWER_SLIDE,
    FOLLOWER_OTHER_PLANE
  } follower_kind_t;

  typedef struct {
    int plane;
    bit [15:0] seq;
    longint at;
  } pair_copy_t;

  function automatic int pair_lane(int plane, int flow_index);
    return PAIR_SLICE * LANES + (plane == 0 ? flow_index % LANES : (flow_index / LANES) % LANES);
  endfunction

  // Queue the copies of one round in header order. Both planes carry the same payload, as in the
  // fabric, because which plane's copy the filter keeps is free.
  function automatic void pair_inject(int flow_index, pair_copy_t copies [$]);
    bit [7:0] flow;
    flow = 8'(PAIR_FIRST_FLOW + flow_index);
    copies.sort(copy) with (copy.at);
    foreach (copies[i]) begin
      u_fabric.inject(copies[i].plane, pair_lane(copies[i].plane, flow_index), {2'(PAIR_SLICE), flow}, copies[i].seq,
                      mix64({16'h9A17, 8'(flow_index), flow, copies[i].seq}), 1'b0,
                      copies[i].at);
    end
  endfunction

  function automatic bit pair_flow_idle(bit [7:0] flow);
    foreach (u_scoreboard.model[PAIR_SLICE].queue[i]) begin
      if (u_scoreboard.model[PAIR_SLICE].queue[i].flow == flow) return 0;
    end
    return u_scoreboard.model[PAIR_SLICE].flow_open[flow]
           && u_scoreboard.model[PAIR_SLICE].flow_base[flow] == u_scoreboard.model[PAIR_SLICE].flow_next[flow];
  endfunction

  // Slide round: the lead plane delivers E + 4, then E + 65, which slides the window to E + 2 and
  // rewrites the positions of E and E + 1. The other plane follows 1 to 3 cycles later.
  function automatic void slide_round(int flow_index, bit [15:0] base, int lead, follower_kind_t kind, int gap,
                                      longint start);
    pair_copy_t copies [$];
    int other;
    other = 1 - lead;
    copies.push_back('{lead, base + 16'd4, start});
    if (kind != FOLLOWER_DUPLICATE) begin
      copies.push_back('{other, base + 16'd4, start + 10});
    end
    copies.push_back('{lead, base + 16'd65, start + 34});
    case (kind)
      FOLLOWER_INSIDE: copies.push_back('{other, base + 16'd64, start + 34 + gap});
      FOLLOWER_DUPLICATE: copies.push_back('{other, base + 16'd4, start + 34 + gap});
      FOLLOWER_SLIDE: copies.push_back('{other, base + 16'd67, start + 34 + gap});
      FOLLOWER_OTHER_PLANE: copies.push_back('{other, base + 16'd65, start + 34 + gap});
    endcase
    pair_inject(flow_index, copies);
  endfunction

  // Advance round: the lead plane delivers E + 2, which walks E and E + 1 as holes, and E + 50. The
  // copy of E + 64 ends offset cycles after the commit slot of E + 2 (-2 to 0), so that it is granted
  // 1 or 2 cycles behind the advance, which rewrites the positions of E and E + 1. The other plane
  // follows it 1 to 3 cycles later. At an offset of -2 the copy meets the advance in the arbiter and
  // waits a cycle, so a follower 1 cycle behind would meet it in the round robin, whose order is free.
  // Rounds with a gap of 1 therefore use offsets -1 and 0.
  function automatic void advance_round(int flow_index, bit [15:0] base, int lead, follower_kind_t kind, int gap,
                                        int offset, longint start);
    pair_copy_t copies [$];
    int other;
    longint lead_at;
    other = 1 - lead;
    lead_at = start + DELAY_MIN - HOLE_LEAD_CYCLES + offset;
    copies.push_back('{lead, base + 16'd2, start});
    copies.push_back('{other, base + 16'd2, start + 20});
    copies.push_back('{lead, base + 16'd50, start + 85});
    copies.push_back('{lead, base + 16'd64, lead_at});
    case (kind)
      FOLLOWER_INSIDE: copies.push_back('{other, base + 16'd65, lead_at + gap});
      FOLLOWER_DUPLICATE: copies.push_back('{other, base + 16'd50, lead_at + gap});
      FOLLOWER_SLIDE: copies.push_back('{other, base + 16'd67, lead_at + gap});
      FOLLOWER_OTHER_PLANE: copies.push_back('{other, base + 16'd64, lead_at + gap});
    endcase
    pair_inject(flow_index, copies);
  endfunction

  task automatic test_window_pairs();
    longint start;
    longint round_start;
    int pairs [2][PAIR_KINDS];
    int pair_gaps [2][PAIR_KINDS][PAIR_GAP_MAX + 1];
    string group_names [2] = '{"slide", "advance"};
    string kind_names [PAIR_KINDS] = '{"inside_window", "duplicate", "second_slide", "other_plane"};
    $display("%0d: window pairs: copies 1 to 3 cycles behind a slide or an advance on slice %0d", cycle, PAIR_SLICE);
    set_timing(1, ORDER_SLACK);
    set_delay(PAIR_SLICE, DELAY_MIN);
    for (int k = 0; k < PAIR_FLOWS; k++) begin
      set_phase(PAIR_SLICE, 8'(PAIR_FIRST_FLOW + k), 4000 + 1733 * k, 11 * k, 0);
    end
    u_scoreboard.copy_log.delete();
    u_scoreboard.log_copies = 1;
    u_scoreboard.model[PAIR_SLICE].advance_log.delete();
    u_scoreboard.model[PAIR_SLICE].log_advances = 1;

    // open every flow with one cell, flow 0 close below the sequence wrap
    start = cycle + 20;
    for (int k = 0; k < PAIR_FLOWS; k++) begin
      pair_copy_t copies [$];
      copies.push_back('{0, 16'(65400 + 211 * k), start + CELL_PERIOD * k});
      copies.push_back('{1, 16'(65400 + 211 * k), start + CELL_PERIOD * k + 5});
      pair_inject(k, copies);
    end

    // Each advance round is followed by a slide round on other flows. The two walk about 130 numbers,
    // which are over before the next advance round's commit, so that commit never waits for the engine.
    start += CELL_PERIOD * PAIR_FLOWS + DELAY_MIN + 60;
    for (int order = 0; order < PAIR_ROUNDS; order++) begin
      int i;
      int flow_index;
      bit [7:0] flow;
      bit [15:0] base;
      follower_kind_t kind;
      int gap;
      int lead;
      i = order ^ 1;
      flow_index = i % PAIR_FLOWS;
      flow = 8'(PAIR_FIRST_FLOW + flow_index);
      kind = follower_kind_t'((i / 2) % PAIR_KINDS);
      gap = 1 + (i / 8) % PAIR_GAP_MAX;
      lead = (i / PAIR_FLOWS) % 2;
      round_start = start + longint'(i / 2) * PAIR_PERIOD + (i % 2 == 0 ? PAIR_SLIDE_AFTER : 0);
      wait (cycle >= round_start - 30);
      if (!pair_flow_idle(flow)) begin
        fail($sformatf("window pairs: flow %0d still waits at round %0d", flow, i));
      end
      base = u_scoreboard.model[PAIR_SLICE].flow_next[flow];
      $display("%0d: window pairs: round %0d, %0s on flow %0d from E = %0d, then %0s %0d cycles behind", cycle, i,
               i % 2 == 0 ? "slide" : "advance", flow, base, kind.name(), gap);
      if (i % 2 == 0) begin
        slide_round(flow_index, base, lead, kind, gap, round_start);
      end else begin
        advance_round(flow_index, base, lead, kind, gap, gap == 1 ? -1 + (i / 2) % 2 : -2 + (i / 2) % 3, round_start);
      end
    end
    drain("window pairs", 3000);
    u_scoreboard.log_copies = 0;
    u_scoreboard.model[PAIR_SLICE].log_advances = 0;

    check_slice_counters(PAIR_SLICE, "window pairs");

    // Count pairs of copies of one flow whose last beats are 1 to 3 cycles apart at the slice ports.
    // A lead follows an advance when it reaches the arbiter 0 to 2 cycles after the commit slot, with
    // the engine idle before it.
    foreach (pairs[g, k]) begin
      pairs[g][k] = 0;
      for (int d = 0; d <= PAIR_GAP_MAX; d++) pair_gaps[g][k][d] = 0;
    end
    foreach (u_scoreboard.copy_log[i]) begin
      judged_copy_t lead;
      bit after_slide;
      bit after_advance;
      lead = u_scoreboard.copy_log[i];
      if (lead.flow[9:8] != 2'(PAIR_SLICE)) continue;
      after_slide = lead.judgement == JUDGED_SLID;
      after_advance = 0;
      foreach (u_scoreboard.model[PAIR_SLICE].advance_log[a]) begin
        advance_record_t advance;
        advance = u_scoreboard.model[PAIR_SLICE].advance_log[a];
        if (advance.flow == lead.flow[7:0] && lead.cycle + ARBITER_CYCLES >= advance.cycle
            && lead.cycle + ARBITER_CYCLES <= advance.cycle + 2 && advance.engine_free + RELEASE_SPACING <= advance.cycle) begin
          after_advance = 1;
        end
      end
      for (int j = i + 1; j < u_scoreboard.copy_log.size() && u_scoreboard.copy_log[j].cycle <= lead.cycle + PAIR_GAP_MAX;
           j++) begin
        judged_copy_t follower;
        int kind;
        int gap;
        follower = u_scoreboard.copy_log[j];
        gap = int'(follower.cycle - lead.cycle);
        if (follower.flow != lead.flow || gap < 1) continue;
        if (follower.seq == lead.seq && follower.plane != lead.plane) kind = FOLLOWER_OTHER_PLANE;
        else if (follower.judgement == JUDGED_SLID) kind = FOLLOWER_SLIDE;
        else if (follower.judgement == JUDGED_DUPLICATE) kind = FOLLOWER_DUPLICATE;
        else if (follower.judgement == JUDGED_QUEUED || follower.judgement == JUDGED_LATE) kind = FOLLOWER_INSIDE;
        else kind = -1;
        if (kind < 0) continue;
        if (after_slide) begin
          pairs[0][kind]++;
          pair_gaps[0][kind][gap]++;
        end
        if (after_advance) begin
          pairs[1][kind]++;
          pair_gaps[1][kind][gap]++;
        end
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < PAIR_KINDS; k++) begin
        $display("window pairs: %0s, then %0s: %0d pairs, %0d, %0d and %0d of them 1, 2 and 3 cycles apart",
                 group_names[g], kind_names[k], pairs[g][k], pair_gaps[g][k][1], pair_gaps[g][k][2], pair_gaps[g][k][3]);
        $display("FIGURE %0s_pairs_%0s %0d", group_names[g], kind_names[k], pairs[g][k]);
        if (pair_gaps[g][k][1] == 0 || pair_gaps[g][k][2] == 0 || pair_gaps[g][k][3] == 0) begin
          fail($sformatf("window pairs: no %0s pair with %0s at one of the gaps 1 to 3", group_names[g], kind_names[k]));
        end
      end
    end
    set_delay(PAIR_SLICE, DELAY_RESET);
  endtask

  //--------------------------------------------------------------------------------------------
  // forward pairs: a copy decided right behind or ahead of an advance of its flow, at the numbers where
  // the forwarded window compares differ in one position

  localparam int FORWARD_FIRST_INDEX = 10;
  localparam int FORWARD_PERIOD = 520;

  // One round per flow, with numbers counted from E. The head walks its numbers through an advance,
  // and the probe's last beat is offset cycles after the head's commit slot, so that the probe is
  // granted offset + 2 cycles after the advance.
  typedef struct {
    string name;
    bit [15:0] opening;
    int head;
    int middle;
    int probe;
    int offset;
    int after;
    judgement_t judgement;
  } forward_round_t;

  task automatic test_forward_pairs();
    forward_round_t rounds [4];
    longint start;
    longint round_start [4];
    bit [15:0] base [4];
    $display("%0d: forward pairs: copies next to an advance on slice %0d", cycle, PAIR_SLICE);

    // E 1334: the advance to E + 3 (low bits 57) leaves E + 50 arrived at position 40, so E + 20 goes late
    rounds[0] = '{"late_behind_advance", 16'd1333, 2, 50, 20, -1, 0, JUDGED_LATE};
    // E 2570: the advance leaves the window empty, and E + 20 right behind it is kept without a rebase
    rounds[1] = '{"empty_window", 16'd2569, 2, 0, 20, -1, 0, JUDGED_QUEUED};
    // E 3904: E + 56 is granted 2 cycles behind the advance to E + 3, with nothing between
    rounds[2] = '{"second_behind_advance", 16'd3903, 2, 0, 56, 0, 0, JUDGED_QUEUED};
    // E 5824: E + 64 slides the base to E + 1 a cycle ahead of the advance to E + 41, which passes E + 37,
    // so E + 101 must still read as not arrived
    rounds[3] = '{"advance_behind_slide", 16'd5823, 40, 0, 64, -3, 101, JUDGED_SLID};

    set_timing(1, ORDER_SLACK);
    set_delay(PAIR_SLICE, DELAY_MIN);
    u_scoreboard.copy_log.delete();
    u_scoreboard.log_copies = 1;
    u_scoreboard.model[PAIR_SLICE].advance_log.delete();
    u_scoreboard.model[PAIR_SLICE].log_advances = 1;

    // open each flow one below its E
    start = cycle + 20;
    foreach (rounds[r]) begin
      pair_copy_t copies [$];
      copies.push_back('{0, rounds[r].opening, start + CELL_PERIOD * r});
      copies.push_back('{1, rounds[r].opening, start + CELL_PERIOD * r + 5});
      pair_inject(FORWARD_FIRST_INDEX + r, copies);
    end

    // run the rounds one after the other, so that every commit finds the engine idle
    start += CELL_PERIOD * 4 + DELAY_MIN + 60;
    foreach (rounds[r]) begin
      pair_copy_t copies [$];
      bit [7:0] flow;
      longint probe_at;
      flow = 8'(PAIR_FIRST_FLOW + FORWARD_FIRST_INDEX + r);
      round_start[r] = start + longint'(r) * FORWARD_PERIOD;
      wait (cycle >= round_start[r] - 30);
      if (!pair_flow_idle(flow)) begin
        fail($sformatf("forward pairs: flow %0d still waits at round %0s", flow, rounds[r].name));
      end
      base[r] = u_scoreboard.model[PAIR_SLICE].flow_next[flow];
      if (base[r] != rounds[r].opening + 16'd1) begin
        fail($sformatf("forward pairs: round %0s starts from E = %0d, planned %0d", rounds[r].name, base[r],
                       rounds[r].opening + 16'd1));
      end
      $display("%0d: forward pairs: round %0s on flow %0d from E = %0d", cycle, rounds[r].name, flow, base[r]);
      probe_at = round_start[r] + DELAY_MIN - HOLE_LEAD_CYCLES + rounds[r].offset;
      copies.push_back('{0, base[r] + 16'(rounds[r].head), round_start[r]});
      copies.push_back('{1, base[r] + 16'(rounds[r].head), round_start[r] + 20});
      if (rounds[r].middle != 0) begin
        copies.push_back('{0, base[r] + 16'(rounds[r].middle), round_start[r] + 85});
      end
      copies.push_back('{0, base[r] + 16'(rounds[r].probe), probe_at});
      if (rounds[r].after != 0) begin
        copies.push_back('{0, base[r] + 16'(rounds[r].after), probe_at + 200});
        copies.push_back('{1, base[r] + 16'(rounds[r].after), probe_at + 210});
        copies.push_back('{0, base[r] + 16'(rounds[r].after + 1), probe_at + 200 + CELL_PERIOD});
      end
      pair_inject(FORWARD_FIRST_INDEX + r, copies);
    end
    drain("forward pairs", 3000);
    u_scoreboard.log_copies = 0;
    u_scoreboard.model[PAIR_SLICE].log_advances = 0;
    check_slice_counters(PAIR_SLICE, "forward pairs");

    // check that each probe met its advance as planned
    foreach (rounds[r]) begin
      bit [9:0] flow;
      bit [15:0] probe_seq;
      bit [15:0] head_seq;
      bit found;
      flow = {2'(PAIR_SLICE), 8'(PAIR_FIRST_FLOW + FORWARD_FIRST_INDEX + r)};
      probe_seq = base[r] + 16'(rounds[r].probe);
      head_seq = base[r] + 16'(rounds[r].head);
      found = 0;
      foreach (u_scoreboard.copy_log[i]) begin
        judged_copy_t probe;
        probe = u_scoreboard.copy_log[i];
        if (probe.flow != flow || probe.seq != probe_seq || probe.plane != 0) continue;
        foreach (u_scoreboard.model[PAIR_SLICE].advance_log[a]) begin
          advance_record_t advance;
          advance = u_scoreboard.model[PAIR_SLICE].advance_log[a];
          if (advance.flow != flow[7:0] || advance.seq != head_seq) continue;
          found = 1;
          $display("forward pairs: %0s: seq %0d judged %0s, at the arbiter %0d cycles after the advance of seq %0d",
                   rounds[r].name, probe_seq, probe.judgement.name(), probe.cycle + ARBITER_CYCLES - advance.cycle,
                   head_seq);
          if (probe.judgement != rounds[r].judgement
              || probe.cycle + ARBITER_CYCLES - advance.cycle != longint'(rounds[r].offset + 2)
              || advance.engine_free + RELEASE_SPACING > advance.cycle) begin
            fail($sformatf("forward pairs: %0s: seq %0d judged %0s, %0d cycles after the advance, planned %0s, %0d",
                           rounds[r].name, probe_seq, probe.judgement.name(), probe.cycle + ARBITER_CYCLES - advance.cycle,
                           rounds[r].judgement.name(), rounds[r].offset + 2));
          end
        end
      end
      if (!found) begin
        fail($sformatf("forward pairs: %0s: no copy of seq %0d with the advance of seq %0d", rounds[r].name, probe_seq,
                       head_seq));
      end
    end
    set_delay(PAIR_SLICE, DELAY_RESET);
  endtask

  //--------------------------------------------------------------------------------------------
  // stalls: egress held until the slots run out, loss events of aligned lanes, writes held by the clear

  // Three kept copies granted back to back at exactly six free slots take slice 0 down to three, with the
  // free map empty. Each round fills the buffer one cell deeper before the bursts of three, so one of three
  // rounds meets that count, and the rounds after it fill the buffer again, so a slot handed out twice
  // holds two waiting cells.
  task automatic stalls_slot_reserve();
    longint start;
    int bursts;
    int waited;
    impairment_t value;

    bursts = 30;
    set_delay(0, DELAY_MIN);
    for (int round = 0; round < 4; round++) begin
      int prefill;
      prefill = 200 + round % 3;
      $display("%0d: stalls: slot reserve round %0d, %0d cells before the bursts", cycle, round, prefill);
      u_sink.pattern[0] = u_sink.READY_RANDOM;
      u_sink.ready_per_mille[0] = 0;

      // fill at two kept copies per cell time, on four flows a lane to stay inside each flow's window
      start = cycle + 20;
      lane_flows(0, CELL_PERIOD, start, (prefill + 1) / 2, 4, 8'(232), 2, -1);
      lane_flows(1, CELL_PERIOD, start, prefill / 2, 4, 8'(233), 2, -1);
      wait_lanes_idle();

      // Send plane B of lane 0 one cell late and lose plane A of every second cell, so that in every
      // second cell time plane A of both lanes and plane B of lane 0 bring three new numbers at once.
      for (int k = 0; k < bursts; k++) begin
        value = no_impairment();
        value.drop_a = 1;
        u_fabric.impair(0, 8'(243), 16'(u_fabric.flow_seq[0][243] + k), value);
        value = no_impairment();
        value.drop_b = 1;
        u_fabric.impair(0, 8'(244), 16'(u_fabric.flow_seq[0][244] + k), value);
      end
      start = cycle + 20;
      u_fabric.set_skew(0, 0, CELL_PERIOD);
      lane_flows(0, CELL_PERIOD, start, 2 * bursts, 2, 8'(242), 1, -1);
      lane_flows(1, 2 * CELL_PERIOD, start, bursts, 1, 8'(244), 1, -1);

      // wait until the filter holds copies back
      u_fabric.clear_stalls();
      waited = 0;
      while (u_fabric.total_stalls() < 200 && waited < 3000) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_fabric.total_stalls() < 200) begin
        fail($sformatf("stalls: slot reserve round %0d never ran out of slots", round));
      end
      u_sink.pattern[0] = u_sink.READY_ALWAYS;
      drain($sformatf("slot reserve round %0d", round), 8000);
      u_fabric.set_skew(0, 0, 0);
    end
    check_slice_counters(0, "slot reserve");
  endtask

  task automatic test_stalls();
    longint start;
    longint held;
    int waited;
    bit [31:0] fills;
    bit [31:0] losses;
    bit [31:0] value;
    bit ok;
    int block;

    // Hold stream 0 until slice 0 has no slot left. Copies then wait in every staging buffer and the
    // lanes stop returning credits. Heads end up more than 1,024 cycles late, so timing is not judged.
    $display("%0d: stalls: stream 0 held until slice 0 runs out of slots", cycle);
    set_timing(0, 0);
    set_delay(0, DELAY_MIN);
    start = cycle + 20;
    for (int l = 0; l < LANES; l++) begin
      lane_flows(l, CELL_PERIOD, start + 3 * l, SLOTS / LANES + 30, 4, 8'(l), LANES, -1);
    end
    u_sink.pattern[0] = u_sink.READY_RANDOM;
    u_sink.ready_per_mille[0] = 0;
    u_fabric.clear_stalls();
    held = cycle;
    waited = 0;
    while (u_fabric.total_stalls() < 100 * 2 * LANES && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("%0d: stalls: lanes stalled after %0d cycles, %0d credit stall cycles", cycle, cycle - held,
             u_fabric.total_stalls());
    if (u_fabric.total_stalls() < 100 * 2 * LANES) begin
      fail("stalls: the lanes of slice 0 never ran out of credits with stream 0 held");
    end
    u_sink.pattern[0] = u_sink.READY_ALWAYS;
    drain("held stream", 8000);
    check_slice_counters(0, "held stream");

    stalls_slot_reserve();

    // Fill slice 0 to a few slots short of its size with stream 0 held, then close a flow whose late
    // copies hold the highest slots. The close frees those slots alone, so the copies that follow must
    // not land in a slot whose cell still waits.
    $display("%0d: stalls: late entries dropped while slice 0 is nearly full", cycle);
    set_delay(0, DELAY_MAX);
    u_sink.pattern[0] = u_sink.READY_RANDOM;
    u_sink.ready_per_mille[0] = 0;
    start = cycle + 20;
    for (int l = 0; l < LANES; l++) begin
      lane_flows(l, CELL_PERIOD, start + 3 * l, (SLOTS - 24) / LANES, 4, 8'(l), LANES, -1);
    end
    wait_lanes_idle();

    // late copies of flow 230 take the last slots
    lane_flows(0, CELL_PERIOD, cycle + 10, 8, 1, 8'(230), 1, 16'(0));
    u_fabric.set_skew(0, 0, 40);
    for (int k = 1; k <= 5; k += 2) begin
      corrupt_a(0, 8'(230), 16'(k));
    end
    wait_lanes_idle();
    u_fabric.set_skew(0, 0, 0);
    wait_cycles(60);

    // close it, then send copies that need the freed slots
    close_flow(0, 8'(230));
    lane_flows(1, CELL_PERIOD, cycle + 10, 6, 1, 8'(231), 1, 16'(0));
    wait_lanes_idle();
    wait_cycles(60);
    u_sink.pattern[0] = u_sink.READY_ALWAYS;
    drain("late entries dropped near full", 6000);
    check_slice_counters(0, "late entries dropped near full");
    set_delay(0, DELAY_MIN);

    // One lane's copy at a time is bad, after each lane in turn has been served alone, so that every
    // state of the loss arbiter meets every lane. Two losses in a row on one lane must both count.
    // Heads due in one cycle with holes ahead leave in either order, which moves them by more than
    // the bench's ordering allowance, so only the order within a flow is judged here.
    $display("%0d: stalls: loss events from aligned lanes", cycle);
    set_timing(0, 0);
    start = cycle + 20;
    for (int lane = 0; lane < PLANE_LANES; lane++) begin
      lane_flows(lane, CELL_PERIOD, start, 3 * 4 * LANES * LANES + 8, 1, 8'(200 + lane % LANES), 1,
                 16'(500 * (lane % LANES)));
    end
    for (int s = 0; s < SLICES; s++) begin
      block = 0;
      for (int first = 0; first < 2 * LANES; first++) begin
        for (int second = 0; second < 2 * LANES; second++) begin
          corrupt_lane(s, first, 3 * block);
          corrupt_lane(s, second, 3 * block + 1);
          corrupt_lane(s, second, 3 * block + 2);
          block++;
        end
      end

      // then every lane at once, twice
      for (int k = 0; k < 2; k++) begin
        for (int lane = 0; lane < 2 * LANES; lane++) begin
          corrupt_lane(s, lane, 3 * block + 2 * k);
        end
      end
    end
    drain("aligned losses", 3000);
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        read_assembler_counters(s, 8'(200 + l), fills, losses);
        if (losses != u_scoreboard.model[s].losses[200 + l] || fills != u_scoreboard.model[s].fills[200 + l]) begin
          fail($sformatf("stalls: stream %0d flow %0d LOSSES %0d and FILLS %0d, expected %0d and %0d", s, 200 + l,
                         losses, fills, u_scoreboard.model[s].losses[200 + l], u_scoreboard.model[s].fills[200 + l]));
        end
      end
      expect_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSS_OVERFLOW + 12'(s)), 32'h0, '1, "stalls: LOSS_OVERFLOW");
    end

    // clear the losses of one entry and keep its fills
    write_register(ASSEMBLER_BASE | 16'(ASSEMBLER_COUNTER_CLEAR), {14'b0, 2'b10, 6'b0, 2'd0, 8'd200});
    u_scoreboard.model[0].losses[200] = 0;
    read_assembler_counters(0, 8'd200, fills, losses);
    if (losses != 0 || fills != u_scoreboard.model[0].fills[200]) begin
      fail($sformatf("stalls: after a losses clear flow 200 has LOSSES %0d and FILLS %0d, expected 0 and %0d", losses,
                     fills, u_scoreboard.model[0].fills[200]));
    end

    // Read stream 1's LOSSES straight after stream 0's. A read sent to the stream of the access before it
    // would return the cleared zero.
    if (u_scoreboard.model[1].losses[200] == 0) begin
      fail("stalls: stream 1 flow 200 has no losses to tell it from the cleared entry of stream 0");
    end
    expect_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSSES) | {6'b0, 2'd1, 8'd200}, u_scoreboard.model[1].losses[200], '1,
                    "stalls: LOSSES of stream 1 read after the cleared entry of stream 0");

    // Close a flow that holds late cells on every slice while a second flow runs on the other lane.
    // The close drops the late entries at once and frees their slots, and only those.
    $display("%0d: stalls: close of a flow that holds late cells", cycle);
    set_timing(1, ORDER_SLACK);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MAX);
    end
    start = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      lane_flows(s * LANES, CELL_PERIOD, start + 300 * s, 12, 1, 8'(220), 1, 16'(1000));
      u_fabric.set_skew(s * LANES, 0, 40);
      for (int k = 2; k <= 8; k += 2) begin
        corrupt_a(s, 8'(220), 16'(1000 + k));
      end
      lane_flows(s * LANES + 1, CELL_PERIOD, start + 5, 150, 1, 8'(221), 1, 16'(3000));
    end

    // close each slice's flow once its copies are in, long before its first deadline
    for (int s = 0; s < SLICES; s++) begin
      wait (cycle >= start + 300 * s + 12 * CELL_PERIOD + 60);
      close_flow(s, 8'(220));
    end
    drain("close with late cells", 6000);
    for (int s = 0; s < SLICES; s++) begin
      expect_register(slice_address(s, SLICE_STATUS), 32'h1, 32'h3, "STATUS after the close");
    end

    // DELAY writes that arrive while slice 0 clears its bitmaps wait for the clear
    $display("%0d: stalls: DELAY writes during the clear", cycle);
    for (int k = 0; k < 4; k++) begin
      core_reset(CORE_RESET_MIN);
      repeat (k + 1) @(posedge clk_reg);
      u_scoreboard.model[0].delay_write_begin(300 + 7 * k);
      write_register(slice_address(0, SLICE_DELAY), 32'(300 + 7 * k));
      u_scoreboard.model[0].delay_write_end();
      after_core_reset("DELAY write during the clear");
      expect_register(slice_address(0, SLICE_DELAY), 32'(300 + 7 * k), '1, $sformatf("DELAY written %0d register cycles after the reset", k + 1));
    end

    // A register reset alone while a read waits for the clear abandons it. The next access must wait
    // until the core has answered the abandoned one, and then read its own register.
    $display("%0d: stalls: register reset while a read waits for the clear", cycle);
    core_reset(CORE_RESET_MIN);
    fork
      u_host.access(1'b0, slice_address(0, SLICE_STATUS), '0, value, ok);
      begin
        repeat (3) @(posedge clk_reg);
        u_host.abort_request = 1;
        reg_reset(REG_RESET_MIN);
      end
    join
    u_host.abort_request = 0;
    u_host.access(1'b0, REG_ID, '0, value, ok);
    if (!ok || value != ID_VALUE) begin
      fail($sformatf("stalls: after the register reset ID read 0x%08h (ok %0d)", value, ok));
    end
    after_core_reset("register reset while a read waits");
    set_delay(0, DELAY_RESET);
  endtask

  //--------------------------------------------------------------------------------------------
  // engine races: a head fetched in the cycle its flow's rebase gap is cleared, a close that
  // completes beside a direct commit, and a late copy inserted as a close drops a late entry

  localparam int RACE_GAP = 64;
  localparam int RACE_FETCH_OFFSETS = 4;
  localparam int RACE_FETCH_FIRST = -23;
  localparam int RACE_CLOSES = 3;
  localparam int RACE_CLOSE_FIRST = -2;

  task automatic race_inject(int slice, int plane, int lane, bit [7:0] flow, bit [15:0] seq, longint at);
    u_fabric.inject(plane, slice * LANES + lane, {2'(slice), flow}, seq, mix64({16'h7ACE, 2'(slice), flow, seq}), 1'b0,
                    at);
  endtask

  // Slice 2: each round rebases flow 60 over 64 lost numbers and sends the next number about D after
  // it, so that the head's prefetch meets the advance that clears the gap. Only the numbers lost
  // before the rebasing cell may leave as holes.
  task automatic race_gap_fetch();
    bit [7:0] flow;
    bit [15:0] next;
    longint start;
    flow = 8'd60;
    set_delay(2, DELAY_MIN);
    start = cycle + 20;
    next = 16'd1000;
    race_inject(2, 0, 0, flow, next, start);
    next++;
    for (int k = 0; k < RACE_FETCH_OFFSETS; k++) begin
      longint at;
      bit [15:0] rebase_seq;
      at = start + DELAY_MIN + 100 + longint'(k) * (2 * DELAY_MIN + 40);
      rebase_seq = next + 16'(RACE_GAP);
      race_inject(2, 0, 0, flow, rebase_seq, at);
      race_inject(2, 0, 0, flow, rebase_seq + 16'd1, at + DELAY_MIN + RACE_FETCH_FIRST + k);
      next = rebase_seq + 16'd2;
    end
    drain("gap fetch", RACE_FETCH_OFFSETS * (2 * DELAY_MIN + 40) + 2000);
    check_counter(2, COUNT_REBASES, "gap fetch");
    check_counter(2, COUNT_HOLES, "gap fetch");
    set_delay(2, DELAY_RESET);
  endtask

  // Slice 3: a walk of 59 holes holds the engine while a cell of the closing flow and the first cell
  // of another flow queue behind it, the close's pointer falling between the two. The closing flow's
  // head is dropped, the close completes as the next head commits, and opens of three new flows hold
  // the flow state port around that cycle.
  task automatic race_close_commit();
    set_delay(3, DELAY_MIN);
    for (int k = 0; k < RACE_CLOSES; k++) begin
      bit [7:0] walker;
      bit [7:0] closing;
      bit [7:0] follower;
      longint start;
      longint opens_at;
      bit [31:0] value;
      walker = 8'(100 + k);
      closing = 8'(120 + k);
      follower = 8'(140 + k);
      start = cycle + 20;
      race_inject(3, 0, 0, walker, 16'd10, start);
      race_inject(3, 0, 0, walker, 16'd70, start + CELL_PERIOD);
      race_inject(3, 0, 1, closing, 16'd500, start + 40);
      race_inject(3, 0, 1, follower, 16'd900, start + 250);

      // The closing flow's head is dropped 3 cycles after the walk's last release, D + 257 cycles after
      // the start, and an open writes the flow state 20 cycles after its header.
      opens_at = start + DELAY_MIN + 239 + RACE_CLOSE_FIRST + k;
      race_inject(3, 1, 0, 8'(160 + 3 * k), 16'd1, opens_at);
      race_inject(3, 1, 1, 8'(161 + 3 * k), 16'd1, opens_at + 1);
      race_inject(3, 0, 0, 8'(162 + 3 * k), 16'd1, opens_at + 2);

      wait (cycle >= start + 70);
      close_flow(3, closing);
      value = 2;
      while (value[1]) begin
        read_register(slice_address(3, SLICE_STATUS), value);
      end
      expect_register(slice_address(3, SLICE_FLOW_STATE + 12'(closing)), 32'h0, 32'h0003FFFF, "closed flow state");
      wait (cycle >= start + DELAY_MIN + 400);
    end
    drain("close commit", 4000);
    check_slice_counters(3, "close commit");
    set_delay(3, DELAY_RESET);
  endtask

  // Slice 0: 18 late copies of four flows fill entries 0 to 17 of the late store and one of flow 50
  // takes entry 18. Flow 50 then closes, and three more late copies are decided around the cycle after
  // the close reaches the store, the first of them aimed at it from the register clock's edge.
  // The close reaches the store about 54 cycles after the edge, and a late copy is inserted 23 to 25
  // cycles after its header, so the three copies cover the cycles around the drop.
  localparam int RACE_DROP_LEAD = 31;

  task automatic race_late_drop();
    longint start;
    longint edge_cycle;
    bit [31:0] value;
    set_timing(0, 0);
    set_delay(0, DELAY_MAX);
    start = cycle + 20;
    for (int j = 0; j < 4; j++) begin
      race_inject(0, j / 2, j % 2, 8'(40 + j), 16'd100, start);
      race_inject(0, j / 2, j % 2, 8'(40 + j), 16'd110, start + CELL_PERIOD);
      for (int n = 1; n <= (j < 2 ? 5 : 4); n++) begin
        race_inject(0, j / 2, j % 2, 8'(40 + j), 16'(100 + n), start + CELL_PERIOD * (n + 1));
      end
    end
    race_inject(0, 0, 0, 8'd50, 16'd300, start + CELL_PERIOD * 7);
    race_inject(0, 0, 0, 8'd50, 16'd302, start + CELL_PERIOD * 8);
    race_inject(0, 0, 0, 8'd50, 16'd301, start + CELL_PERIOD * 9);

    wait (cycle >= start + CELL_PERIOD * 12);
    @(posedge clk_reg);
    edge_cycle = cycle;
    race_inject(0, 0, 0, 8'd40, 16'd106, edge_cycle + RACE_DROP_LEAD);
    race_inject(0, 0, 1, 8'd41, 16'd106, edge_cycle + RACE_DROP_LEAD + 1);
    race_inject(0, 1, 0, 8'd42, 16'd105, edge_cycle + RACE_DROP_LEAD + 2);
    @(posedge clk_reg);
    $display("%0d: late drop: close of flow 50 from the register edge of cycle %0d", cycle, edge_cycle);
    close_flow(0, 8'd50);
    value = 2;
    while (value[1]) begin
      read_register(slice_address(0, SLICE_STATUS), value);
    end
    drain("late drop", DELAY_MAX + 2000);
    check_slice_counters(0, "late drop");
    set_delay(0, DELAY_RESET);
  endtask

  // Every slice: each round opens flow 2k + 1 with one cell, whose head writes E directly, and opens
  // flow 2k with a cell decided near the cycle in which the filter compares that write with its window
  // base, one offset per round. A copy of the first cell from plane B, decided after it has left, lies
  // behind the window and is discarded.
  localparam int BASE_ROUNDS = 6;
  localparam int BASE_FIRST_OFFSET = -30;
  localparam int BASE_ROUND_SPACING = 30;
  localparam int BASE_LATE_COPY = 60;

  task automatic race_base_compare();
    longint start;
    start = cycle + 20;
    for (int k = 0; k < BASE_ROUNDS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        bit [7:0] even;
        longint at;
        even = 8'(2 * (40 + k));
        at = start + longint'(k * BASE_ROUND_SPACING);
        race_inject(s, 0, 0, even + 8'd1, 16'd7, at);
        race_inject(s, 0, 1, even, 16'd3, at + DELAY_RESET + BASE_FIRST_OFFSET + k * SLICES + s);
        race_inject(s, 1, 0, even + 8'd1, 16'd7, at + DELAY_RESET + BASE_LATE_COPY);
      end
    end
    drain("base compare", DELAY_RESET + BASE_ROUNDS * BASE_ROUND_SPACING + 2000);
    for (int s = 0; s < slice_count; s++) begin
      check_counter(s, COUNT_DUPLICATES, "base compare");
      check_counter(s, COUNT_WINDOW_DISCARDS, "base compare");
    end
  endtask

  task automatic test_engine_races();
    $display("%0d: engine races: gap fetch on slice 2, close beside a direct commit on slice 3, late drop on slice 0",
             cycle);
    set_timing(1, ORDER_SLACK);
    race_gap_fetch();
    race_close_commit();
    race_late_drop();
    $display("%0d: engine races: direct E writes beside opens of the neighbouring flow on every slice", cycle);
    race_base_compare();
  endtask

  //--------------------------------------------------------------------------------------------
  // lateness after long walks and an egress stall, slides beside a walk, a rebase with a late copy
  // and the loss count of cut-short copies

  // Every release that was due when the stream's release before it left must follow it within one
  // credit loop.
  localparam int DUE_GAP_MAX = RELEASE_SPACING * REL_CREDITS;

  task automatic start_spacing(int stream);
    u_scoreboard.spacing_cycles.delete();
    u_scoreboard.spacing_slots.delete();
    u_scoreboard.spacing_deadlines.delete();
    u_scoreboard.spacing_stream = stream;
  endtask

  // judge pairs of releases from the stream's log whose first one left at from_cycle or later
  function automatic int due_gaps(string label, int stream, longint from_cycle, output int due);
    int widest;
    int shown;
    widest = 0;
    due = 0;
    shown = 0;
    for (int i = 1; i < u_scoreboard.spacing_cycles.size(); i++) begin
      longint gap;
      if (u_scoreboard.spacing_cycles[i - 1] < from_cycle
          || u_scoreboard.spacing_deadlines[i] >= u_scoreboard.spacing_cycles[i - 1]) begin
        continue;
      end
      due++;
      gap = u_scoreboard.spacing_cycles[i] - u_scoreboard.spacing_cycles[i - 1];
      if (gap > widest) begin
        widest = int'(gap);
      end
      if (gap > DUE_GAP_MAX) begin
        if (shown < 3) begin
          fail($sformatf("%s: stream %0d released nothing for %0d cycles after %0d while a release due at %0d waited, limit %0d",
                         label, stream, gap, u_scoreboard.spacing_cycles[i - 1], u_scoreboard.spacing_deadlines[i],
                         DUE_GAP_MAX));
        end else begin
          errors++;
        end
        shown++;
      end
    end
    return widest;
  endfunction

  function automatic void start_logs();
    u_scoreboard.release_log.delete();
    u_scoreboard.copy_log.delete();
    u_scoreboard.log_releases = 1;
    u_scoreboard.log_copies = 1;
  endfunction

  function automatic void stop_logs();
    u_scoreboard.log_releases = 0;
    u_scoreboard.log_copies = 0;
  endfunction

  // numbers of a slice that a plane delivered and that left as holes, from the logs
  function automatic int delivered_holes(int slice);
    bit delivered [bit [25:0]];
    int count;
    foreach (u_scoreboard.copy_log[i]) begin
      if (u_scoreboard.copy_log[i].judgement != JUDGED_BAD_CRC && u_scoreboard.copy_log[i].flow[9:8] == 2'(slice)) begin
        delivered[{u_scoreboard.copy_log[i].flow, u_scoreboard.copy_log[i].seq}] = 1;
      end
    end
    count = 0;
    foreach (u_scoreboard.release_log[i]) begin
      release_record_t record;
      record = u_scoreboard.release_log[i];
      if (record.stream == slice && record.hole && delivered.exists({2'(slice), record.flow, record.seq})) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two flows of slice 0 rebase on gaps of 255 and 64 numbers with heads due 2 cycles apart, so the
  // second walk starts only after the first cell has left, more than 1,024 cycles after its deadline.
  localparam int WALK_CELLS_BEFORE = 5;
  localparam int WALK_CELLS_AFTER = 6;
  localparam int WALK_GAP_FIRST = REBASE_HOLES_MAX;
  localparam int WALK_GAP_SECOND = 64;

  task automatic test_walk_lateness();
    longint start;
    int due;
    int widest;
    $display("%0d: lateness after long walks: rebase gaps of %0d and %0d numbers due together", cycle, WALK_GAP_FIRST,
             WALK_GAP_SECOND);
    set_delay(0, DELAY_MIN);
    set_timing(1, ORDER_SLACK);
    u_scoreboard.clear_latency();
    start = cycle + 20;
    for (int l = 0; l < 2; l++) begin
      lane_flows(l, CELL_PERIOD, start + 2 * l, WALK_CELLS_BEFORE, 1, 8'(100 + l), 1, 16'(1000 * l));
      u_fabric.set_skew(l, 0, 40);
    end
    wait_lanes_idle();

    // come back once both windows are empty
    wait_cycles(DELAY_MIN);
    start_spacing(0);
    start = cycle + 20;
    lane_flows(0, CELL_PERIOD, start, WALK_CELLS_AFTER, 1, 8'(100), 1, 16'(WALK_CELLS_BEFORE + WALK_GAP_FIRST));
    lane_flows(1, CELL_PERIOD, start + 2, WALK_CELLS_AFTER, 1, 8'(101), 1,
               16'(1000 + WALK_CELLS_BEFORE + WALK_GAP_SECOND));
    drain("lateness after long walks", 4000);
    u_scoreboard.spacing_stream = -1;
    widest = due_gaps("lateness after long walks", 0, 0, due);
    $display("lateness after long walks: %0d releases due when the one before left, the widest gap %0d cycles, heads up to %0d cycles after their deadlines",
             due, widest, u_scoreboard.lateness_max);
    if (due == 0) begin
      fail("lateness after long walks: no release was due when the one before it left");
    end
    check_counter(0, COUNT_REBASES, "lateness after long walks");
    check_counter(0, COUNT_HOLES, "lateness after long walks");
    set_delay(0, DELAY_RESET);
  endtask

  // Stream 0 is held under steady traffic long enough that the heads it leaves waiting fall 1,024
  // cycles behind their deadlines.
  localparam int STALL_CYCLES = 1200;
  localparam int STALL_LEAD = DELAY_MIN + 100;
  localparam int STALL_AFTER = 600;

  task automatic test_stall_recovery();
    longint start;
    longint rise;
    int cells;
    int due;
    int widest;
    $display("%0d: egress stall recovery: stream 0 held for %0d cycles under steady traffic", cycle, STALL_CYCLES);
    set_timing(0, 0);
    set_delay(0, DELAY_MIN);
    start = cycle + 20;
    cells = (STALL_LEAD + STALL_CYCLES + STALL_AFTER) / (2 * CELL_PERIOD);
    for (int l = 0; l < LANES; l++) begin
      lane_flows(l, 2 * CELL_PERIOD, start + CELL_PERIOD * l, cells, 4, 8'(l), LANES, -1);
    end
    wait (cycle >= start + STALL_LEAD);
    u_sink.pattern[0] = u_sink.READY_RANDOM;
    u_sink.ready_per_mille[0] = 0;
    wait_cycles(STALL_CYCLES);
    start_spacing(0);
    u_sink.pattern[0] = u_sink.READY_ALWAYS;
    rise = cycle + 1;
    $display("%0d: egress stall recovery: stream 0 ready again", cycle);
    drain("egress stall recovery", 4000);
    u_scoreboard.spacing_stream = -1;
    widest = due_gaps("egress stall recovery", 0, rise, due);
    $display("egress stall recovery: %0d releases due when the one before left, the widest gap %0d cycles", due, widest);
    if (due == 0) begin
      fail("egress stall recovery: no release was due when the one before it left");
    end
    check_counter(0, COUNT_KEPT, "egress stall recovery");
    set_delay(0, DELAY_RESET);
  endtask

  // Slice 0 fills up with stream 0 held, at four kept copies per cell time: plane A of both lanes and
  // other flows injected on plane B. The copies left in the staging buffers when the slots run out
  // wait for a grant until long after their deadlines, so each is given its decision cycle plus 8
  // instead. They join the queue behind about 250 heads, and each must read as due when the engine
  // takes it, so once the stream is ready again it must drain without a gap.
  localparam int FLOOR_CELLS = 80;
  localparam int FLOOR_FLOWS = 8;
  localparam int FLOOR_HOLD = 800;

  task automatic test_overdue_floor();
    longint start;
    longint rise;
    int waited;
    int due;
    int widest;
    $display("%0d: overdue deadline floor: slice 0 full with stream 0 held, copies wait %0d cycles for slots", cycle,
             FLOOR_HOLD);
    set_timing(0, 0);
    set_delay(0, DELAY_MIN);
    u_sink.pattern[0] = u_sink.READY_RANDOM;
    u_sink.ready_per_mille[0] = 0;
    start = cycle + 20;
    for (int l = 0; l < LANES; l++) begin
      lane_flows(l, CELL_PERIOD, start + 3 * l, FLOOR_CELLS, FLOOR_FLOWS, 8'(l), LANES, -1);
      u_fabric.set_drops(l, 0, 1000);
      for (int k = 0; k < FLOOR_CELLS; k++) begin
        bit [7:0] flow;
        flow = 8'(20 + l + LANES * (k % FLOOR_FLOWS));
        u_fabric.inject(1, l, {2'b00, flow}, 16'(k / FLOOR_FLOWS), mix64({16'hF100, flow, 16'(k)}), 1'b0,
                        start + 8 + 3 * l + longint'(k) * CELL_PERIOD);
      end
    end

    // hold on once the lanes have run out of credits
    u_fabric.clear_stalls();
    waited = 0;
    while (u_fabric.total_stalls() < 4 * LANES && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("%0d: overdue deadline floor: lanes stalled %0d cycles after the start", cycle, cycle - start);
    if (u_fabric.total_stalls() < 4 * LANES) begin
      fail("overdue deadline floor: the lanes of slice 0 never ran out of credits");
    end
    wait_cycles(FLOOR_HOLD);
    start_spacing(0);
    u_sink.pattern[0] = u_sink.READY_ALWAYS;
    rise = cycle + 1;
    drain("overdue deadline floor", 4000);
    u_scoreboard.spacing_stream = -1;
    widest = due_gaps("overdue deadline floor", 0, rise, due);
    $display("overdue deadline floor: %0d releases due when the one before left, the widest gap %0d cycles", due, widest);
    if (due == 0) begin
      fail("overdue deadline floor: no release was due when the one before it left");
    end
    check_counter(0, COUNT_KEPT, "overdue deadline floor");
    for (int l = 0; l < LANES; l++) begin
      u_fabric.set_drops(l, 0, 0);
    end
    set_delay(0, DELAY_RESET);
  endtask

  // Slice 0: flows 40 and 41 lose the same run of 63, so the head of 41 waits behind the walk of 40.
  // Slice 1: flow 7 rebases on a gap of 150 and walks it while flow 9 runs at full rate beside it.
  localparam int BESIDE_RUN_FIRST = 30;
  localparam int BESIDE_RUN = 63;
  localparam int BESIDE_CELLS = 170;
  localparam int BESIDE_GAP = 150;
  localparam int BESIDE_FULL_CELLS = 100;

  task automatic test_walk_beside();
    longint start;
    longint back;
    bit [31:0] discards;
    int holes;
    $display("%0d: walk beside a full-rate flow: a run of %0d on two flows of slice 0, a rebase gap of %0d beside flow 9 on slice 1",
             cycle, BESIDE_RUN, BESIDE_GAP);
    set_timing(1, 1024 - RELEASE_LIMIT);
    set_delay(0, DELAY_MAX);
    set_delay(1, DELAY_MAX);
    start_logs();
    start = cycle + 20;
    for (int l = 0; l < 2; l++) begin
      lane_flows(l, CELL_PERIOD, start + l, BESIDE_CELLS, 1, 8'(40 + l), 1, 16'(0));
      u_fabric.set_skew(l, 0, 150);
      for (int k = 0; k < BESIDE_RUN; k++) begin
        lose_both(0, 8'(40 + l), 16'(BESIDE_RUN_FIRST + k));
      end
    end

    // flow 7 comes back once its window is empty, with flow 9 already running
    back = start + 4 * CELL_PERIOD + DELAY_MAX + 200;
    lane_flows(LANES, CELL_PERIOD, start, 4, 1, 8'(7), 1, 16'(0));
    lane_flows(LANES + 1, CELL_PERIOD, back - 100, BESIDE_FULL_CELLS, 1, 8'(9), 1, 16'(0));
    u_fabric.set_skew(LANES, 0, 120);
    u_fabric.set_skew(LANES + 1, 0, 120);
    wait (cycle >= start + 4 * CELL_PERIOD + 2);
    lane_flows(LANES, CELL_PERIOD, back, 4, 1, 8'(7), 1, 16'(4 + BESIDE_GAP));
    drain("walk beside a full-rate flow", 6000);
    stop_logs();
    for (int s = 0; s < 2; s++) begin
      read_register(slice_address(s, SLICE_WINDOW_DISCARDS), discards);
      holes = delivered_holes(s);
      $display("walk beside a full-rate flow: slice %0d, %0d window discards, %0d delivered cells left as holes", s,
               discards, holes);
      if (discards != 0 || holes != 0) begin
        fail($sformatf("walk beside a full-rate flow: slice %0d discarded %0d copies and sent %0d delivered cells as holes",
                       s, discards, holes));
      end
      check_counter(s, COUNT_KEPT, "walk beside a full-rate flow");
      check_counter(s, COUNT_HOLES, "walk beside a full-rate flow");
      set_delay(s, DELAY_RESET);
    end
  endtask

  // Plane B leads by 20 cycles. Numbers 20 to 82 after the first are lost on both planes and 83 on
  // plane B only, so plane B's copy of 84 rebases the flow just before plane A's copy of 83 arrives.
  localparam int LATE_COPY_BEFORE = 20;
  localparam int LATE_COPY_RUN = 63;
  localparam int LATE_COPY_AFTER = 8;
  localparam int LATE_COPY_LEAD = 20;
  localparam bit [15:0] LATE_COPY_FIRST = 16'd2000;

  task automatic test_rebase_late_copy();
    bit [15:0] late;
    impairment_t value;
    bit late_as_data;
    string outcome;
    bit [31:0] rebases;
    bit [31:0] discards;
    bit [31:0] holes;
    int delivered;
    $display("%0d: rebase with a late copy: plane B %0d cycles ahead, %0d numbers lost on both planes, the next on plane B",
             cycle, LATE_COPY_LEAD, LATE_COPY_RUN);
    set_timing(1, ORDER_SLACK);
    set_delay(0, DELAY_MIN);
    start_logs();
    lane_flows(0, CELL_PERIOD, cycle + 20, LATE_COPY_BEFORE + LATE_COPY_RUN + 1 + LATE_COPY_AFTER, 1, 8'(50), 1,
               LATE_COPY_FIRST);
    u_fabric.set_skew(0, LATE_COPY_LEAD, 0);
    for (int k = 0; k < LATE_COPY_RUN; k++) begin
      lose_both(0, 8'(50), LATE_COPY_FIRST + 16'(LATE_COPY_BEFORE + k));
    end
    late = LATE_COPY_FIRST + 16'(LATE_COPY_BEFORE + LATE_COPY_RUN);
    value = no_impairment();
    value.drop_b = 1;
    u_fabric.impair(0, 8'(50), late, value);
    drain("rebase with a late copy", 4000);
    stop_logs();

    outcome = "nothing";
    late_as_data = 0;
    foreach (u_scoreboard.release_log[i]) begin
      if (u_scoreboard.release_log[i].stream == 0 && u_scoreboard.release_log[i].flow == 8'(50)
          && u_scoreboard.release_log[i].seq == late) begin
        late_as_data = !u_scoreboard.release_log[i].hole;
        outcome = late_as_data ? "data" : "a hole";
      end
    end
    delivered = delivered_holes(0);
    read_register(slice_address(0, SLICE_REBASES), rebases);
    read_register(slice_address(0, SLICE_WINDOW_DISCARDS), discards);
    read_register(slice_address(0, SLICE_HOLES), holes);
    $display("rebase with a late copy: %0d rebases, %0d window discards, %0d holes, seq %0d left as %s", rebases,
             discards, holes, late, outcome);
    if (!late_as_data || delivered != 0) begin
      fail($sformatf("rebase with a late copy: seq %0d that plane A delivered left as %s, %0d delivered cells as holes",
                     late, outcome, delivered));
    end
    if (rebases != u_scoreboard.model[0].counters[COUNT_REBASES] || discards != 0
        || holes != u_scoreboard.model[0].counters[COUNT_HOLES]) begin
      fail($sformatf("rebase with a late copy: %0d rebases, %0d window discards and %0d holes, expected %0d, 0 and %0d",
                     rebases, discards, holes, u_scoreboard.model[0].counters[COUNT_REBASES],
                     u_scoreboard.model[0].counters[COUNT_HOLES]));
    end
    check_counter(0, COUNT_KEPT, "rebase with a late copy");
    set_delay(0, DELAY_RESET);
  endtask

  // Flow 30 of every slice opens at 100 and, once that cell has left, rebases at 526 on plane A, which
  // sets E and the window base to 514. Plane B's copy of 596 ends a cycle later and is decided right after
  // the rebase. Against the rebased base and map it lies 82 ahead with only 526 arrived, so it slides
  // nothing and rebases the window over the waiting cell of 526 instead, leaving E at 514. The engine
  // then walks 514 to 525 ahead of 526 and 527 to 595 ahead of 596, 81 holes in all. Against the state
  // before the rebase the copy would rebase the flow to 584 itself, and 526 would leave under another number.
  localparam bit [15:0] FORWARD_OPEN = 16'd100;
  localparam bit [15:0] FORWARD_REBASE = 16'd526;
  localparam bit [15:0] FORWARD_FOLLOWER = 16'd596;
  localparam int FORWARD_HOLES = 81;

  task automatic test_rebase_forwarding();
    longint start;
    bit [31:0] counted [SLICES][3];
    bit [31:0] rebases;
    bit [31:0] holes;
    bit [31:0] discards;
    int walked;
    string outcome;
    $display("%0d: rebase forwarded to the next copy: flow 30 rebases at %0d, then a copy of %0d on the other plane",
             cycle, FORWARD_REBASE, FORWARD_FOLLOWER);
    set_timing(1, ORDER_SLACK);

    // count from the present values, since the phase before leaves its own
    for (int s = 0; s < slice_count; s++) begin
      read_register(slice_address(s, SLICE_REBASES), counted[s][0]);
      read_register(slice_address(s, SLICE_HOLES), counted[s][1]);
      read_register(slice_address(s, SLICE_WINDOW_DISCARDS), counted[s][2]);
    end
    start_logs();
    start = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      race_inject(s, 0, 0, 8'd30, FORWARD_OPEN, start);
      race_inject(s, 0, 0, 8'd30, FORWARD_REBASE, start + DELAY_RESET + 60);
      race_inject(s, 1, 1, 8'd30, FORWARD_FOLLOWER, start + DELAY_RESET + 61);
    end
    drain("rebase forwarded to the next copy", DELAY_RESET + 2000);
    stop_logs();

    for (int s = 0; s < slice_count; s++) begin
      walked = 0;
      outcome = "nothing";
      foreach (u_scoreboard.release_log[i]) begin
        release_record_t record;
        record = u_scoreboard.release_log[i];
        if (record.stream == s && record.flow == 8'd30) begin
          if (record.seq > FORWARD_REBASE && record.seq < FORWARD_FOLLOWER) begin
            walked += record.hole;
          end
          if (record.seq == FORWARD_FOLLOWER) begin
            outcome = record.hole ? "a hole" : "data";
          end
        end
      end
      read_register(slice_address(s, SLICE_REBASES), rebases);
      read_register(slice_address(s, SLICE_HOLES), holes);
      read_register(slice_address(s, SLICE_WINDOW_DISCARDS), discards);
      rebases -= counted[s][0];
      holes -= counted[s][1];
      discards -= counted[s][2];
      $display("rebase forwarded to the next copy: slice %0d, %0d rebases, %0d holes, %0d window discards, seq %0d left as %s after %0d holes",
               s, rebases, holes, discards, FORWARD_FOLLOWER, outcome, walked);
      if (rebases != 2 || holes != 32'(FORWARD_HOLES) || discards != 0 || outcome != "data"
          || walked != int'(FORWARD_FOLLOWER - FORWARD_REBASE) - 1) begin
        fail($sformatf("rebase forwarded to the next copy: slice %0d: %0d rebases, %0d holes, %0d window discards, seq %0d left as %s after %0d holes, expected 2, %0d, 0 and data after %0d",
                       s, rebases, holes, discards, FORWARD_FOLLOWER, outcome, walked, FORWARD_HOLES,
                       int'(FORWARD_FOLLOWER - FORWARD_REBASE) - 1));
      end
      check_counter(s, COUNT_KEPT, "rebase forwarded to the next copy");
      check_counter(s, COUNT_REBASES, "rebase forwarded to the next copy");
      check_counter(s, COUNT_HOLES, "rebase forwarded to the next copy");
    end
  endtask

  // Every lane of the first and the last slice sends cut-short copies back to back on both planes, so
  // loss events come faster than the stream's queue takes them and wait three deep in the slice's loss
  // merge. Each must be counted, in LOSSES or in LOSS_OVERFLOW.
  localparam int SHORT_COPIES = 30;

  task automatic test_short_copies();
    bit [31:0] bad;
    bit [31:0] fills;
    bit [31:0] losses;
    bit [31:0] overflow;
    int slices [$] = '{0, SLICES - 1};
    $display("%0d: cut-short copies count: %0d back to back on every lane of slices 0 and %0d on both planes", cycle,
             SHORT_COPIES, SLICES - 1);
    foreach (slices[i]) begin
      for (int l = 0; l < LANES; l++) begin
        u_fabric.short_cells[0][slices[i] * LANES + l] = SHORT_COPIES;
        u_fabric.short_cells[1][slices[i] * LANES + l] = SHORT_COPIES;
      end
    end
    while (!u_fabric.shorts_done()) begin
      @(posedge clk_core);
    end

    // a whole cell on each lane ends the last short copy
    foreach (slices[i]) begin
      for (int l = 0; l < LANES; l++) begin
        lane_flows(slices[i] * LANES + l, CELL_PERIOD, cycle + 20, 1, 1, 8'(61 + l), 1, 16'(0));
      end
    end
    drain("cut-short copies count", 2000);
    foreach (slices[i]) begin
      int slice;
      slice = slices[i];
      read_register(slice_address(slice, SLICE_BAD_CRC), bad);
      read_assembler_counters(slice, 8'(60), fills, losses);
      read_register(ASSEMBLER_BASE | 16'(ASSEMBLER_LOSS_OVERFLOW + 12'(slice)), overflow);
      $display("cut-short copies count: slice %0d BAD_CRC %0d, LOSSES %0d, LOSS_OVERFLOW %0d", slice, bad, losses,
               overflow);
      check_counter(slice, COUNT_BAD_CRC, "cut-short copies count");
      if (losses + overflow != bad) begin
        fail($sformatf("cut-short copies count: slice %0d LOSSES %0d and LOSS_OVERFLOW %0d add up to %0d, BAD_CRC is %0d",
                       slice, losses, overflow, losses + overflow, bad));
      end
    end
  endtask

  // Lone bad copies of every slice, in an order in which each lane of the loss merge follows each lane
  // once. A lone event is taken at once, so every lane must hold all its credits again soon after the
  // last beat. Then every lane at once, right after the last lane was served alone, so that all but
  // lane 0 wait for their turn. Each lane has a flow of its own, which LOSSES must count apart.
  localparam int TURN_SPACING = 40;
  localparam int TURN_CREDIT_CYCLES = 20;
  localparam bit [7:0] TURN_FLOW = 8'd150;

  task automatic loss_event(int slice, int lane, int index, longint at);
    u_fabric.inject(lane / LANES, slice * LANES + lane % LANES, {2'(slice), TURN_FLOW + 8'(lane)}, 16'(index),
                    mix64({16'h1055, 2'(slice), 8'(lane), 16'(index)}), 1'b1, at);
  endtask

  task automatic test_loss_turns();
    int order [$];
    longint at;
    bit [31:0] fills;
    bit [31:0] losses;
    $display("%0d: loss merge turns: lone bad copies, every lane after every lane, on every slice", cycle);

    // each pair of lanes once, as in a de Bruijn sequence
    for (int first = 0; first < 2 * LANES; first++) begin
      order.push_back(first);
      for (int second = first + 1; second < 2 * LANES; second++) begin
        order.push_back(first);
        order.push_back(second);
      end
    end
    order.push_back(0);

    foreach (order[i]) begin
      at = cycle + 10;
      for (int s = 0; s < SLICES; s++) begin
        loss_event(s, order[i], i, at);
      end
      wait (cycle >= at + CELL_BEATS + TURN_CREDIT_CYCLES);
      for (int s = 0; s < SLICES; s++) begin
        int plane;
        int lane;
        plane = order[i] / LANES;
        lane = s * LANES + order[i] % LANES;
        if (u_fabric.credits[plane][lane] + u_fabric.credit_due[plane][lane].size() != STAGING_BUFFERS) begin
          fail($sformatf("loss merge turns: slice %0d lane %0d holds %0d of %0d credits %0d cycles after a lone bad copy that followed lane %0d",
                         s, order[i], u_fabric.credits[plane][lane] + u_fabric.credit_due[plane][lane].size(),
                         STAGING_BUFFERS, TURN_CREDIT_CYCLES, i > 0 ? order[i - 1] : -1));
        end
      end
      wait (cycle >= at + TURN_SPACING);
    end

    $display("%0d: loss merge turns: every lane at once after the last lane alone", cycle);
    at = cycle + 10;
    for (int s = 0; s < SLICES; s++) begin
      loss_event(s, 2 * LANES - 1, order.size(), at);
      for (int lane = 0; lane < 2 * LANES; lane++) begin
        loss_event(s, lane, order.size() + 1, at + TURN_SPACING);
      end
    end
    wait (cycle >= at + 2 * TURN_SPACING);
    for (int lane = 0; lane < merge_lanes; lane++) begin
      read_assembler_counters(0, TURN_FLOW + 8'(lane), fills, losses);
      if (losses != u_scoreboard.model[0].losses[TURN_FLOW + lane]) begin
        fail($sformatf("loss merge turns: stream 0 flow %0d LOSSES %0d, expected %0d", TURN_FLOW + lane, losses,
                       u_scoreboard.model[0].losses[TURN_FLOW + lane]));
      end
    end
    check_counter(0, COUNT_BAD_CRC, "loss merge turns");
  endtask

  //--------------------------------------------------------------------------------------------
  // a lost run of a flow whose heads wait behind another flow's rebase walk

  // Flow 7 rebases on a gap and walks it one hole in 4 cycles while flow 9 on the same slice runs at
  // full rate beside it. Flow 9 loses a run of 12 or more during the walk, so that none of the 12
  // numbers below its next copies has arrived while its older cells still wait behind the walk.
  localparam int WALK_RUN_EDGE = 4;
  localparam int WALK_RUN_LEAD_B = 30;
  localparam int WALK_RUN_CASES = 4;
  localparam int WALK_RUN_GAP = 221;

  task automatic test_walk_lost_run();
    int skews [WALK_RUN_CASES] = '{120, 204, 0, 60};
    int lengths [WALK_RUN_CASES] = '{15, 40, 12, 62};
    int run_starts [WALK_RUN_CASES] = '{423, 300, 650, 300};
    longint start;
    longint walk_start [WALK_RUN_CASES];
    int first_lost [WALK_RUN_CASES];
    int flow9_cells;
    int lost_holes;
    int other_holes;
    int late_data;
    bit [31:0] discards;
    bit [31:0] holes;
    bit [31:0] rebases;

    // other run lengths for a sweep
    void'($value$plusargs("walk_run0=%d", lengths[0]));
    void'($value$plusargs("walk_run1=%d", lengths[1]));
    void'($value$plusargs("walk_run2=%d", lengths[2]));
    void'($value$plusargs("walk_run3=%d", lengths[3]));
    $display("%0d: lost run beside a walk: flow 7 rebases on a gap of %0d, flow 9 loses %0d, %0d, %0d and %0d numbers during the walk",
             cycle, WALK_RUN_GAP, lengths[0], lengths[1], lengths[2], lengths[3]);
    set_timing(1, 1024 - RELEASE_LIMIT);
    for (int c = 0; c < WALK_RUN_CASES; c++) begin
      set_delay(c, DELAY_MAX);
    end
    start_logs();
    start = cycle + 20;

    // flow 7: 4 numbers, the gap lost on both planes, 4 more
    for (int c = 0; c < WALK_RUN_CASES; c++) begin
      lane_flows(c * LANES, CELL_PERIOD, start, 2 * WALK_RUN_EDGE + WALK_RUN_GAP, 1, 8'(7), 1, 16'(0));
      u_fabric.set_skew(c * LANES, 0, WALK_RUN_LEAD_B);
      for (int k = 0; k < WALK_RUN_GAP; k++) begin
        lose_both(c, 8'(7), 16'(WALK_RUN_EDGE + k));
      end

      // The rebasing cell's deadline is its last beat plus D, and its walk starts 16 cycles before.
      walk_start[c] = start + (WALK_RUN_EDGE + WALK_RUN_GAP) * CELL_PERIOD + CELL_PERIOD + DELAY_MAX
                      - HOLE_LEAD_CYCLES;

      // flow 9 from D before the walk to D after it, with its run lost on both planes
      flow9_cells = (2 * DELAY_MAX + 4 * WALK_RUN_GAP + 300) / CELL_PERIOD;
      first_lost[c] = (DELAY_MAX + 100 + run_starts[c]) / CELL_PERIOD;
      lane_flows(c * LANES + 1, CELL_PERIOD, walk_start[c] - DELAY_MAX - 100, flow9_cells, 1, 8'(9), 1, 16'(0));
      u_fabric.set_skew(c * LANES + 1, 0, skews[c]);
      for (int k = 0; k < lengths[c]; k++) begin
        lose_both(c, 8'(9), 16'(first_lost[c] + k));
      end
    end
    drain("lost run beside a walk", (2 * WALK_RUN_EDGE + WALK_RUN_GAP) * CELL_PERIOD + 4 * DELAY_MAX + 4 * WALK_RUN_GAP + 2000);
    stop_logs();

    for (int c = 0; c < WALK_RUN_CASES; c++) begin
      lost_holes = 0;
      other_holes = 0;
      late_data = 0;
      foreach (u_scoreboard.release_log[i]) begin
        release_record_t record;
        record = u_scoreboard.release_log[i];
        if (record.stream == c && record.flow == 8'(9)) begin
          if (int'(record.seq) >= first_lost[c] && int'(record.seq) < first_lost[c] + lengths[c]) begin
            lost_holes += record.hole;
            late_data += !record.hole;
          end else begin
            other_holes += record.hole;
          end
        end
      end
      read_register(slice_address(c, SLICE_WINDOW_DISCARDS), discards);
      read_register(slice_address(c, SLICE_HOLES), holes);
      read_register(slice_address(c, SLICE_REBASES), rebases);
      $display("lost run beside a walk: slice %0d, gap %0d, plane B %0d behind, run of %0d from %0d cycles into the walk: %0d window discards, %0d holes, %0d rebases, %0d delivered cells of flow 9 left as holes",
               c, WALK_RUN_GAP, skews[c], lengths[c], run_starts[c], discards, holes, rebases,
               other_holes);
      if (discards != 0 || other_holes != 0 || lost_holes != lengths[c] || late_data != 0) begin
        fail($sformatf("lost run beside a walk: slice %0d, run of %0d: %0d window discards, %0d delivered cells of flow 9 left as holes, %0d of its lost numbers as holes",
                       c, lengths[c], discards, other_holes, lost_holes));
      end
      if (rebases != 1 || holes != 32'(WALK_RUN_GAP + lengths[c])) begin
        fail($sformatf("lost run beside a walk: slice %0d: %0d rebases and %0d holes, expected 1 and %0d", c, rebases,
                       holes, WALK_RUN_GAP + lengths[c]));
      end
      if (delivered_holes(c) != 0) begin
        fail($sformatf("lost run beside a walk: slice %0d sent %0d delivered cells as holes", c, delivered_holes(c)));
      end
      check_counter(c, COUNT_KEPT, "lost run beside a walk");
      set_delay(c, DELAY_RESET);
    end
  endtask

  // Flows 7 and 8 share lane 0 and rebase on gaps of 233 and 220 numbers, flow 8's cell 17 cycles after
  // flow 7's, so their walks run back to back. Flow 9 on lane 1 loses a run during the first walk while
  // its heads wait behind both walks. The gaps go by in the idle time between the two bursts, since
  // only their numbers matter. Slice 0 loses a run of 63, which slides on the number 64 below the next
  // copy, and slice 1 a run of 80, which rebases the flow over its waiting cells.
  localparam int TWO_WALKS_EDGE = 4;
  localparam int TWO_WALKS_GAP_FIRST = 233;
  localparam int TWO_WALKS_GAP_SECOND = 220;
  localparam int TWO_WALKS_LEAD_B = 30;
  localparam int TWO_WALKS_SKEW = 120;
  localparam int TWO_WALKS_RUN_START = 449;
  localparam int TWO_WALKS_CASES = 2;

  task automatic test_run_behind_walks();
    int lengths [TWO_WALKS_CASES] = '{63, 80};
    int want_rebases [TWO_WALKS_CASES] = '{2, 3};
    longint start;
    longint back;
    longint walk_start;
    int first_lost;
    int flow9_cells;
    int lost_holes;
    int other_holes;
    int late_data;
    int delivered;
    bit [31:0] discards;
    bit [31:0] holes;
    bit [31:0] rebases;
    $display("%0d: lost run behind two walks: flows 7 and 8 rebase on gaps of %0d and %0d, flow 9 loses %0d and %0d numbers during the first walk",
             cycle, TWO_WALKS_GAP_FIRST, TWO_WALKS_GAP_SECOND, lengths[0], lengths[1]);
    set_timing(1, 1024 - RELEASE_LIMIT);
    for (int c = 0; c < TWO_WALKS_CASES; c++) begin
      set_delay(c, DELAY_MAX);
    end
    start_logs();
    start = cycle + 20;

    // come back once both windows are empty
    back = start + 2 * TWO_WALKS_EDGE * CELL_PERIOD + DELAY_MAX + 100;
    walk_start = back + CELL_PERIOD + DELAY_MAX - HOLE_LEAD_CYCLES;
    first_lost = (DELAY_MAX + 100 + TWO_WALKS_RUN_START) / CELL_PERIOD;
    flow9_cells = (DELAY_MAX + 100 + 4 * (TWO_WALKS_GAP_FIRST + TWO_WALKS_GAP_SECOND) + 500) / CELL_PERIOD;

    // flows 7 and 8 alternate on lane 0, flow 9 runs on lane 1 from D before the first walk to 500
    // cycles after the second
    for (int c = 0; c < TWO_WALKS_CASES; c++) begin
      lane_flows(c * LANES, CELL_PERIOD, start, 2 * TWO_WALKS_EDGE, 1, 8'(7), 1, 16'(0));
      u_fabric.lane_add_flow(c * LANES, 8'(8), 16'(0));
      u_fabric.set_skew(c * LANES, 0, TWO_WALKS_LEAD_B);
      lane_flows(c * LANES + 1, CELL_PERIOD, walk_start - DELAY_MAX - 100, flow9_cells, 1, 8'(9), 1, 16'(0));
      u_fabric.set_skew(c * LANES + 1, 0, TWO_WALKS_SKEW);
      for (int k = 0; k < lengths[c]; k++) begin
        lose_both(c, 8'(9), 16'(first_lost + k));
      end
    end

    // the last 4 numbers of each flow after its gap
    wait (cycle >= start + 2 * TWO_WALKS_EDGE * CELL_PERIOD + 2);
    for (int c = 0; c < TWO_WALKS_CASES; c++) begin
      lane_flows(c * LANES, CELL_PERIOD, back, 2 * TWO_WALKS_EDGE, 1, 8'(7), 1, 16'(TWO_WALKS_EDGE + TWO_WALKS_GAP_FIRST));
      u_fabric.lane_add_flow(c * LANES, 8'(8), 16'(TWO_WALKS_EDGE + TWO_WALKS_GAP_SECOND));
    end
    drain("lost run behind two walks", flow9_cells * CELL_PERIOD + 2 * DELAY_MAX + 2000);
    stop_logs();

    for (int c = 0; c < TWO_WALKS_CASES; c++) begin
      lost_holes = 0;
      other_holes = 0;
      late_data = 0;
      foreach (u_scoreboard.release_log[i]) begin
        release_record_t record;
        record = u_scoreboard.release_log[i];
        if (record.stream == c && record.flow == 8'(9)) begin
          if (int'(record.seq) >= first_lost && int'(record.seq) < first_lost + lengths[c]) begin
            lost_holes += record.hole;
            late_data += !record.hole;
          end else begin
            other_holes += record.hole;
          end
        end
      end
      delivered = delivered_holes(c);
      read_register(slice_address(c, SLICE_WINDOW_DISCARDS), discards);
      read_register(slice_address(c, SLICE_HOLES), holes);
      read_register(slice_address(c, SLICE_REBASES), rebases);
      $display("lost run behind two walks: slice %0d, gaps %0d and %0d, plane B %0d behind, run of %0d from %0d cycles into the first walk: %0d window discards, %0d holes, %0d rebases, %0d delivered cells of flow 9 left as holes",
               c, TWO_WALKS_GAP_FIRST, TWO_WALKS_GAP_SECOND, TWO_WALKS_SKEW, lengths[c], TWO_WALKS_RUN_START, discards,
               holes, rebases, other_holes);
      if (discards != 0 || other_holes != 0 || delivered != 0 || lost_holes != lengths[c] || late_data != 0) begin
        fail($sformatf("lost run behind two walks: slice %0d, run of %0d: %0d window discards, %0d delivered cells of flow 9 and %0d of the slice left as holes, %0d of its lost numbers as holes",
                       c, lengths[c], discards, other_holes, delivered, lost_holes));
      end
      if (rebases != 32'(want_rebases[c])
          || holes != 32'(TWO_WALKS_GAP_FIRST + TWO_WALKS_GAP_SECOND + lengths[c])) begin
        fail($sformatf("lost run behind two walks: slice %0d, run of %0d: %0d rebases and %0d holes, expected %0d and %0d",
                       c, lengths[c], rebases, holes, want_rebases[c],
                       TWO_WALKS_GAP_FIRST + TWO_WALKS_GAP_SECOND + lengths[c]));
      end
      check_counter(c, COUNT_KEPT, "lost run behind two walks");
      set_delay(c, DELAY_RESET);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // fill the late store to LANES x 12 copies, by a lost burst and by a rebase

  // Slice 0: plane B trails by the skew limit and plane A loses numbers 20 to 31 of every lane's flow, so
  // plane B's copies of them all arrive late and wait together. Slice 1: plane B leads by the skew limit,
  // every flow loses 64 numbers on both planes and the next 12 on plane B, so it rebases on plane B and
  // plane A's copies of those 12 arrive late.
  localparam int FULL_STORE_FIRST = 20;
  localparam int FULL_STORE_RUN = 64;
  localparam int FULL_STORE_AFTER = 20;

  task automatic test_late_store_full();
    longint start;
    impairment_t value;
    bit [31:0] overflows;
    bit [31:0] discards;
    bit [31:0] holes;
    bit [31:0] rebases;
    int delivered;
    int want_holes [2];
    int want_rebases [2];
    longint late_before [2];
    bit [31:0] counted [2][4];
    $display("%0d: full late store, %0d copies: a burst lost on plane A, and a rebase on plane B", cycle,
             LATE_ENTRIES);
    set_timing(1, ORDER_SLACK);
    set_delay(0, DELAY_MIN);
    set_delay(1, DELAY_MIN);

    // count from the present values, since earlier phases of the run leave their own
    for (int s = 0; s < 2; s++) begin
      read_register(slice_address(s, SLICE_LATE_OVERFLOW), counted[s][0]);
      read_register(slice_address(s, SLICE_WINDOW_DISCARDS), counted[s][1]);
      read_register(slice_address(s, SLICE_HOLES), counted[s][2]);
      read_register(slice_address(s, SLICE_REBASES), counted[s][3]);
    end
    start_logs();
    late_before = '{u_scoreboard.egress_late[0], u_scoreboard.egress_late[1]};
    start = cycle + 20;

    // slice 0: numbers 20 to 31 lost on plane A
    value = no_impairment();
    value.drop_a = 1;
    for (int l = 0; l < LANES; l++) begin
      lane_flows(l, CELL_PERIOD, start + l, FULL_STORE_FIRST + 12 + FULL_STORE_AFTER, 1,
                 8'(80 + l), 1, 16'(0));
      u_fabric.set_skew(l, 0, SKEW_LIMIT_CYCLES);
      for (int k = 0; k < 12; k++) begin
        u_fabric.impair(0, 8'(80 + l), 16'(FULL_STORE_FIRST + k), value);
      end
    end
    want_holes[0] = 0;
    want_rebases[0] = 0;

    // slice 1: a run lost on both planes, then 12 numbers lost on plane B
    value = no_impairment();
    value.drop_b = 1;
    for (int l = 0; l < LANES; l++) begin
      lane_flows(LANES + l, CELL_PERIOD, start + l, FULL_STORE_FIRST + FULL_STORE_RUN + 12 + FULL_STORE_AFTER, 1,
                 8'(80 + l), 1, 16'(0));
      u_fabric.set_skew(LANES + l, SKEW_LIMIT_CYCLES, 0);
      for (int k = 0; k < FULL_STORE_RUN; k++) begin
        lose_both(1, 8'(80 + l), 16'(FULL_STORE_FIRST + k));
      end
      for (int k = 0; k < 12; k++) begin
        u_fabric.impair(1, 8'(80 + l), 16'(FULL_STORE_FIRST + FULL_STORE_RUN + k), value);
      end
    end
    want_holes[1] = LANES * FULL_STORE_RUN;
    want_rebases[1] = LANES;
    drain("full late store", 4000);
    stop_logs();

    for (int s = 0; s < 2; s++) begin
      read_register(slice_address(s, SLICE_LATE_OVERFLOW), overflows);
      read_register(slice_address(s, SLICE_WINDOW_DISCARDS), discards);
      read_register(slice_address(s, SLICE_HOLES), holes);
      read_register(slice_address(s, SLICE_REBASES), rebases);
      overflows -= counted[s][0];
      discards -= counted[s][1];
      holes -= counted[s][2];
      rebases -= counted[s][3];
      delivered = delivered_holes(s);
      $display("full late store: slice %0d, %0d releases from the late store in the model, %0d late overflows, %0d window discards, %0d holes, %0d rebases, %0d delivered cells left as holes",
               s, u_scoreboard.egress_late[s] - late_before[s], overflows, discards, holes, rebases, delivered);
      if (overflows != 0 || discards != 0 || delivered != 0) begin
        fail($sformatf("full late store: slice %0d: %0d late overflows, %0d window discards, %0d delivered cells left as holes",
                       s, overflows, discards, delivered));
      end
      if (holes != 32'(want_holes[s]) || rebases != 32'(want_rebases[s])) begin
        fail($sformatf("full late store: slice %0d: %0d holes and %0d rebases, expected %0d and %0d", s, holes,
                       rebases, want_holes[s], want_rebases[s]));
      end
      check_slice_counters(s, "full late store");
      set_delay(s, DELAY_RESET);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // long runs lost while older cells of the flow wait

  // numbers below a rebasing copy that the slower plane can still deliver
  localparam int REBASE_TAIL = SKEW_LIMIT_CYCLES / CELL_PERIOD;

  // Releases of one flow in the log, split by whether the number lies in [first, first + count).
  typedef struct {
    int inside_holes;
    int inside_data;
    int outside_holes;
    int outside_data;
  } run_tally_t;

  function automatic run_tally_t tally_run(int stream, bit [7:0] flow, bit [15:0] first, int count);
    run_tally_t tally;
    tally = '{0, 0, 0, 0};
    foreach (u_scoreboard.release_log[i]) begin
      release_record_t record;
      record = u_scoreboard.release_log[i];
      if (record.stream == stream && record.flow == flow) begin
        if (int'(16'(record.seq - first)) < count) begin
          tally.inside_holes += record.hole;
          tally.inside_data += !record.hole;
        end else begin
          tally.outside_holes += record.hole;
          tally.outside_data += !record.hole;
        end
      end
    end
    return tally;
  endfunction

  // Print a slice's counts beside their expected values, and fail on any difference from them or on
  // any counter that differs from the model. Each counter is read once, since reads are slow.
  task automatic check_waiting_counts(string label, int slice, int want_holes, int want_discards, int want_rebases,
                                      string figure);
    bit [31:0] counted [SLICE_COUNTERS];
    int delivered;
    for (int c = 0; c < SLICE_COUNTERS; c++) begin
      read_register(slice_address(slice, SLICE_KEPT + 12'(c)), counted[c]);
      if (counted[c] != u_scoreboard.model[slice].counters[c]) begin
        fail($sformatf("%s: slice %0d counter %0d reads %0d, the model gives %0d", label, slice, c, counted[c],
                       u_scoreboard.model[slice].counters[c]));
      end
    end
    delivered = delivered_holes(slice);
    $display("%s: slice %0d, %0d holes, %0d window discards, %0d rebases, %0d delivered numbers left as holes (expected %0d, %0d, %0d and 0)",
             label, slice, counted[COUNT_HOLES], counted[COUNT_WINDOW_DISCARDS], counted[COUNT_REBASES], delivered,
             want_holes, want_discards, want_rebases);
    $display("FIGURE %s_holes %0d", figure, counted[COUNT_HOLES]);
    $display("FIGURE %s_window_discards %0d", figure, counted[COUNT_WINDOW_DISCARDS]);
    $display("FIGURE %s_rebases %0d", figure, counted[COUNT_REBASES]);
    $display("FIGURE %s_delivered_holes %0d", figure, delivered);
    if (counted[COUNT_HOLES] != 32'(want_holes) || counted[COUNT_WINDOW_DISCARDS] != 32'(want_discards)
        || counted[COUNT_REBASES] != 32'(want_rebases) || delivered != 0) begin
      fail($sformatf("%s: slice %0d: %0d holes, %0d window discards, %0d rebases and %0d delivered numbers as holes, expected %0d, %0d, %0d and 0",
                     label, slice, counted[COUNT_HOLES], counted[COUNT_WINDOW_DISCARDS], counted[COUNT_REBASES],
                     delivered, want_holes, want_discards, want_rebases));
    end
  endtask

  // hold or free the egress streams of the first count slices
  function automatic void hold_streams(int count, bit held);
    for (int s = 0; s < count; s++) begin
      u_sink.pattern[s] = held ? u_sink.READY_RANDOM : u_sink.READY_ALWAYS;
      u_sink.ready_per_mille[s] = 0;
    end
  endfunction

  // Flow 5 of slice 0 at full rate, plane B 61 cycles ahead, with stream 0 held from cycle 1,500 to
  // 4,378 of the phase. Numbers 101 to 228 are lost on both planes, so the copy of 229 comes while
  // the cells up to 100 still wait and lies 129 past the newest of them. The flow starts below the
  // sequence wrap, which the run crosses.
  localparam int STALL_RUN_DELAY = 595;
  localparam int STALL_RUN_LEAD_B = 61;
  localparam int STALL_RUN_FIRST = 101;
  localparam int STALL_RUN_LOST = 128;
  localparam int STALL_RUN_CELLS = 300;
  localparam int STALL_RUN_FALL = 1500;
  localparam int STALL_RUN_RISE = 4378;
  localparam bit [15:0] STALL_RUN_SEQ = 16'd65400;

  task automatic test_stall_lost_run();
    longint zero;
    run_tally_t tally;
    $display("%0d: run lost in an egress stall: flow 5 loses %0d numbers while stream 0 is held from cycle %0d to %0d",
             cycle, STALL_RUN_LOST, STALL_RUN_FALL, STALL_RUN_RISE);
    set_timing(0, 0);
    set_delay(0, STALL_RUN_DELAY);
    start_logs();

    // plane A's copy of the first number starts in cycle zero
    zero = cycle + 100;
    lane_flows(0, CELL_PERIOD, zero - STALL_RUN_LEAD_B, STALL_RUN_CELLS, 1, 8'(5), 1, STALL_RUN_SEQ);
    u_fabric.set_skew(0, STALL_RUN_LEAD_B, 0);
    for (int k = 0; k < STALL_RUN_LOST; k++) begin
      lose_both(0, 8'(5), STALL_RUN_SEQ + 16'(STALL_RUN_FIRST + k));
    end

    // the sink drives eg_ready one cycle after it is told
    wait (cycle >= zero + STALL_RUN_FALL - 1);
    hold_streams(1, 1);
    wait (cycle >= zero + STALL_RUN_RISE - 1);
    hold_streams(1, 0);
    $display("%0d: run lost in an egress stall: stream 0 ready again", cycle);
    drain("run lost in an egress stall", STALL_RUN_CELLS * CELL_PERIOD + 4000);
    stop_logs();

    tally = tally_run(0, 8'(5), STALL_RUN_SEQ + 16'(STALL_RUN_FIRST), STALL_RUN_LOST);
    $display("run lost in an egress stall: %0d of %0d lost numbers left as holes, %0d as data; %0d other numbers as data, %0d as holes",
             tally.inside_holes, STALL_RUN_LOST, tally.inside_data, tally.outside_data, tally.outside_holes);
    if (tally.inside_holes != STALL_RUN_LOST || tally.inside_data != 0 || tally.outside_holes != 0
        || tally.outside_data != STALL_RUN_CELLS - STALL_RUN_LOST) begin
      fail($sformatf("run lost in an egress stall: %0d lost numbers as holes and %0d as data, %0d delivered numbers as data and %0d as holes, expected %0d, 0, %0d and 0",
                     tally.inside_holes, tally.inside_data, tally.outside_data, tally.outside_holes, STALL_RUN_LOST,
                     STALL_RUN_CELLS - STALL_RUN_LOST));
    end
    check_waiting_counts("run lost in an egress stall", 0, STALL_RUN_LOST, 0, 1, "stall_run");
    set_delay(0, DELAY_RESET);
  endtask

  // Flows 7 and 8 share lane 0 of slice 0 at one cell in 34 cycles each, 17 cycles apart after their
  // gaps, and lose 255 and 246 numbers at that pace after their first 4. Both rebase on their next
  // copies and walk their gaps back to back. Flow 9 on lane 1 sends the last number before a run of 128
  // four cell times after flow 7's rebasing cell, so its cells wait behind both walks when the copy
  // after the run comes.
  localparam int ROW_DELAY = 843;
  localparam int ROW_EDGE = 4;
  localparam int ROW_LEAD_B = 30;
  localparam int ROW_SKEW = 120;
  localparam int ROW_BEFORE = 31;
  localparam int ROW_RUN = 128;
  localparam int ROW_AFTER = 170;
  localparam int ROW_BEHIND_REBASE = 68;

  typedef struct {
    longint at;
    bit [9:0] flow;
    bit [15:0] seq;
  } row_cell_t;

  task automatic test_walk_row_run();
    int gaps [2] = '{255, 246};
    longint start;
    longint resume;
    row_cell_t cells [$];
    run_tally_t tally;
    $display("%0d: run lost behind a row of walks: flows 7 and 8 rebase on gaps of %0d and %0d, flow 9 then loses %0d numbers",
             cycle, gaps[0], gaps[1], ROW_RUN);
    set_timing(1, 1024 - RELEASE_LIMIT);
    set_delay(0, ROW_DELAY);
    start_logs();

    // Flow 7's rebasing cell starts at resume. Each lane queue is filled in time order.
    start = cycle + 20;
    resume = start + 2 * CELL_PERIOD * (ROW_EDGE + gaps[0]);
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < 2 * ROW_EDGE; k++) begin
        row_cell_t entry;
        entry.flow = 10'(7 + f);
        entry.seq = 16'(k < ROW_EDGE ? k : k + gaps[f]);
        entry.at = resume + CELL_PERIOD * f + 2 * CELL_PERIOD * (int'(entry.seq) - gaps[f] - ROW_EDGE);
        cells.push_back(entry);
      end
    end
    cells.sort() with (item.at);
    foreach (cells[i]) begin
      bit [63:0] seed;
      seed = mix64({16'hB0A1, 6'b0, cells[i].flow, cells[i].seq});
      u_fabric.inject(0, 0, cells[i].flow, cells[i].seq, seed, 1'b0, cells[i].at);
      u_fabric.inject(1, 0, cells[i].flow, cells[i].seq, seed, 1'b0, cells[i].at + ROW_LEAD_B);
    end

    // flow 9 with its run lost on both planes
    lane_flows(1, CELL_PERIOD, resume + ROW_BEHIND_REBASE - (ROW_BEFORE - 1) * CELL_PERIOD,
               ROW_BEFORE + ROW_RUN + ROW_AFTER, 1, 8'(9), 1, 16'(0));
    u_fabric.set_skew(1, 0, ROW_SKEW);
    for (int k = 0; k < ROW_RUN; k++) begin
      lose_both(0, 8'(9), 16'(ROW_BEFORE + k));
    end
    drain("run lost behind a row of walks", int'(resume - cycle) + (ROW_RUN + ROW_AFTER) * CELL_PERIOD + 6000);
    stop_logs();

    tally = tally_run(0, 8'(9), 16'(ROW_BEFORE), ROW_RUN);
    $display("run lost behind a row of walks: flow 9, %0d of %0d lost numbers left as holes, %0d as data; %0d other numbers as data, %0d as holes",
             tally.inside_holes, ROW_RUN, tally.inside_data, tally.outside_data, tally.outside_holes);
    if (tally.inside_holes != ROW_RUN || tally.inside_data != 0 || tally.outside_holes != 0
        || tally.outside_data != ROW_BEFORE + ROW_AFTER) begin
      fail($sformatf("run lost behind a row of walks: flow 9 sent %0d lost numbers as holes and %0d as data, %0d delivered numbers as data and %0d as holes, expected %0d, 0, %0d and 0",
                     tally.inside_holes, tally.inside_data, tally.outside_data, tally.outside_holes, ROW_RUN,
                     ROW_BEFORE + ROW_AFTER));
    end
    check_waiting_counts("run lost behind a row of walks", 0, gaps[0] + gaps[1] + ROW_RUN, 0, 3, "walk_row_run");
    set_delay(0, DELAY_RESET);
  endtask

  // Every stream is held from cycle 200 to 5,800 of the phase while one full-rate flow per slice
  // loses long runs on both planes:
  //   slice 0  300 numbers, so only the last 12 below the next copy leave, as holes
  //   slice 1  128 numbers, 10 delivered, then 160 more, so two jumps wait in the queue at once
  //   slice 2  140 numbers with plane A at the skew limit behind plane B
  //   slice 3  140 numbers with plane B at the skew limit behind plane A
  // On slices 2 and 3 the last 5 numbers of the run reach the slower plane only, so they come after
  // the rebase and leave as late data.
  localparam int LONG_STALL_FALL = 200;
  localparam int LONG_STALL_RISE = 5800;
  localparam int LONG_STALL_LATE = 5;
  localparam bit [15:0] LONG_STALL_SEQ = 16'd30000;

  task automatic test_long_stall_runs();
    int run_first [SLICES][2] = '{'{20, 0}, '{10, 148}, '{30, 0}, '{30, 0}};
    int run_length [SLICES][2] = '{'{300, 0}, '{128, 160}, '{140, 0}, '{140, 0}};
    int cells [SLICES] = '{360, 360, 360, 360};
    int skew_a [SLICES] = '{0, 0, SKEW_LIMIT_CYCLES, 0};
    int skew_b [SLICES] = '{40, 40, 0, SKEW_LIMIT_CYCLES};
    int want_holes [SLICES] = '{REBASE_TAIL, 288, 140 - LONG_STALL_LATE, 140 - LONG_STALL_LATE};
    int want_rebases [SLICES] = '{1, 2, 1, 1};
    longint zero;
    impairment_t faster_lost;
    $display("%0d: runs lost in a long stall: every stream held from cycle %0d to %0d", cycle, LONG_STALL_FALL,
             LONG_STALL_RISE);
    set_timing(0, 0);
    for (int s = 0; s < SLICES; s++) begin
      set_delay(s, DELAY_MIN);
    end
    start_logs();
    zero = cycle + 20;
    for (int s = 0; s < SLICES; s++) begin
      lane_flows(s * LANES, CELL_PERIOD, zero, cells[s], 1, 8'(20 + s), 1, LONG_STALL_SEQ);
      u_fabric.set_skew(s * LANES, skew_a[s], skew_b[s]);
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < run_length[s][r]; k++) begin
          lose_both(s, 8'(20 + s), LONG_STALL_SEQ + 16'(run_first[s][r] + k));
        end
      end
    end

    // the slower plane alone delivers the end of the run on slices 2 and 3
    for (int s = 2; s < SLICES; s++) begin
      faster_lost = no_impairment();
      faster_lost.drop_a = skew_a[s] < skew_b[s];
      faster_lost.drop_b = skew_b[s] < skew_a[s];
      for (int k = run_length[s][0] - LONG_STALL_LATE; k < run_length[s][0]; k++) begin
        u_fabric.impair(s, 8'(20 + s), LONG_STALL_SEQ + 16'(run_first[s][0] + k), faster_lost);
      end
    end

    // the first cells wait through the whole stall
    u_scoreboard.overdue_cycles += LONG_STALL_RISE;
    wait (cycle >= zero + LONG_STALL_FALL - 1);
    hold_streams(SLICES, 1);
    wait (cycle >= zero + LONG_STALL_RISE - 1);
    hold_streams(SLICES, 0);
    $display("%0d: runs lost in a long stall: streams ready again", cycle);
    drain("runs lost in a long stall", 6000);
    stop_logs();
    u_scoreboard.overdue_cycles -= LONG_STALL_RISE;

    for (int s = 0; s < SLICES; s++) begin
      string label;
      run_tally_t all;
      run_tally_t tally;
      int lost;
      int run_holes;
      int run_data;
      int skipped;
      label = $sformatf("runs lost in a long stall, slice %0d", s);
      lost = run_length[s][0] + run_length[s][1];
      all = tally_run(s, 8'(20 + s), LONG_STALL_SEQ, 0);
      run_holes = 0;
      run_data = 0;
      for (int r = 0; r < 2; r++) begin
        tally = tally_run(s, 8'(20 + s), LONG_STALL_SEQ + 16'(run_first[s][r]), run_length[s][r]);
        run_holes += tally.inside_holes;
        run_data += tally.inside_data;
      end

      // Slice 0's jump passes every number of its run below the last 12, which never leave.
      skipped = 0;
      if (s == 0) begin
        tally = tally_run(s, 8'(20 + s), LONG_STALL_SEQ + 16'(run_first[s][0]), run_length[s][0] - REBASE_TAIL);
        skipped = tally.inside_holes + tally.inside_data;
      end
      $display("%s: %0d of %0d lost numbers left as holes, %0d as late data, %0d not at all (%0d releases of other numbers as data, %0d as holes)",
               label, run_holes, lost, run_data, lost - run_holes - run_data, all.outside_data - run_data,
               all.outside_holes - run_holes);
      if (run_holes != want_holes[s] || run_data != (s < 2 ? 0 : LONG_STALL_LATE) || skipped != 0
          || all.outside_holes != run_holes || all.outside_data - run_data != cells[s] - lost) begin
        fail($sformatf("%s: %0d lost numbers as holes and %0d as data, %0d passed numbers left, %0d delivered numbers as data and %0d as holes, expected %0d, %0d, 0, %0d and 0",
                       label, run_holes, run_data, skipped, all.outside_data - run_data, all.outside_holes - run_holes,
                       want_holes[s], s < 2 ? 0 : LONG_STALL_LATE, cells[s] - lost));
      end
      check_waiting_counts(label, s, want_holes[s], 0, want_rebases[s], $sformatf("long_stall_slice%0d", s));
      set_delay(s, DELAY_RESET);
    end
  endtask

  // A sequence bit error of 256 or more on the faster plane, while cells of the flow wait, rebases the
  // flow to the wrong number. Flow 12 of slices 0 and 1 sends 1000 to 1059 with plane B 10 cycles
  // behind, and plane A's copy of 1030 carries sequence bit 8 (1286) or bit 14 (17414). The jump
  // lies more than 255 past the newest waiting cell, so the 12 numbers below the wrong one leave as
  // holes and the wrong one with the payload of 1030, and every later copy lies behind the new base.
  localparam bit [15:0] HEADER_JUMP_FIRST = 16'd1000;
  localparam int HEADER_JUMP_CELLS = 60;
  localparam int HEADER_JUMP_AT = 30;
  localparam int HEADER_JUMP_LAG_B = 10;

  task automatic test_waiting_header_errors();
    int bits [2] = '{8, 14};
    bit [15:0] wrong;
    run_tally_t tally;
    run_tally_t vanished;
    $display("%0d: sequence errors while cells wait: plane A's copy of %0d with sequence bit 8 on slice 0, bit 14 on slice 1",
             cycle, HEADER_JUMP_FIRST + 16'(HEADER_JUMP_AT));
    set_timing(1, ORDER_SLACK);
    start_logs();
    for (int s = 0; s < 2; s++) begin
      lane_flows(s * LANES, CELL_PERIOD, cycle + 20, HEADER_JUMP_CELLS, 1, 8'(12), 1, HEADER_JUMP_FIRST);
      u_fabric.set_skew(s * LANES, 0, HEADER_JUMP_LAG_B);
      header_error_a(s, 8'(12), HEADER_JUMP_FIRST + 16'(HEADER_JUMP_AT), HEADER_SEQ_LSB + bits[s]);
    end
    drain("sequence errors while cells wait", HEADER_JUMP_CELLS * CELL_PERIOD + 4000);

    // keep logging for one delay, so that releases the model does not expect are counted too
    wait_cycles(DELAY_RESET);
    stop_logs();

    for (int s = 0; s < 2; s++) begin
      string label;
      string outcome;
      label = $sformatf("sequence errors while cells wait, bit %0d", bits[s]);
      wrong = HEADER_JUMP_FIRST + 16'(HEADER_JUMP_AT) + (16'd1 << bits[s]);
      tally = tally_run(s, 8'(12), wrong - 16'(REBASE_TAIL), REBASE_TAIL);
      vanished = tally_run(s, 8'(12), HEADER_JUMP_FIRST + 16'(HEADER_JUMP_AT), HEADER_JUMP_CELLS - HEADER_JUMP_AT);
      outcome = "nothing";
      foreach (u_scoreboard.release_log[i]) begin
        if (u_scoreboard.release_log[i].stream == s && u_scoreboard.release_log[i].flow == 8'(12)
            && u_scoreboard.release_log[i].seq == wrong) begin
          outcome = u_scoreboard.release_log[i].hole ? "a hole" : "data";
        end
      end
      $display("%s: seq %0d left as %s after %0d holes, %0d of the %0d delivered numbers from %0d on left",
               label, wrong, outcome, tally.inside_holes, vanished.inside_holes + vanished.inside_data,
               HEADER_JUMP_CELLS - HEADER_JUMP_AT, HEADER_JUMP_FIRST + 16'(HEADER_JUMP_AT));
      $display("FIGURE header_jump_bit%0d_lost_numbers %0d", bits[s],
               HEADER_JUMP_CELLS - HEADER_JUMP_AT - vanished.inside_holes - vanished.inside_data);
      if (outcome != "data" || tally.inside_holes != REBASE_TAIL || vanished.inside_holes + vanished.inside_data != 0) begin
        fail($sformatf("%s: seq %0d left as %s after %0d holes, %0d numbers from %0d on left, expected data after %0d and none",
                       label, wrong, outcome, tally.inside_holes, vanished.inside_holes + vanished.inside_data,
                       HEADER_JUMP_FIRST + 16'(HEADER_JUMP_AT), REBASE_TAIL));
      end

      // plane B's copy of 1030 and both copies of each later number lie behind the new base
      check_waiting_counts(label, s, REBASE_TAIL, 1 + 2 * (HEADER_JUMP_CELLS - HEADER_JUMP_AT - 1), 1,
                           $sformatf("header_jump_bit%0d", bits[s]));
    end
  endtask

  //--------------------------------------------------------------------------------------------

  initial begin
    crc_build_tables();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_seed = mix64(64'(seed) ^ 64'h5CA4);
    u_fabric.seed_base = mix64(64'(seed));
    $display("harderwijk_tb: test %s, seed %0d, LANES %0d", test_name, seed, LANES);

    bring_up();
    $display("%0d: links up", cycle);

    case (test_name)
      "workload": test_workload();
      "latency": begin
        test_latency();
        restart("latency: lateness after long walks");
        test_walk_lateness();
        test_overdue_floor();
      end
      "review_merge": begin
        test_review_merge();
        restart("review merge: rebase with a late copy");
        test_rebase_late_copy();
        test_rebase_forwarding();
        test_late_store_full();
      end
      "review_window": begin
        test_review_window();
        restart("review window: walk beside a full-rate flow");
        test_walk_beside();
        restart("review window: lost run beside a walk");
        test_walk_lost_run();
        restart("review window: lost run behind two walks");
        test_run_behind_walks();
        restart("review window: run lost behind a row of walks");
        test_walk_row_run();
        restart("review window: sequence errors while cells wait");
        test_waiting_header_errors();
      end
      "review_reset": test_review_reset();
      "review_state": begin
        test_review_state();
        restart("review state: engine races");
        test_engine_races();
      end
      "resets": test_resets();
      "registers": test_registers();
      "replays": test_replays();
      "stalls": begin
        test_stalls();
        restart("stalls: egress stall recovery");
        test_stall_recovery();
        restart("stalls: run lost in an egress stall");
        test_stall_lost_run();
        restart("stalls: runs lost in a long stall");
        test_long_stall_runs();
      end
      "fills": begin
        test_fills();
        restart("fills: cut-short copies count");
        test_short_copies();
        test_loss_turns();
      end
      "overhead_holes": test_overhead_holes();
      "long_gaps": test_long_gaps();
      "lost_runs": test_lost_runs();
      "window_pairs": test_window_pairs();
      "walk_lateness": test_walk_lateness();
      "stall_recovery": test_stall_recovery();
      "walk_beside": test_walk_beside();
      "walk_lost_run": test_walk_lost_run();
      "run_behind_walks": test_run_behind_walks();
      "late_store_full": test_late_store_full();
      "rebase_late_copy": test_rebase_late_copy();
      "short_copies": test_short_copies();
      "stall_lost_run": test_stall_lost_run();
      "walk_row_run": test_walk_row_run();
      "long_stall_runs": test_long_stall_runs();
      "waiting_header_errors": test_waiting_header_errors();
      "limits": begin
        test_overhead_holes();
        restart("limits: long gaps");
        test_long_gaps();
        restart("limits: lost runs");
        test_lost_runs();
        restart("limits: window pairs");
        test_window_pairs();
        test_forward_pairs();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors += u_scoreboard.errors + u_host.errors + u_fabric.credit_errors;
    $display("harderwijk_tb: %0d cycles, %0d egress cells (%0d holes), %0d register accesses, %0d errors", cycle,
             u_scoreboard.total_cells(), u_scoreboard.egress_holes[0] + u_scoreboard.egress_holes[1]
             + u_scoreboard.egress_holes[2] + u_scoreboard.egress_holes[3], u_host.accesses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
