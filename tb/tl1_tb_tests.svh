// -----------------------------------------------------------------------------
// tl1_tb_tests.svh    Test sequences and figures of the testbench
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  int reg_accesses_since_reset;

  // Shortest rst_n or reg_rst_n low time, in reg_clk cycles, with both
  // clocks running
  localparam int RESET_REG_CYCLES = 4;

  // Four whole reg_clk cycles, from the first reg_clk edge after the reset
  // falls to the fifth
  task automatic hold_reset();
    repeat (RESET_REG_CYCLES + 1) @(posedge reg_clk);
  endtask

  // Every rise of rst_n or reg_rst_n is checked against that minimum
  realtime core_reset_fell     = 0.0;
  realtime reg_reset_fell      = 0.0;
  int      clk_edges_in_core_reset = 0;
  int      clk_edges_in_reg_reset  = 0;

  always @(negedge rst_n)
    core_reset_fell = $realtime;

  always @(negedge reg_rst_n)
    reg_reset_fell = $realtime;

  always @(posedge clk) begin
    clk_edges_in_core_reset = rst_n ? 0 : clk_edges_in_core_reset + 1;
    clk_edges_in_reg_reset  = reg_rst_n ? 0 : clk_edges_in_reg_reset + 1;
  end

  function automatic void check_reset_width(input string name, input realtime low_ns, input int clk_edges,
                                            input int reg_edges);
    if (low_ns < RESET_REG_CYCLES * 2.0 * REG_HALF_NS || clk_edges < RESET_REG_CYCLES || reg_edges < RESET_REG_CYCLES)
      report_error($sformatf("%s low for %0.3f ns with %0d clk and %0d reg_clk edges, under %0d reg_clk cycles",
                             name, low_ns, clk_edges, reg_edges, RESET_REG_CYCLES));
  endfunction

  always @(posedge rst_n)
    check_reset_width("rst_n", $realtime - core_reset_fell, clk_edges_in_core_reset, reg_edges_in_core_reset);

  always @(posedge reg_rst_n)
    check_reset_width("reg_rst_n", $realtime - reg_reset_fell, clk_edges_in_reg_reset, reg_edges_in_reg_reset);

  // No register access completes inside a core reset
  always @(posedge reg_ack)
    if (reset_acted && scan_mode !== 1'b1 && reg_ack === 1'b1 && rst_n === 1'b0)
      report_error($sformatf("reg_ack rose %0.3f ns after rst_n fell, with rst_n still low",
                             $realtime - core_reset_fell));

  task automatic idle_inputs();
    req_valid  = 1'b0;
    req_line0  = '0;
    req_line1  = '0;
    req_select = '0;
    req_tag    = '0;
    tex_ready  = 1'b0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data  = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    tms        = 1'b1;
    tdi        = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  endtask

  task automatic power_up(input bit memory_test);
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    trst_n     = 1'b0;
    mbist_mode = memory_test;
    idle_inputs();
    tck_running   = 1'b1;
    ports_started = 1'b1;
    hold_reset();
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    reset_acted = 1'b1;
    tap_move(1'b0);
  endtask

  // rst_n alone, asserted and released at 0.6 of a clk cycle. It is held for
  // the interface's minimum, or for low_cycles clk edges where a case times
  // its stream from the release. The address block shares rst_n, so the rest
  // of the current segment is dropped.
  task automatic core_reset_quiet(input int low_cycles = 0);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b0;
    source_end = source_next;
    if (low_cycles > 0) begin
      repeat (low_cycles) @(posedge clk);
    end else begin
      hold_reset();
      @(posedge clk);
    end
    #(period_ns * 0.6);
    rst_n = 1'b1;
    reg_accesses_since_reset = 0;
  endtask

  // rst_n alone in traffic, held for the interface's minimum and asserted and
  // released at the given points of a clk cycle. The core leaves reset at the
  // second edge after the release and req_ready rises at the third or fourth.
  // A quad offered from the first cycle after the release is taken at the
  // first edge at which req_ready is high.
  task automatic core_reset_held(input real assert_at, input real release_at, input int next_segment);
    int     first;
    longint open_edge;
    @(posedge clk);
    #(period_ns * assert_at);
    rst_n      = 1'b0;
    source_end = source_next;
    hold_reset();
    @(posedge clk);
    #(period_ns * release_at);
    start_segment(next_segment);
    rst_n = 1'b1;
    reg_accesses_since_reset = 0;

    // Release
    first     = segment_first[next_segment];
    open_edge = -1;
    for (int edge_count = 1; edge_count <= 4 && open_edge < 0; edge_count++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (req_ready === 1'b1) begin
        if (edge_count < 3)
          report_error($sformatf("req_ready rose at edge %0d after rst_n rose, before the core left reset",
                                 edge_count));
        open_edge = cycle + 1;
      end
    end
    if (open_edge < 0) begin
      report_error("req_ready still low at the fourth edge after rst_n rose");
    end else if (quad_idle(first) == 0 && request_gap_share == 0) begin
      @(posedge clk);
      #(period_ns * 0.6);
      if (accept_edge[first] != open_edge)
        report_error($sformatf("quad %0d, offered from the first cycle after the release, taken at edge %0d, expected %0d",
                               first, accept_edge[first], open_edge));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counter checks against the traffic since the last reset or clear
  // ---------------------------------------------------------------------------

  task automatic check_counters(input string what);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] output_stalls;
    reg_read_word(REG_LINE_HITS, hits);
    reg_read_word(REG_LINE_MISSES, misses);
    reg_read_word(REG_STALL_OUTPUT, output_stalls);
    if (longint'(hits) + longint'(misses) != named_since_clear)
      report_error($sformatf("%s: LINE_HITS %0d + LINE_MISSES %0d, expected %0d named lines",
                             what, hits, misses, named_since_clear));
    if (longint'(misses) != misses_since_clear)
      report_error($sformatf("%s: LINE_MISSES %0d, but %0d lines were requested",
                             what, misses, misses_since_clear));
    if (longint'(output_stalls) != output_stalls_since_clear)
      report_error($sformatf("%s: STALL_OUTPUT %0d, expected %0d", what, output_stalls, output_stalls_since_clear));
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic figure_hit_rate(input int segment);
    int     first;
    int     last;
    longint cycles;
    first = segment_first[segment] + 100;
    last  = segment_first[segment] + 1100;
    if (last >= segment_end[segment] || retire_edge[first] < 0 || retire_edge[last] < 0)
      fatal_error("hit stream too short to measure");
    cycles = retire_edge[last] - retire_edge[first];
    if (cycles <= 0)
      fatal_error("hit stream retired out of order");
    if (cycles > longint'(last - first))
      report_error($sformatf("conflict-free hits took %0d cycles for %0d quads, more than one a quad",
                             cycles, last - first));
    $display("FIGURE hit_quads_per_kcycle %0.1f", 1000.0 * real'(last - first) / real'(cycles));
  endtask

  task automatic figure_fill_rate(input string name, input int first_line, input int skip_head,
                                  input int skip_tail, input int minimum, input int bound);
    int     first;
    int     last;
    longint cycles;
    first = first_line + skip_head;
    last  = lines_done - 1 - skip_tail;
    if (last - first < minimum || last >= MAX_LINES)
      fatal_error($sformatf("%s: only %0d lines filled, too few to measure", name, lines_done - first_line));
    cycles = line_done_edge[last] - line_done_edge[first];
    if (bound > 0 && cycles > longint'(bound) * longint'(last - first))
      report_error($sformatf("%s: %0d cycles for %0d lines, more than %0d a line", name, cycles, last - first, bound));
    $display("FIGURE %s %0.2f", name, real'(cycles) / real'(last - first));
  endtask

  // Steady-state window of a fill figure. It holds the lines requested after
  // the first back-pressure of the segment, the first cycle in which a quad
  // is offered and req_ready is low. Before that the source sets the pace of
  // the miss requests, and each line completes one L2 round trip after its
  // request, so a window that opened at a line completion would still count
  // lines requested at the source's pace.
  localparam int ROB_SLOTS         = 128;
  localparam int FILL_WINDOW_LINES = 40;

  bit     pressure_armed = 1'b0;
  longint pressure_cycle;
  int     pressure_outstanding;
  int     pressure_owed;
  int     pressure_line;
  int     peak_outstanding;
  longint line_request_edge [MAX_LINES];
  int     lines_noted = 0;

  initial begin
    wait (ports_started);
    forever begin
      @(posedge clk);
      #(period_ns * 0.8);
      while (lines_noted < lines_requested) begin
        if (lines_noted < MAX_LINES)
          line_request_edge[lines_noted] = cycle;
        lines_noted++;
      end
      if (pressure_armed) begin
        if (queue_count > peak_outstanding)
          peak_outstanding = queue_count;
        if (pressure_cycle < 0 && req_valid && !offer_idle_quad && req_ready === 1'b0) begin
          pressure_cycle       = cycle;
          pressure_outstanding = queue_count;
          pressure_owed        = owed_count;
          pressure_line        = lines_requested;
        end
      end
    end
  end

  task automatic arm_fill_window();
    pressure_cycle   = -1;
    peak_outstanding = 0;
    pressure_armed   = 1'b1;
  endtask

  // full: the back-pressure must come from a full reorder buffer, which the
  // ports show as at least 128 quads taken and not returned, with room in the
  // miss queue, and the window then opens where the steady state begins
  task automatic figure_fill_steady(input string name, input int first_line, input bit full, input int bound);
    int     first;
    int     settle;
    int     last;
    longint written;
    longint cycles;
    longint gap;
    int     gap_count [int];
    string  gaps;
    string  slow;
    pressure_armed = 1'b0;
    if (lines_requested != lines_done || lines_done > MAX_LINES)
      fatal_error($sformatf("%s: %0d lines requested and %0d filled", name, lines_requested, lines_done));
    if (pressure_cycle < 0)
      fatal_error($sformatf("%s: req_ready never fell, so no steady state was reached (at most %0d quads outstanding)",
                            name, peak_outstanding));
    if (full && (pressure_outstanding < ROB_SLOTS || pressure_owed >= tl1_pkg::MISS_DEPTH))
      fatal_error($sformatf("%s: req_ready fell at cycle %0d with %0d quads outstanding and %0d lines owed, not for a full reorder buffer",
                            name, pressure_cycle, pressure_outstanding, pressure_owed));
    settle = pressure_line;
    last   = lines_done - 1;
    if (pressure_line < 1 || pressure_line > last)
      fatal_error($sformatf("%s: %0d lines requested before cycle %0d and %0d filled, so no window opens",
                            name, pressure_line, pressure_cycle, lines_done));
    // A full reorder buffer: the lines requested before the first full cycle
    // came at the source's pace, and the banks' work on them sets when the
    // slots free. The steady state begins with the first line requested after
    // the last of them has had its last pair write, two edges after its
    // eighth beat (Adamant-TL1 Specification, sections 5.4 and 11.6).
    first = settle;
    if (full) begin
      written = line_done_edge[settle - 1] + 2;
      while (first <= last && line_request_edge[first] <= written)
        first++;
      if (first > last)
        fatal_error($sformatf("%s: no line requested after cycle %0d, the last pair write of line %0d",
                              name, written, settle - 1));
      $display("%s: line %0d, the last requested before cycle %0d, had its last pair write in cycle %0d; line %0d is the first requested after it, in cycle %0d",
               name, settle - 1, pressure_cycle, written, first, line_request_edge[first]);
    end
    if (last - first < FILL_WINDOW_LINES)
      fatal_error($sformatf("%s: only %0d lines measured after cycle %0d, fewer than %0d", name,
                            last - first, full ? line_request_edge[first] : pressure_cycle, FILL_WINDOW_LINES));
    cycles = line_done_edge[last] - line_done_edge[first];
    slow = "";
    for (int n = first + 1; n <= last; n++) begin
      gap = line_done_edge[n] - line_done_edge[n - 1];
      gap_count[int'(gap)] = gap_count.exists(int'(gap)) ? gap_count[int'(gap)] + 1 : 1;
      if (bound > 0 && gap > bound)
        slow = {slow, $sformatf(" %0d:%0d", n, gap)};
    end
    gaps = "";
    foreach (gap_count[g])
      gaps = {gaps, $sformatf(" %0d:%0d", g, gap_count[g])};
    $display("%s: req_ready first low at cycle %0d with %0d quads outstanding and %0d lines owed (peak %0d quads)",
             name, pressure_cycle, pressure_outstanding, pressure_owed, peak_outstanding);
    $display("%s: %0d lines (%0d to %0d of the run, %0d before them in the segment) requested from cycle %0d, completed from cycle %0d to %0d",
             name, last - first, first + 1, last, first - first_line, line_request_edge[first],
             line_done_edge[first], line_done_edge[last]);
    $display("%s: cycles between line completions, as cycles:lines,%s", name, gaps);
    if (slow != "")
      $display("%s: lines over %0d cycles after the line before, as line:cycles,%s", name, bound, slow);
    $display("%s: %0.2f cycles a line over the whole segment", name,
             real'(line_done_edge[last] - line_done_edge[first_line]) / real'(last - first_line));
    // The settling figure: from the first full cycle, with the settling in it
    // and no bound (Adamant-TL1 Specification, section 11.6)
    if (full)
      $display("FIGURE %s_settling %0.2f", name,
               real'(line_done_edge[last] - line_done_edge[settle]) / real'(last - settle));
    if (bound > 0 && cycles > longint'(bound) * longint'(last - first))
      report_error($sformatf("%s: %0d cycles for %0d lines, more than %0d a line", name, cycles, last - first, bound));
    $display("FIGURE %s %0.2f", name, real'(cycles) / real'(last - first));
  endtask

  task automatic figure_latency(input int segment);
    longint worst;
    longint worst_by_passes [5];
    longint latency;
    int     probes;
    worst  = -1;
    probes = 0;
    for (int p = 0; p < 5; p++)
      worst_by_passes[p] = -1;
    for (int i = segment_first[segment]; i < segment_end[segment]; i++) begin
      if (quad_probe(i)) begin
        if (accept_edge[i] < 0 || retire_edge[i] < 0)
          fatal_error($sformatf("latency probe %0d never returned", i));
        latency = retire_edge[i] - accept_edge[i];
        probes++;
        if (quad_passes(i) <= 4 && latency > 10)
          report_error($sformatf("empty-buffer hit %0d of %0d passes left %0d cycles after its request, over 10",
                                 i, quad_passes(i), latency));
        if (latency > worst)
          worst = latency;
        if (quad_passes(i) <= 4 && latency > worst_by_passes[quad_passes(i)])
          worst_by_passes[quad_passes(i)] = latency;
      end
    end
    if (probes == 0)
      fatal_error("no latency probes in the case");
    for (int p = 1; p <= 4; p++)
      $display("latency of %0d-pass hits: worst %0d cycles", p, worst_by_passes[p]);
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------
  // hits: sustained conflict-free all-hit stream
  // ---------------------------------------------------------------------------

  task automatic test_hits();
    load_case("hits");
    power_up(1'b0);
    play_drained(0);
    play_drained(1);
    figure_hit_rate(1);

    // Output ready toggling
    tex_ready_share = 150;
    play_drained(2);
    tex_ready_share = 256;
    check_counters("hits");
  endtask

  // ---------------------------------------------------------------------------
  // fills: fill stream, then cold textures at 1:1 and 2:1
  // ---------------------------------------------------------------------------

  task automatic test_fills();
    int first_line;
    load_case("fills");
    power_up(1'b0);
    first_line = lines_done;
    play_drained(0);
    figure_fill_rate("fill_cycles_per_line", first_line, 40, 20, 200, 8);

    // Sixteen one-pass quads a line and four bank cycles of fill writes: at
    // best one line every 20 cycles once the reorder buffer is full
    first_line = lines_done;
    arm_fill_window();
    play_drained(1);
    figure_fill_steady("fill_cycles_per_line_cold", first_line, 1'b1, 20);

    // Four quads a line: the fill bus sets the pace. The miss queue fills
    // first, with about 70 of the 128 slots in use.
    first_line = lines_done;
    arm_fill_window();
    play_drained(2);
    figure_fill_steady("fill_cycles_per_line_minified", first_line, 1'b0, 8);
    check_counters("fills");
  endtask

  // ---------------------------------------------------------------------------
  // latency: empty-buffer hits of one to four passes
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    load_case("latency");
    power_up(1'b0);
    play_drained(0);
    play_drained(1);
    figure_latency(1);
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------------------
  // workload: all-hit stream with a fill in flight, for power
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    realtime from_ns;
    longint  from_cycle;
    int      first_quad;
    longint  first_busy;
    load_case("workload");
    power_up(1'b0);
    play_drained(0);
    from_ns    = $realtime;
    from_cycle = cycle;
    first_quad = quads_retired;
    first_busy = fill_busy_cycles;
    play_drained(1);
    $display("FIGURE workload_from_ns %0.0f", from_ns);
    $display("FIGURE workload_to_ns %0.0f", $realtime);
    $display("FIGURE workload_quads_per_kcycle %0.1f",
             1000.0 * real'(quads_retired - first_quad) / real'(cycle - from_cycle));
    $display("FIGURE workload_fill_owed_pct %0.1f",
             100.0 * real'(fill_busy_cycles - first_busy) / real'(cycle - from_cycle));
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed traffic, back-pressure on every port
  // ---------------------------------------------------------------------------

  task automatic test_random();
    load_case($sformatf("random_%0d", seed));
    power_up(1'b0);
    if (seed % 2 == 0) begin
      reg_write_word(REG_POLICY, 32'h1);
      reg_expect(REG_POLICY, 32'h1, "policy set to pseudo-random");
    end
    phase_shuffle = 1'b1;
    latency_min   = 10;
    latency_max   = 200;
    play_drained(0);
    phase_shuffle   = 1'b0;
    tex_ready_share = 256;
    check_counters("random");
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases of the wait store and the line-counted miss queue
  // ---------------------------------------------------------------------------

  localparam int SEGMENT_ALL_SLOTS     = 121;
  localparam int SEGMENT_BURST         = 122;
  localparam int SEGMENT_MIXED_REPLAYS = 123;
  localparam int SEGMENT_ROOM          = 124;
  localparam int SEGMENT_VICTIM_WARM   = 163;
  localparam int SEGMENT_VICTIMS       = 164;
  localparam int SEGMENT_AT_HEAD       = 165;
  localparam int SEGMENT_HEAD_MOVE     = 166;
  localparam int SEGMENT_BELOW_HEAD    = 167;
  localparam int SEGMENT_RANDOM_WARM   = 168;
  localparam int SEGMENT_RANDOM_ROUNDS = 169;
  localparam int OUTPUT_ENTRIES        = 3;
  localparam int VICTIM_ROUNDS         = 32;
  localparam int BURST_MARGIN          = 20;
  localparam int HOLD_FOREVER          = 1000000;

  // P takes replays one a cycle from the second edge after the line
  // completes, so the last waiter leaves within its group's pass count plus
  // the length of the pipeline after the line's beat 7.
  task automatic check_replay_burst(input string what, input int segment, input int count,
                                    input int line_number);
    int     first;
    int     passes;
    longint done;
    longint last;
    first  = segment_first[segment];
    passes = 0;
    last   = -1;
    if (lines_done <= line_number)
      fatal_error($sformatf("%s: line %0d of the run never completed", what, line_number));
    done = line_done_edge[line_number];
    for (int i = first; i < first + count; i++) begin
      if (accept_edge[i] < 0 || retire_edge[i] < 0)
        fatal_error($sformatf("%s: quad %0d never returned", what, i));
      if (accept_edge[i] >= done) begin
        report_error($sformatf("%s: quad %0d was taken at edge %0d, after its line's last beat at %0d, so it never waited",
                               what, i, accept_edge[i], done));
        return;
      end
      passes = passes + quad_passes(i);
      if (retire_edge[i] > last)
        last = retire_edge[i];
    end
    $display("%s: %0d waiting quads of %0d passes, the last left %0d cycles after its line's beat 7",
             what, count, passes, last - done);
    if (last - done > longint'(passes + BURST_MARGIN))
      report_error($sformatf("%s: the last of %0d waiting quads left at edge %0d, %0d cycles after its line's beat 7 at %0d, more than %0d passes plus %0d",
                             what, count, last, last - done, done, passes, BURST_MARGIN));
  endtask

  task automatic expect_counting(input logic [5:0] address, input string what);
    logic [31:0] first_value;
    logic [31:0] second_value;
    reg_read_word(address, first_value);
    reg_read_word(address, second_value);
    if ($isunknown({first_value, second_value}) || first_value == 32'h0 || second_value <= first_value)
      report_error($sformatf("%s: register %h read %0d then %0d, expected a count that keeps rising",
                             what, address, first_value, second_value));
  endtask

  // One slow line: every reorder slot holds a quad waiting on it, and the
  // quads behind them wait at lookup for a slot
  task automatic directed_all_slots();
    int line_number;
    int latency;
    latency     = 600;
    clear_counters();
    line_number = lines_done;
    scripted_latency.push_back(latency);
    start_segment(SEGMENT_ALL_SLOTS);
    wait_cycles(300);
    $display("all slots waiting: %0d quads taken at cycle %0d with their line owed", queue_count, cycle);
    if (queue_count <= ROB_SLOTS)
      report_error($sformatf("all slots waiting: %0d quads taken while their line is owed, expected more than %0d",
                             queue_count, ROB_SLOTS));
    expect_counting(REG_STALL_ROB, "all slots waiting: STALL_ROB with every slot held by a waiting quad");
    reg_expect(REG_STALL_MISSQ, 32'h0, "all slots waiting: STALL_MISSQ of quads that name only a filling line");
    if (lines_done != line_number)
      report_error("all slots waiting: the slow line returned before the checks were made");
    wait_sent();
    wait_drained();
    check_replay_burst("all slots waiting", SEGMENT_ALL_SLOTS, ROB_SLOTS, line_number);
    reg_expect_range(REG_STALL_ROB, latency - 200, latency, "all slots waiting: STALL_ROB over the slow line");
    reg_expect(REG_STALL_MISSQ, 32'h0, "all slots waiting: STALL_MISSQ after the slow line");
    reg_expect(REG_LINE_MISSES, 32'd1, "all slots waiting: LINE_MISSES of one line");
    reg_expect(REG_LINE_HITS, 32'd139, "all slots waiting: LINE_HITS of 139 quads on the filling line");
    check_counters("all slots waiting");
  endtask

  task automatic directed_replay_bursts();
    int line_number;
    line_number = lines_done;
    play_drained(SEGMENT_BURST);
    check_replay_burst("replay burst", SEGMENT_BURST, 64, line_number);
    play_drained(SEGMENT_MIXED_REPLAYS);
    check_counters("replays of two lines among hits");
  endtask

  // The miss port is held so that no line returns while the counters are read
  task automatic room_case(input int segment, input int held_misses, input int held_hits, input int misses,
                           input int hits, input string what);
    clear_counters();
    miss_hold_until = cycle + HOLD_FOREVER;
    start_segment(segment);
    wait_cycles(150);
    reg_expect(REG_LINE_MISSES, 32'(held_misses), {what, ": LINE_MISSES with the miss port held"});
    reg_expect(REG_LINE_HITS, 32'(held_hits), {what, ": LINE_HITS of quads on filling lines with the miss port held"});
    expect_counting(REG_STALL_MISSQ, {what, ": STALL_MISSQ of a quad held for room"});
    miss_hold_until = 0;
    wait_sent();
    wait_drained();
    reg_expect(REG_LINE_MISSES, 32'(misses), {what, ": LINE_MISSES after the miss port opened"});
    reg_expect(REG_LINE_HITS, 32'(hits), {what, ": LINE_HITS after the miss port opened"});
    reg_expect(REG_STALL_ROB, 32'h0, {what, ": STALL_ROB of quads held for room"});
    check_counters(what);
  endtask

  task automatic directed_room();
    int depth;
    int segment;
    depth = tl1_pkg::MISS_DEPTH;
    if (depth < 4 || depth > 16)
      fatal_error($sformatf("MISS_DEPTH %0d is outside the cases' range of 4 to 16", depth));
    segment = SEGMENT_ROOM + 3 * (depth - 4);
    room_case(segment, depth, 4, depth + 1, 5, "room with every line owed");
    room_case(segment + 1, depth, 1, depth + 1, 1, "room for two lines");
    room_case(segment + 2, depth - 1, 0, depth + 1, 1, "room for one line only");
  endtask

  // All 64 lines pinned: two filling, 62 resident lines named by quads that
  // wait on them. The quad with a new line waits for a victim until the
  // early line's waiter releases its resident line, long before the late
  // line returns.
  task automatic directed_victims();
    int done_before;
    int requested_before;
    int early_latency;
    int waited;
    early_latency = 600;
    core_reset_quiet();
    play_drained(SEGMENT_VICTIM_WARM);
    clear_counters();
    done_before      = lines_done;
    requested_before = lines_requested;
    scripted_latency.push_back(early_latency);
    scripted_latency.push_back(3 * early_latency);
    start_segment(SEGMENT_VICTIMS);
    wait_cycles(150);
    if (lines_requested - requested_before != 2)
      report_error($sformatf("victims short: %0d lines requested with every line pinned, expected the two filling lines",
                             lines_requested - requested_before));
    expect_counting(REG_STALL_MISSQ, "victims short: STALL_MISSQ of a quad held for a victim");
    reg_expect(REG_LINE_MISSES, 32'd2, "victims short: LINE_MISSES with every line pinned");
    if (lines_done != done_before)
      report_error("victims short: the early line returned before the checks were made");

    // Early line back
    waited = 0;
    while (lines_done == done_before && waited < 4 * early_latency) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(60);
    if (lines_requested - requested_before != 3 || lines_done - done_before != 1)
      report_error($sformatf("victims short: %0d lines requested and %0d returned 60 cycles after the early line, expected the new line requested while the late line is owed",
                             lines_requested - requested_before, lines_done - done_before));
    wait_sent();
    wait_drained();
    reg_expect_range(REG_STALL_MISSQ, early_latency - 150, early_latency,
                     "victims short: STALL_MISSQ until the early line's waiter released its pin");
    reg_expect(REG_LINE_MISSES, 32'd3, "victims short: LINE_MISSES");
    reg_expect(REG_LINE_HITS, 32'd124, "victims short: LINE_HITS of 62 quads on a filling and a resident line");
    reg_expect(REG_STALL_ROB, 32'h0, "victims short: STALL_ROB");
    check_counters("victims short");
  endtask

  // ---------------------------------------------------------------------------
  // Replays one at a time, on either side of the head
  // ---------------------------------------------------------------------------

  // A line whose beat 7 is taken at edge e completes at e + 2, and its only
  // waiter is picked at e + 3 and taken by P at e + 4, the edge at which a
  // hit enters P. An n-pass waiter at the head then leaves at e + 8 + n, and
  // each pass held for a fill write adds one edge.
  localparam int REPLAY_LEAVE_EDGES = 8;

  // 128 quads in a row, each on a new line of its own. Lines complete at
  // least eight cycles apart, so each waiter is the only ready entry when it
  // is picked, and the head is at its slot or behind it.
  task automatic directed_replay_at_head();
    int     first;
    int     first_line;
    int     index;
    longint done;
    longint delay;
    longint bound;
    longint worst;
    first      = segment_first[SEGMENT_AT_HEAD];
    first_line = lines_done;
    clear_counters();
    play_drained(SEGMENT_AT_HEAD);
    if (lines_done - first_line != ROB_SLOTS)
      fatal_error($sformatf("replays at the head: %0d lines returned for %0d quads on a new line each",
                            lines_done - first_line, ROB_SLOTS));
    worst = -1;
    for (int k = 0; k < ROB_SLOTS; k++) begin
      index = first + k;
      done  = line_done_edge[first_line + k];
      delay = retire_edge[index] - done;
      bound = REPLAY_LEAVE_EDGES + 2 * quad_passes(index);
      if (accept_edge[index] >= done)
        report_error($sformatf("replays at the head: quad %0d was taken after its line's beat 7, so it never waited", index));
      else if (delay > bound)
        report_error($sformatf("replays at the head: quad %0d left %0d cycles after its line's beat 7, more than %0d",
                               index, delay, bound));
      if (delay > worst)
        worst = delay;
    end
    $display("replays at the head: %0d waiters, each alone, the slowest left %0d cycles after its line's beat 7",
             ROB_SLOTS, worst);
    reg_expect(REG_LINE_MISSES, 32'(ROB_SLOTS), "replays at the head: LINE_MISSES of a new line each");
    check_counters("replays at the head");
  endtask

  // After a reset 124 quads move the head to slot 124. With the output held,
  // three hits fill the output queue and stop the head at slot 127, and 128
  // two-pass quads, each on a new line of its own, take slots 127 and 0 to
  // 126. Lines return 108 cycles apart, so every slot below the head in turn
  // holds the only ready waiter. Nothing leaves while the output is held, so
  // STALL_BANK, which counts each waiter's second pass, shows the replays: it
  // is read once after each line and must count exactly the waiters whose
  // lines are back. The second pass of a waiter whose beat 7 is taken at
  // edge e is issued in the cycle that ends at e + 6 and counted at e + 7.
  localparam int REPLAY_COUNT_EDGES = 8;
  localparam int REPLAY_LINE_GAP    = 100;

  task automatic directed_replay_below_head();
    int          first;
    int          first_line;
    int          returned;
    int          settled;
    int          count;
    longint      done;
    longint      from;
    longint      opened;
    longint      last;
    logic [31:0] seen;

    // Head to slot 124, then to 127 behind the held output
    core_reset_quiet();
    play_drained(SEGMENT_HEAD_MOVE);
    clear_counters();
    first      = segment_first[SEGMENT_BELOW_HEAD];
    count      = segment_end[SEGMENT_BELOW_HEAD] - first;
    first_line = lines_done;
    line_gap   = REPLAY_LINE_GAP;
    tex_hold_until = cycle + HOLD_FOREVER;
    start_segment(SEGMENT_BELOW_HEAD);

    // One count read after each line
    for (int k = 0; k < ROB_SLOTS; k++) begin
      while (lines_done - first_line <= k)
        @(posedge clk);
      done = line_done_edge[first_line + k];
      while (cycle < done + REPLAY_COUNT_EDGES)
        @(posedge clk);
      from = cycle;
      reg_read_word(REG_STALL_BANK, seen);
      returned = lines_done - first_line;
      settled  = 0;
      for (int j = 0; j < returned; j++) begin
        if (line_done_edge[first_line + j] + REPLAY_COUNT_EDGES <= from)
          settled++;
      end
      if ($isunknown(seen) || int'(seen) < settled || int'(seen) > returned)
        report_error($sformatf("replays below the head: STALL_BANK %0d after line %0d, expected the %0d to %0d waiters whose lines were back",
                               seen, k, settled, returned));
      if (settled != k + 1 || returned != k + 1)
        report_error($sformatf("replays below the head: the count read after line %0d saw lines %0d to %0d back, not that line alone",
                               k, settled, returned));
    end

    // Output open: every quad is complete and leaves one a cycle
    line_gap       = 0;
    opened         = cycle;
    tex_hold_until = 0;
    wait_drained();
    last = -1;
    for (int i = first; i < first + count; i++) begin
      if (retire_edge[i] > last)
        last = retire_edge[i];
    end
    $display("replays below the head: %0d waiters, each alone, and %0d quads left %0d cycles after the output opened",
             ROB_SLOTS, count, last - opened);
    if (last - opened > longint'(count + OUTPUT_ENTRIES))
      report_error($sformatf("replays below the head: %0d quads took %0d cycles to leave once the output opened, more than %0d",
                             count, last - opened, count + OUTPUT_ENTRIES));
    reg_expect(REG_STALL_BANK, 32'(ROB_SLOTS), "replays below the head: STALL_BANK of one second pass a waiter");
    check_counters("replays below the head");
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-random victims
  // ---------------------------------------------------------------------------

  // With all 64 lines resident, each round misses a new line X, then a new
  // line Y, then names X again, one quad at a time, so every line is free
  // when Y is looked up. Y takes the first free line at the LFSR's start
  // position in the group that the LFSR puts first, which is X's line once
  // in 64 draws. These quads are not timed, so the bench does not know the
  // LFSR's phase here (the replacement case's timed stream checks the
  // sequence), but over 32 rounds a free-running LFSR evicts X more than 8
  // times with a chance below 1e-8, and the result is the same in every run
  // of a given design. Victims that always start at position 0 of group 0
  // take X's line in every round.
  task automatic directed_random_victims();
    int requested;
    int evicted;
    core_reset_quiet();
    play_drained(SEGMENT_RANDOM_WARM);
    reg_write_word(REG_POLICY, 32'h1);
    clear_counters();
    latency_min = 20;
    latency_max = 20;
    requested   = lines_requested;
    play_drained(SEGMENT_RANDOM_ROUNDS);
    latency_min = 100;
    latency_max = 100;
    evicted = lines_requested - requested - 2 * VICTIM_ROUNDS;
    $display("random victims: X evicted by Y in %0d of %0d rounds", evicted, VICTIM_ROUNDS);
    if (evicted < 0 || evicted > VICTIM_ROUNDS / 4)
      report_error($sformatf("random victims: X evicted by Y in %0d of %0d rounds, expected at most %0d",
                             evicted, VICTIM_ROUNDS, VICTIM_ROUNDS / 4));
    reg_expect(REG_LINE_MISSES, 32'(2 * VICTIM_ROUNDS + evicted), "random victims: LINE_MISSES");
    reg_expect(REG_LINE_HITS, 32'(VICTIM_ROUNDS - evicted), "random victims: LINE_HITS of X named again");
    check_counters("random victims");
    reg_write_word(REG_POLICY, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // directed: review findings and model counterexamples
  // ---------------------------------------------------------------------------

  task automatic test_directed();
    load_case("directed");
    power_up(1'b0);

    // Lines that no select names
    play_drained(0);

    // Victim candidate on the quad's own hit line
    play_drained(1);
    play_drained(2);
    play_drained(3);
    play_drained(4);
    reg_write_word(REG_POLICY, 32'h1);
    play_drained(5);
    play_drained(6);
    reg_write_word(REG_POLICY, 32'h0);

    // Two quads on one new line with the miss queue one line short of full:
    // the fillers and the shared line miss once each, and the two later
    // quads name only the filling line, so they pass without room and hit
    for (int segment = 7; segment <= 19; segment++) begin
      clear_counters();
      play_drained(segment);
      reg_expect(REG_LINE_MISSES, 32'(segment - 4 + 1), "LINE_MISSES of fillers and one shared new line");
      reg_expect(REG_LINE_HITS, 32'd2, "LINE_HITS of two more quads on the shared line");
    end

    // Two-line misses against a held miss port
    miss_hold_until = cycle + 400;
    play_drained(20);

    // Full buffer with the output held
    play_drained(21);
    tex_hold_after_accept = 500;
    play(22);
    wait (cycle > tex_hold_until);
    tex_ready_share = 128;
    wait_drained();
    tex_ready_share = 256;

    // Head merge after a full output queue, for slots of two to four passes
    for (int segment = 23; segment < 23 + 3 * 17; segment++) begin
      tex_hold_after_accept = (segment - 23) % 17;
      play_drained(segment);
    end

    // Wait-store push in the cycle its line completes
    latency_min = 40;
    latency_max = 40;
    for (int segment = 74; segment < 102; segment++)
      play_drained(segment);
    latency_min = 100;
    latency_max = 100;

    // Head merge against a read in flight
    for (int segment = 102; segment < 119; segment++) begin
      tex_hold_after_accept = 20;
      play_drained(segment);
    end
    check_counters("directed");

    // Own hit line as the next victim, from reset
    core_reset_quiet();
    play_drained(119);
    clear_counters();
    play_drained(120);
    reg_expect(REG_LINE_HITS, 32'd1, "LINE_HITS of a quad hitting the next victim candidate");
    reg_expect(REG_LINE_MISSES, 32'd1, "LINE_MISSES of a quad hitting the next victim candidate");
    check_counters("own hit line as victim candidate");

    // Wait store and line-counted miss queue
    directed_all_slots();
    directed_replay_bursts();
    directed_room();
    directed_victims();
    directed_replay_at_head();
    directed_replay_below_head();
    directed_random_victims();

    // Replacement order under round robin (review row WS-5), from a power-up
    // of its own with its own case. It runs inside this run, since the bench
    // may hold twelve runs at most; +test=replacement runs it alone.
    test_replacement();
  endtask

  // ---------------------------------------------------------------------------
  // replacement: victim order under round robin, counter sum under the
  // pseudo-random policy, and its victims in a stream timed from reset
  // ---------------------------------------------------------------------------

  localparam int SEGMENT_ROUND_ROBIN   = 0;
  localparam int SEGMENT_ROW1_WARM     = 1;
  localparam int SEGMENT_ROW1          = 2;
  localparam int SEGMENT_ROW2_WARM     = 3;
  localparam int SEGMENT_ROW2          = 4;
  localparam int SEGMENT_PSEUDO_RANDOM = 5;
  localparam int SEGMENT_PINNED_WARM   = 6;
  localparam int SEGMENT_PINNED        = 7;
  localparam int SEGMENT_TWO_WARM      = 8;
  localparam int SEGMENT_TWO_PINNED    = 9;
  localparam int SEGMENT_TIMED_RANDOM  = 10;
  localparam int PINNED_LATENCY        = 300;
  localparam int REPLACEMENT_LATENCY   = 10;
  localparam int TAG_LINES             = 64;

  // rst_n low for four reg_clk cycles, as the interface requires
  localparam int REPLACEMENT_RESET_CYCLES = 45;

  // The case gives every quad of a predicted segment the lines that it must
  // request. A quad that requests a line it was not given is reported at the
  // request, and one that leaves a given line unrequested here.
  task automatic check_predictions(input int segment, input string what);
    int first;
    int last;
    int misses;
    first  = segment_first[segment];
    last   = segment_end[segment];
    misses = 0;
    for (int i = first; i < last; i++) begin
      if (!quad_predicted(i))
        fatal_error($sformatf("%s: quad %0d carries no victim-rule prediction", what, i));
      if (accept_edge[i] < 0 || retire_edge[i] < 0)
        fatal_error($sformatf("%s: quad %0d never returned", what, i));
      if ((quad_drain(i) || quad_timed(i)) && i > first && accept_edge[i] <= retire_edge[i - 1])
        fatal_error($sformatf("%s: quad %0d was taken before quad %0d left, so it was not alone", what, i, i - 1));
      if (predicted_requests[i] < quad_predicted_misses(i))
        report_error($sformatf("%s: quad %0d made %0d miss requests, the victim rule predicts %0d, the first missing for line %h",
                               what, i, predicted_requests[i], quad_predicted_misses(i),
                               quad_predicted_line(i, predicted_requests[i])));
      misses = misses + quad_predicted_misses(i);
    end
    $display("%s: %0d quads, %0d lines predicted to miss", what, last - first, misses);
  endtask

  task automatic replacement_segment(input int segment, input string what);
    clear_counters();
    play_drained(segment);
    check_predictions(segment, what);
    check_predicted_counters(what);
  endtask

  task automatic check_predicted_counters(input string what);
    reg_expect(REG_LINE_MISSES, 32'(predicted_misses_since_clear), {what, ": LINE_MISSES against the victim rule"});
    reg_expect(REG_LINE_HITS, 32'(named_since_clear - predicted_misses_since_clear),
               {what, ": LINE_HITS against the victim rule"});
    check_counters(what);
  endtask

  task automatic test_replacement();
    int requested;
    load_case("replacement");
    power_up(1'b0);
    latency_min = REPLACEMENT_LATENCY;
    latency_max = REPLACEMENT_LATENCY;

    // One quad at a time from reset, 512 lines allocated, about eight rounds
    // of every group's pointer
    replacement_segment(SEGMENT_ROUND_ROBIN, "round-robin stream");

    // 65th line with the quad on slot 0 alone. The probes that follow show
    // the table's slots 1, then 2, 3, 0 and 5 as hits and misses.
    core_reset_quiet(REPLACEMENT_RESET_CYCLES);
    replacement_segment(SEGMENT_ROW1_WARM, "first table row, 64 lines from reset");
    replacement_segment(SEGMENT_ROW1, "first table row, quad on slot 0 alone");

    // 65th line right behind a quad that also hit slot 0: slot 4, then 1, 2,
    // 3 and 8
    core_reset_quiet(REPLACEMENT_RESET_CYCLES);
    replacement_segment(SEGMENT_ROW2_WARM, "second table row, 64 lines from reset");
    replacement_segment(SEGMENT_ROW2, "second table row, quad behind a hit on slot 0");
    if (accept_edge[segment_first[SEGMENT_ROW2] + 1] != accept_edge[segment_first[SEGMENT_ROW2]] + 1)
      report_error($sformatf("second table row: the two quads on slot 0 were taken at edges %0d and %0d, not back to back",
                             accept_edge[segment_first[SEGMENT_ROW2]], accept_edge[segment_first[SEGMENT_ROW2] + 1]));

    // Pseudo-random: the sum alone is fixed
    reg_write_word(REG_POLICY, 32'h1);
    reg_expect(REG_POLICY, 32'h1, "policy set to pseudo-random");
    clear_counters();
    requested         = lines_requested;
    latency_min       = 10;
    latency_max       = 60;
    request_gap_share = 32;
    tex_ready_share   = 200;
    play_drained(SEGMENT_PSEUDO_RANDOM);
    request_gap_share = 0;
    tex_ready_share   = 256;
    if (lines_requested - requested <= TAG_LINES)
      report_error($sformatf("pseudo-random stream: %0d lines requested, no more than the tag array holds",
                             lines_requested - requested));
    check_counters("pseudo-random stream");
    reg_write_word(REG_POLICY, 32'h0);

    // Every line of group 0 pinned by a quad that waits on one shared line,
    // then quads with two new lines while that line is owed, so that the
    // group order meets the pinned group from each side; probes one at a
    // time follow (mutation review). The fills come late enough that the
    // shared line is still owed when the last quad with two new lines is
    // looked up.
    core_reset_quiet(REPLACEMENT_RESET_CYCLES);
    latency_min = REPLACEMENT_LATENCY;
    latency_max = REPLACEMENT_LATENCY;
    replacement_segment(SEGMENT_PINNED_WARM, "pinned group, 64 lines from reset");
    latency_min = PINNED_LATENCY;
    latency_max = PINNED_LATENCY;
    replacement_segment(SEGMENT_PINNED, "pinned group between two new lines");

    // Groups 0 and 1 pinned in the same way, and quads with new lines that
    // meet the group order at group 0: with one new line, with one beside a
    // hit on group 2's candidate, so that only the last group in order is
    // usable, and with two (mutation review)
    core_reset_quiet(REPLACEMENT_RESET_CYCLES);
    latency_min = REPLACEMENT_LATENCY;
    latency_max = REPLACEMENT_LATENCY;
    replacement_segment(SEGMENT_TWO_WARM, "two pinned groups, 64 lines from reset");
    latency_min = PINNED_LATENCY;
    latency_max = PINNED_LATENCY;
    replacement_segment(SEGMENT_TWO_PINNED, "two pinned groups, new lines from group 0");
    latency_min = REPLACEMENT_LATENCY;
    latency_max = REPLACEMENT_LATENCY;

    // Pseudo-random policy from reset, every quad alone and taken at the edge
    // after the release that the case gives it, so that its victims follow
    // from the LFSR's phase (mutation review). The counters read 0 after the
    // reset, and the first quad leaves 251 edges for the POLICY write.
    core_reset_quiet(REPLACEMENT_RESET_CYCLES);
    reg_write_word(REG_POLICY, 32'h1);
    play_drained(SEGMENT_TIMED_RANDOM);
    check_predictions(SEGMENT_TIMED_RANDOM, "pseudo-random victims timed from reset");
    check_predicted_counters("pseudo-random victims timed from reset");
    reg_expect(REG_POLICY, 32'h1, "POLICY after the timed pseudo-random stream");
    reg_write_word(REG_POLICY, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic wait_for(input string what, input int limit, output bit reached);
    int waited;
    waited  = 0;
    reached = 1'b0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      case (what)
        "mid_line":    reached = owed_count >= 2 && owed_beat >= 2 && owed_beat <= 5;
        "held_ports":  reached = held_texel && held_miss;
        "held_output": reached = held_texel;
        default:       reached = 1'b1;
      endcase
      if (reached)
        break;
    end
  endtask

  // Segments after the four mid-traffic resets
  localparam int  SEGMENT_SCAN_BEFORE  = 8;
  localparam int  SEGMENT_SCAN         = 9;
  localparam int  SEGMENT_SCAN_AFTER   = 10;
  localparam int  SEGMENT_PASSES_WARM  = 11;
  localparam int  SEGMENT_PASSES       = 12;
  localparam int  SEGMENT_PASSES_AFTER = 13;
  localparam int  SEGMENT_STORE_FIRST  = 14;
  localparam int  STORE_ROUNDS         = 15;
  localparam int  STORE_HOLD           = 24;
  localparam real SHIFT_PERIOD_NS      = 10.0;

  // Shortest resets that cover four reg_clk cycles, in clk cycles of each mode
  localparam int  SCAN_RESET_CYCLES    = 6;
  localparam int  FUNC_RESET_CYCLES    = 45;

  // The new period takes effect at the next falling edge. It is set a
  // quarter cycle after a rising edge, so that the cycle loop's drive and
  // sample still fall inside the current cycle.
  task automatic set_clock_period(input real value);
    @(posedge clk);
    #(period_ns * 0.25);
    period_ns = value;
  endtask

  task automatic release_core_reset(input int next_segment);
    @(posedge clk);
    #(period_ns * 0.6);
    start_segment(next_segment);
    rst_n = 1'b1;
    reg_accesses_since_reset = 0;
  endtask

  // Scan capture (scan_mode high, scan_en low) at the shift frequency. The
  // mode changes only while rst_n is low, and the core reset follows the pin.
  task automatic scan_capture_resets();
    real functional_period;
    bit  seen;
    functional_period = period_ns;
    latency_min       = 20;
    latency_max       = 150;
    tex_ready_share   = 200;
    miss_ready_share  = 200;

    // Into scan capture through a reset in functional traffic
    start_segment(SEGMENT_SCAN_BEFORE);
    wait_cycles(200);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b0;
    source_end = source_next;
    wait_cycles(2);
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    set_clock_period(SHIFT_PERIOD_NS);
    wait_cycles(SCAN_RESET_CYCLES);

    // Release: no synchronizer stages, so req_ready is high by the second edge
    release_core_reset(SEGMENT_SCAN);
    seen = 1'b0;
    for (int edge_count = 1; edge_count <= 2 && !seen; edge_count++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      seen = req_ready === 1'b1;
    end
    if (!seen)
      report_error("req_ready still low at the second edge after rst_n rose in scan_mode");

    // Reset in scan capture traffic: the handshake outputs fall at once
    wait_cycles(150);
    if (queue_count == 0)
      fatal_error("no quad outstanding ahead of the reset in scan capture");
    $display("reset in scan capture at cycle %0d with %0d quads outstanding, %0d lines owed",
             cycle, queue_count, owed_count);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b0;
    source_end = source_next;
    #(period_ns * 0.05);
    if ({req_ready, fill_ready, tex_valid, miss_valid} !== 4'b0000)
      report_error($sformatf("rst_n fell in scan_mode, yet req_ready %b fill_ready %b tex_valid %b miss_valid %b",
                             req_ready, fill_ready, tex_valid, miss_valid));

    // Back to functional mode within the reset, then exact traffic
    wait_cycles(SCAN_RESET_CYCLES);
    scan_mode = 1'b0;
    set_clock_period(functional_period);
    wait_cycles(FUNC_RESET_CYCLES);
    release_core_reset(SEGMENT_SCAN_AFTER);
    wait_drained();
    check_counters("after a reset in scan capture");
  endtask

  // Pass planning issues one pass a cycle, so twelve eight-pass hits keep it
  // busy for 96 cycles from the third edge after the first is taken. The
  // reset falls 30 cycles in, while a quad there still has passes left.
  task automatic many_pass_reset();
    int first;
    latency_min      = 20;
    latency_max      = 20;
    tex_ready_share  = 256;
    miss_ready_share = 256;
    play_drained(SEGMENT_PASSES_WARM);
    first = segment_first[SEGMENT_PASSES];
    start_segment(SEGMENT_PASSES);
    while (accept_edge[first] < 0)
      @(posedge clk);
    wait_cycles(29);
    if (queue_count < 4)
      fatal_error($sformatf("eight-pass quads: %0d outstanding at the reset, expected a full pipeline", queue_count));
    $display("reset at cycle %0d with %0d eight-pass quads outstanding", cycle, queue_count);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b0;
    source_end = source_next;
    wait_cycles(FUNC_RESET_CYCLES);
    release_core_reset(SEGMENT_PASSES_AFTER);
    wait_drained();
    check_counters("after a reset with eight-pass quads in flight");
  endtask

  // The request store behind the miss port register holds 15 lines. Each
  // round fills it with the miss port held: eight quads allocate 16 lines,
  // one in the port register and 15 in the store, and a ninth waits at
  // lookup for room while the store stays full. A round allocates 17 lines,
  // so the 15 rounds leave the store full at each of its 15 positions.
  task automatic request_store_rounds();
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    latency_min      = 12;
    latency_max      = 12;
    tex_ready_share  = 256;
    miss_ready_share = 256;
    fill_gap_share   = 0;
    reg_read_word(REG_STALL_MISSQ, stalls_before);
    for (int round = 0; round < STORE_ROUNDS; round++) begin
      miss_hold_until = cycle + HOLD_FOREVER;
      start_segment(SEGMENT_STORE_FIRST + round);
      wait_sent();
      wait_cycles(STORE_HOLD);
      if (!held_miss || owed_count != 0)
        report_error($sformatf("request store round %0d: miss request held %b with %0d lines owed, expected a held request and none owed",
                               round, held_miss, owed_count));
      miss_hold_until = 0;
      wait_drained();
    end
    reg_read_word(REG_STALL_MISSQ, stalls_after);
    if ($isunknown(stalls_after) || longint'(stalls_after - stalls_before) < longint'(STORE_ROUNDS * STORE_HOLD))
      report_error($sformatf("request store rounds: STALL_MISSQ rose by %0d, expected at least %0d for quads held for room",
                             stalls_after - stalls_before, STORE_ROUNDS * STORE_HOLD));
    check_counters("after the request store rounds");
  endtask

  // rst_n falls from before edge 2 of an access to after edge 5, counted from
  // the edge that samples reg_req high. The step is not a whole number of clk
  // periods, so the fall also moves across the clk cycle.
  localparam real CUT_FIRST_NS = 12.0;
  localparam real CUT_STEP_NS  = 1.3;
  localparam int  CUT_POINTS   = 31;

  bit          cut_done;
  bit          cut_acknowledged;
  logic [31:0] cut_data;

  // rst_n falls `delay` ns after reg_req rises and is held for five reg_clk
  // cycles. cut_acknowledged tells whether reg_ack was high as it fell.
  task automatic access_cut_by_reset(input bit write, input logic [5:0] address, input logic [31:0] data,
                                     input real delay);
    cut_done = 1'b0;
    fork
      begin
        reg_access(write, address, data, cut_data);
        cut_done = 1'b1;
      end
    join_none
    @(posedge reg_req);
    #(delay);
    rst_n            = 1'b0;
    source_end       = source_next;
    cut_acknowledged = reg_ack === 1'b1;
    #(5 * 2 * REG_HALF_NS);
    rst_n = 1'b1;
    reg_accesses_since_reset = 0;
    wait (cut_done);
  endtask

  function automatic string cut_moment(input real delay);
    if (cut_acknowledged)
      return $sformatf("rst_n %0.1f ns after reg_req rose, with reg_ack high", delay);
    return $sformatf("rst_n %0.1f ns after reg_req rose, with reg_ack low", delay);
  endfunction

  // An access already acknowledged is complete, and the reset then clears
  // what it wrote. Any other is performed after the reset.
  task automatic access_reset_sweep();
    real         delay;
    logic [31:0] count;
    logic [31:0] wanted;
    string       at;
    int          complete_at_fall;
    int          failed_points;
    int          errors_before;
    complete_at_fall = 0;
    failed_points    = 0;
    for (int point = 0; point < CUT_POINTS; point++) begin
      delay         = CUT_FIRST_NS + CUT_STEP_NS * point;
      errors_before = errors;

      // Write of POLICY = 1
      access_cut_by_reset(1'b1, REG_POLICY, 32'h1, delay);
      at = cut_moment(delay);
      reg_expect(REG_POLICY, cut_acknowledged ? 32'h0 : 32'h1, {"POLICY after a write of 1 cut by ", at});

      // Read of LINE_MISSES holding a count
      count = 32'(8 + point);
      reg_write_word(REG_LINE_MISSES, count);
      access_cut_by_reset(1'b0, REG_LINE_MISSES, 32'h0, delay);
      at = cut_moment(delay);
      wanted = cut_acknowledged ? count : 32'h0;
      if (cut_data !== wanted)
        report_error($sformatf("read of LINE_MISSES holding %0d cut by %s: returned %0d, expected %0d",
                               count, at, cut_data, wanted));
      complete_at_fall += int'(cut_acknowledged);
      failed_points    += int'(errors > errors_before);
    end
    $display("accesses cut by rst_n: %0d of %0d reads with reg_ack high as rst_n fell, %0d of %0d points failing",
             complete_at_fall, CUT_POINTS, failed_points, CUT_POINTS);
  endtask

  // Scan shift with every functional and register input at random. The
  // session starts and ends in a core reset, and ends with reg_rst_n low
  // together with rst_n, as the register master shares it.
  localparam int SHIFT_CYCLES = 400;

  task automatic scan_shift_session();
    real         functional_period;
    logic [31:0] config_word;
    functional_period = period_ns;

    // Into shift through a core reset
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b0;
    source_end = source_next;
    wait_cycles(2);
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    set_clock_period(SHIFT_PERIOD_NS);
    wait_cycles(SCAN_RESET_CYCLES);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b1;
    scan_shift = 1'b1;
    wait_cycles(SHIFT_CYCLES);

    // Both resets, and back to functional mode within them
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    scan_shift = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_in    = '0;
    wait_cycles(SCAN_RESET_CYCLES);
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    set_clock_period(functional_period);
    wait_cycles(FUNC_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    reg_accesses_since_reset = 0;

    // Registers from reset
    reg_expect(REG_POLICY, 32'h0, "POLICY after a scan shift session");
    for (int address = 1; address <= 6; address++)
      reg_expect(6'(address), 32'h0, "counter after a scan shift session");
    reg_read_word(REG_CONFIG, config_word);
    if (config_word[23:0] !== {8'h80, 8'd64, 8'(tl1_pkg::MISS_DEPTH)})
      report_error($sformatf("CONFIG after a scan shift session: expected %h in bits 23:0, seen %h",
                             {8'h80, 8'd64, 8'(tl1_pkg::MISS_DEPTH)}, config_word));
    reg_write_word(REG_POLICY, 32'h1);
    reg_expect(REG_POLICY, 32'h1, "POLICY written after a scan shift session");
    for (int address = 1; address <= 6; address++) begin
      reg_write_word(6'(address), 32'h6C39_9C63 ^ 32'(address));
      reg_expect(6'(address), 32'h6C39_9C63 ^ 32'(address), "counter written after a scan shift session");
    end
    reg_write_word(REG_POLICY, 32'h0);
    clear_counters();

    // Traffic
    play_drained(SEGMENT_SCAN_AFTER);
    check_counters("traffic after a scan shift session");
  endtask

  task automatic test_core_reset();
    bit reached;
    load_case("core_reset");
    power_up(1'b0);

    // Mid-line with two lines owed, then the same lines first after reset
    start_segment(0);
    wait_for("mid_line", 2000, reached);
    if (!reached)
      fatal_error("two owed lines in mid-fill never seen");
    $display("reset at cycle %0d with %0d lines owed, %0d beats of the first taken", cycle, owed_count, owed_beat);
    core_reset_held(0.6, 0.6, 1);
    wait_drained();
    check_counters("after a reset in mid-line");

    // Random traffic cut between edges
    latency_min      = 20;
    latency_max      = 150;
    tex_ready_share  = 200;
    miss_ready_share = 200;
    start_segment(2);
    wait_cycles(300);
    core_reset_held(0.6, 0.6, 3);
    wait_drained();
    check_counters("after a reset in mid-traffic");

    // Both outputs held at the reset
    start_segment(4);
    wait_cycles(100);
    tex_hold_until  = cycle + 100000;
    miss_hold_until = cycle + 100000;
    wait_for("held_ports", 3000, reached);
    $display("reset at cycle %0d: output held %b, miss request held %b, %0d quads outstanding",
             cycle, held_texel, held_miss, queue_count);
    if (!reached)
      wait_for("held_output", 3000, reached);
    if (!reached)
      fatal_error("held output never seen before the reset");
    core_reset_held(0.55, 0.7, 5);
    tex_hold_until  = 0;
    miss_hold_until = 0;
    wait_drained();
    check_counters("after a reset with both outputs held");

    // Asserted just ahead of an edge, released early in a cycle
    start_segment(6);
    wait_cycles(150);
    core_reset_held(0.9, 0.3, 7);
    wait_drained();
    check_counters("after a reset ahead of an edge");

    scan_capture_resets();
    many_pass_reset();
    request_store_rounds();

    // Register accesses cut by a core reset, then a scan shift session
    access_reset_sweep();
    scan_shift_session();
  endtask

  // ---------------------------------------------------------------------------
  // regport: registers, counters and resets of either domain
  // ---------------------------------------------------------------------------

  always @(posedge reg_ack)
    reg_accesses_since_reset = reg_accesses_since_reset + 1;

  // Accesses run in the background share these, because a forked process
  // should not reach the locals of the task that started it.
  bit          background_done;
  logic [31:0] background_data;

  task automatic reg_parity(input bit odd);
    logic [31:0] ignored;
    if ((reg_accesses_since_reset % 2 == 1) != odd)
      reg_read_word(REG_POLICY, ignored);
  endtask

  // Writes, then reads of what they left, back to back from a prompt master
  task automatic prompt_writes_and_reads();
    @(negedge reg_clk);
    for (int address = 1; address <= 6; address++)
      reg_prompt_write(6'(address), 32'h3C5A_0000 + 32'h1111 * 32'(address));
    reg_prompt_write(REG_POLICY, 32'h1);
    for (int address = 1; address <= 6; address++)
      reg_prompt_expect(6'(address), 32'h3C5A_0000 + 32'h1111 * 32'(address), "counter written by a prompt master");
    reg_prompt_expect(REG_POLICY, 32'h1, "POLICY written by a prompt master");
    for (int address = 1; address <= 6; address++) begin
      reg_prompt_write(6'(address), ~(32'h0F0F_0000 + 32'(address)));
      reg_prompt_expect(6'(address), ~(32'h0F0F_0000 + 32'(address)), "counter read right after a prompt write");
    end
    reg_prompt_write(REG_POLICY, 32'hFFFF_FFFE);
    reg_prompt_expect(REG_POLICY, 32'h0, "POLICY read right after a prompt write");
    reg_prompt_expect(REG_CONFIG, {8'h00, 8'h80, 8'd64, 8'(tl1_pkg::MISS_DEPTH)}, "CONFIG read by a prompt master");
  endtask

  task automatic test_regport();
    logic [31:0] config_word;
    logic [31:0] seen;
    longint      hold_cycles;
    load_case("regport");
    power_up(1'b0);
    reg_accesses_since_reset = 0;

    // Reset values read by a prompt master, from the first access on
    @(negedge reg_clk);
    reg_prompt_expect(REG_POLICY, 32'h0, "POLICY after reset, read by a prompt master");
    for (int address = 1; address <= 6; address++)
      reg_prompt_expect(6'(address), 32'h0, "counter after reset, read by a prompt master");

    // Reset values
    reg_expect(REG_POLICY, 32'h0, "POLICY after reset");
    for (int address = 1; address <= 6; address++)
      reg_expect(6'(address), 32'h0, "counter after reset");
    reg_read_word(REG_CONFIG, config_word);
    if (config_word[23:0] !== {8'h80, 8'd64, 8'(tl1_pkg::MISS_DEPTH)})
      report_error($sformatf("CONFIG expected %h in bits 23:0, seen %h",
                             {8'h80, 8'd64, 8'(tl1_pkg::MISS_DEPTH)}, config_word));

    // Read and write
    for (int address = 1; address <= 6; address++) begin
      reg_write_word(6'(address), 32'hFFFF_FFFF);
      reg_expect(6'(address), 32'hFFFF_FFFF, "counter written with ones");
      reg_write_word(6'(address), 32'hA5C3_5A3C ^ 32'(address));
      reg_expect(6'(address), 32'hA5C3_5A3C ^ 32'(address), "counter written with a pattern");
    end
    reg_write_word(REG_POLICY, 32'hFFFF_FFFF);
    reg_expect(REG_POLICY, 32'h1, "POLICY written with ones");
    reg_write_word(REG_POLICY, 32'hFFFF_FFFE);
    reg_expect(REG_POLICY, 32'h0, "POLICY written with bit 0 clear");
    reg_write_word(REG_CONFIG, ~config_word);
    reg_expect(REG_CONFIG, config_word, "CONFIG after a write");
    for (int k = 0; k < 4; k++) begin
      logic [5:0] address;
      address = (k == 0) ? 6'h08 : (k == 1) ? 6'h15 : (k == 2) ? 6'h2A : 6'h3F;
      reg_write_word(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, "unused address");
    end
    for (int address = 1; address <= 6; address++)
      reg_expect(6'(address), 32'hA5C3_5A3C ^ 32'(address), "counter after writes to unused addresses");
    prompt_writes_and_reads();

    // Core reset alone after an odd count of accesses
    reg_write_word(REG_POLICY, 32'h1);
    reg_parity(1'b1);
    core_reset_quiet();
    reg_expect(REG_POLICY, 32'h0, "first access after a core reset that followed an odd count");
    play_drained(4);
    check_counters("traffic after the odd-count reset");

    // Core reset alone after an even count of accesses
    reg_write_word(REG_LINE_HITS, 32'h5);
    reg_expect(REG_LINE_HITS, 32'h5, "LINE_HITS written");
    reg_parity(1'b0);
    core_reset_quiet();
    reg_expect(REG_LINE_HITS, 32'h0, "first access after a core reset that followed an even count");
    reg_write_word(REG_POLICY, 32'h1);
    reg_expect(REG_POLICY, 32'h1, "POLICY after the even-count reset");
    play_drained(5);
    check_counters("traffic after the even-count reset");

    // Write during a core reset, performed after it
    background_done = 1'b0;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b0;
    fork
      begin
        reg_write_word(REG_LINE_MISSES, 32'h1234);
        background_done = 1'b1;
      end
    join_none
    repeat (40) @(posedge reg_clk);
    if (background_done)
      report_error("register write acknowledged during a core reset");
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    wait (background_done);
    reg_expect(REG_LINE_MISSES, 32'h1234, "write made during a core reset");

    // Read during a core reset returns the value after it
    reg_write_word(REG_POLICY, 32'h1);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b0;
    background_done = 1'b0;
    fork
      begin
        reg_read_word(REG_POLICY, background_data);
        background_done = 1'b1;
      end
    join_none
    repeat (30) @(posedge reg_clk);
    if (background_done)
      report_error("register read acknowledged during a core reset");
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    wait (background_done);
    if (background_data !== 32'h0)
      report_error($sformatf("read made during a core reset returned POLICY %h, expected 0", background_data));

    // reg_rst_n alone keeps the core registers
    reg_write_word(REG_POLICY, 32'h1);
    reg_write_word(REG_LINE_HITS, 32'hABCD);
    @(negedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_expect(REG_POLICY, 32'h1, "first access after reg_rst_n alone");
    reg_expect(REG_LINE_HITS, 32'hABCD, "LINE_HITS after reg_rst_n alone");

    // reg_rst_n in mid-access
    reg_write_word(REG_STALL_BANK, 32'h7);
    background_done = 1'b0;
    fork
      begin
        reg_write_word(REG_STALL_BANK, 32'h55);
        background_done = 1'b1;
      end
    join_none
    repeat (2) @(negedge reg_clk);
    #2.2;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (background_done);
    reg_read_word(REG_STALL_BANK, seen);
    if (seen !== 32'h7 && seen !== 32'h55)
      report_error($sformatf("STALL_BANK after a write cut by reg_rst_n is %h, expected 7 or 55", seen));
    reg_expect(REG_POLICY, 32'h1, "access after a cut access");
    clear_counters();
    play_drained(6);
    check_counters("traffic after reg_rst_n");

    // Known hits and misses on a fresh tag array
    core_reset_quiet();
    play_drained(0);
    reg_expect(REG_LINE_MISSES, 32'd16, "LINE_MISSES of eight pairs of new lines");
    reg_expect(REG_LINE_HITS, 32'd48, "LINE_HITS of three more quads on each pair");
    check_counters("known hits and misses");

    // Multi-pass hits, no fills
    clear_counters();
    play_drained(1);
    reg_expect(REG_STALL_BANK, 32'(extra_passes_since_clear), "STALL_BANK of multi-pass hits");
    reg_expect(REG_LINE_MISSES, 32'h0, "LINE_MISSES of hits");
    reg_expect(REG_STALL_ROB, 32'h0, "STALL_ROB with the output open");
    reg_expect(REG_STALL_MISSQ, 32'h0, "STALL_MISSQ of hits");
    check_counters("multi-pass hits");

    // Output held until the reorder buffer is full
    clear_counters();
    hold_cycles = 600;
    tex_hold_after_accept = int'(hold_cycles);
    play_drained(2);
    reg_expect_range(REG_STALL_ROB, hold_cycles - 250, hold_cycles - 100, "STALL_ROB with the output held");
    reg_expect(REG_STALL_MISSQ, 32'h0, "STALL_MISSQ of hits with the output held");
    reg_expect(REG_STALL_BANK, 32'h0, "STALL_BANK of one-pass hits");
    check_counters("output held");

    // Misses only
    clear_counters();
    hold_cycles = cycle;
    play_drained(3);
    hold_cycles = cycle - hold_cycles;
    reg_expect(REG_LINE_MISSES, 32'd80, "LINE_MISSES of forty quads of two new lines");
    reg_expect(REG_LINE_HITS, 32'h0, "LINE_HITS of new lines");
    reg_expect(REG_STALL_ROB, 32'h0, "STALL_ROB of misses");
    reg_expect_range(REG_STALL_MISSQ, 1, hold_cycles, "STALL_MISSQ of misses");
    check_counters("misses");

    // Round robin from reset fills all 64 lines before it replaces one, and
    // then replaces them in slot order from slot 0
    core_reset_quiet();
    play_drained(8);
    play_drained(9);
    reg_expect(REG_LINE_MISSES, 32'd64, "LINE_MISSES of 64 new lines named twice");
    reg_expect(REG_LINE_HITS, 32'd64, "LINE_HITS of 64 new lines named twice");
    play_drained(10);
    play_drained(11);
    reg_expect(REG_LINE_MISSES, 32'd65, "LINE_MISSES after one new line and lines 2 to 63 again");
    reg_expect(REG_LINE_HITS, 32'd126, "LINE_HITS after one new line and lines 2 to 63 again");
    play_drained(12);
    play_drained(13);
    reg_expect(REG_LINE_MISSES, 32'd129, "LINE_MISSES after 64 more new lines named twice");
    reg_expect(REG_LINE_HITS, 32'd190, "LINE_HITS after 64 more new lines named twice");
    check_counters("replacement");

    // A write wins over increments
    clear_counters();
    tex_hold_after_accept = 400;
    start_segment(7);
    wait (tex_hold_after_accept < 0);
    wait_cycles(50);
    reg_write_word(REG_STALL_OUTPUT, 32'h1000_0000);
    wait_sent();
    wait_drained();
    reg_expect_range(REG_STALL_OUTPUT, 32'h1000_0000, 32'h1000_0000 + 400, "STALL_OUTPUT written while counting");
  endtask

  // ---------------------------------------------------------------------------
  // tap: IDCODE, BYPASS and trst_n, with traffic running
  // ---------------------------------------------------------------------------

  task automatic tap_release_into_idle();
    @(negedge tck);
    tms    = 1'b0;
    trst_n = 1'b1;
  endtask

  task automatic tap_sequence();
    logic [12:0] status;
    logic [63:0] ignored;
    logic [3:0]  paused_capture;
    logic        bit_out;

    // trst_n in mid-shift
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 10; i++)
      tap_cycle(1'b0, 1'b1, bit_out);
    #1.3;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    tap_release_into_idle();
    @(posedge tck);
    tap_expect_idcode("IDCODE after trst_n in mid-shift");

    // trst_n pulsed with tck stopped
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tck_running = 1'b0;
    #20;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    #20;
    tck_running = 1'b1;
    tap_move(1'b0);
    tap_expect_idcode("IDCODE after trst_n with tck stopped");

    // Instructions
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    tap_instruction(IR_BYPASS);
    tap_expect_bypass("BYPASS");
    tap_instruction(4'b0000);
    tap_expect_bypass("code 0000");
    tap_instruction(4'b0101);
    tap_expect_bypass("code 0101");
    tap_instruction(4'b1110);
    tap_expect_bypass("code 1110");
    tap_instruction(4'b1010);
    tap_expect_bypass("code 1010");

    // Memory test not started outside mbist_mode
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 13'h0)
      report_error($sformatf("MBIST_STATUS %h in functional mode, expected 0", status));
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h1, ignored);
    #2000;
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 13'h0)
      report_error($sformatf("MBIST_STATUS %h after a start outside mbist_mode, expected 0", status));
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h0, ignored);

    // Shifts paused in mid-register, and scans with nothing shifted
    tap_instruction(IR_IDCODE);
    tap_shift_dr_paused(32, 13, 64'h0, ignored);
    if (ignored[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE read with a pause: expected %h seen %h", IDCODE_VALUE, ignored[31:0]));
    tap_empty_scan(1'b0);
    tap_expect_idcode("IDCODE after an empty data scan");
    tap_instruction(IR_BYPASS);
    for (int split = 1; split <= 4; split++)
      tap_expect_bypass_paused(split, "BYPASS paused");
    tap_shift_ir_paused(IR_BYPASS, paused_capture);
    if (paused_capture !== 4'b0001)
      report_error($sformatf("TAP Capture-IR with a pause shifted out %b, expected 0001", paused_capture));
    tap_expect_bypass("BYPASS loaded with a pause");
    tap_empty_scan(1'b1);
    tap_expect_idcode("IDCODE after an empty instruction scan, which updates the captured 0001");

    // Test-Logic-Reset by TMS selects IDCODE
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("IDCODE after a reset by TMS");
  endtask

  task automatic tap_traffic();
    play_drained(0);
    tex_ready_share = 128;
    play_drained(1);
    tex_ready_share = 256;
  endtask

  task automatic test_tap();
    load_case("tap");
    power_up(1'b0);

    // IDCODE right after trst_n release
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    tap_release_into_idle();
    @(posedge tck);
    tap_expect_idcode("IDCODE right after trst_n release");

    fork
      tap_traffic();
      tap_sequence();
    join
    check_counters("tap");
  endtask

  // ---------------------------------------------------------------------------
  // mbist: memory test through the TAP, with or without planted faults
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] fault_flag(input string text);
    logic [11:0] flag;
    flag = '0;
    for (int i = 0; i + 6 < text.len(); i++) begin
      if (text.substr(i, i + 5) == "u_bank" && text.getc(i + 6) >= "0" && text.getc(i + 6) <= "3")
        flag[int'(text.getc(i + 6)) - 48] = 1'b1;
      if (i + 5 < text.len() && text.substr(i, i + 4) == "u_rob" && text.getc(i + 5) >= "0" && text.getc(i + 5) <= "7")
        flag[4 + int'(text.getc(i + 5)) - 48] = 1'b1;
    end
    return flag;
  endfunction

  task automatic poll_status(input bit wanted_done, input int limit_us, output logic [12:0] status,
                             output longint done_cycle);
    int polls;
    polls = 0;
    done_cycle = -1;
    do begin
      #1000;
      tap_read_status(status);
      polls++;
      if (!status[0] && status[12:1] !== 12'h0)
        report_error($sformatf("MBIST_STATUS %h: fail flags set without done", status));
    end while (status[0] !== wanted_done && polls < limit_us);
    if (status[0] !== wanted_done)
      report_error($sformatf("MBIST done never became %b within %0d us", wanted_done, limit_us));
    done_cycle = cycle;
  endtask

  // rst_n falls 0.5 ns to 19.5 ns ahead of the capture edge of a status scan,
  // over the two tck periods before it, with start still 1 after a failing
  // run. From Run-Test/Idle the capture is the third rising edge of tck.
  localparam int  CAPTURE_RESET_POINTS = 20;
  localparam real CAPTURE_STEP_NS      = 1.0;
  localparam real MBIST_RERUN_NS       = 3700.0;

  task automatic status_capture_resets(input logic [11:0] expected_flags);
    real         ahead;
    logic [12:0] status;
    int          polls;
    for (int point = 0; point < CAPTURE_RESET_POINTS; point++) begin
      ahead = 0.5 + CAPTURE_STEP_NS * point;
      @(posedge tck);
      fork
        tap_read_status(status);
        begin
          #(6 * TCK_HALF_NS - ahead);
          rst_n = 1'b0;
          hold_reset();
          @(posedge clk);
          #(period_ns * 0.6);
          rst_n = 1'b1;
        end
      join
      if ($isunknown(status) || (status[0] && status[12:1] !== expected_flags) || (!status[0] && status[12:1] !== 12'h0))
        report_error($sformatf("MBIST_STATUS %h captured with rst_n falling %0.1f ns ahead, expected %h or 0",
                               status, ahead, {expected_flags, 1'b1}));

      // The run starts again after the reset, as start is still 1
      #(MBIST_RERUN_NS);
      polls = 0;
      do begin
        tap_read_status(status);
        polls++;
      end while (status[0] !== 1'b1 && polls < 20);
      if (status !== {expected_flags, 1'b1})
        report_error($sformatf("MBIST_STATUS %h after the run that followed a reset %0.1f ns ahead of a capture, expected %h",
                               status, ahead, {expected_flags, 1'b1}));
    end
  endtask

  task automatic test_mbist();
    string       fault;
    logic [11:0] expected_flags;
    logic [12:0] status;
    logic [63:0] ignored;
    longint      start_cycle;
    longint      done_cycle;
    expected_flags = '0;
    if ($value$plusargs("mem_fault=%s", fault))
      expected_flags = expected_flags | fault_flag(fault);
    if ($value$plusargs("mask_fault=%s", fault))
      expected_flags = expected_flags | fault_flag(fault);
    load_case("mbist");
    power_up(1'b1);
    offer_idle_quad = 1'b1;

    // Start through the TAP
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 13'h0)
      report_error($sformatf("MBIST_STATUS %h before start, expected 0", status));
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h1, ignored);
    start_cycle = cycle;
    tap_instruction(IR_MBIST_STATUS);

    // A core reset in mid-run restarts the test
    wait_cycles(500);
    tap_read_status(status);
    if (status !== 13'h0)
      report_error($sformatf("MBIST_STATUS %h early in the run, expected 0", status));
    core_reset_quiet();
    start_cycle = cycle;

    poll_status(1'b1, 200, status, done_cycle);
    if (status[12:1] !== expected_flags)
      report_error($sformatf("MBIST fail flags %b, expected %b", status[12:1], expected_flags));
    $display("MBIST done about %0d cycles after the restart, flags %b", done_cycle - start_cycle, status[12:1]);
    if (expected_flags != '0)
      status_capture_resets(expected_flags);

    // Start cleared: back to idle
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h0, ignored);
    tap_instruction(IR_MBIST_STATUS);
    poll_status(1'b0, 5, status, done_cycle);
    if (status !== 13'h0)
      report_error($sformatf("MBIST_STATUS %h after start was cleared, expected 0", status));
    offer_idle_quad = 1'b0;
    @(posedge clk);
    #(period_ns * 0.6);
    req_valid = 1'b0;

    // Back to functional mode through a reset
    if (expected_flags == '0) begin
      @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b0;
      wait_cycles(3);
      mbist_mode = 1'b0;
      hold_reset();
      @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      play_drained(0);
      check_counters("functional traffic after the memory test");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    wait_drained();
    repeat (64) @(posedge clk);
    if (queue_count != 0)
      report_error($sformatf("%0d quads never returned", queue_count));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "testbench found errors");
    end
    $finish;
  endtask

  initial begin
    errors      = 0;
    cycle       = 0;
    cycle_limit = 400000;
    seed        = 1;
    period_ns   = 1.0;
    tck_running = 1'b0;
    case_folder = "tests/cases";
    reg_accesses_since_reset = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    seed_streams(seed);
    default_knobs();
    init_models();
    idle_inputs();
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    trst_n     = 1'b0;
    mbist_mode = 1'b0;
    clock_ready = 1'b1;
    $display("run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "hits":        test_hits();
      "fills":       test_fills();
      "latency":     test_latency();
      "workload":    test_workload();
      "random":      test_random();
      "directed":    test_directed();
      "replacement": test_replacement();
      "core_reset":  test_core_reset();
      "regport":     test_regport();
      "tap":         test_tap();
      "mbist":       test_mbist();
      default:       fatal_error($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end
