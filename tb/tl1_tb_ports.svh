// -----------------------------------------------------------------------------
// tl1_tb_ports.svh    Clocks, port models and scoreboard of the testbench
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Run state and reporting
  // ---------------------------------------------------------------------------

  localparam int MAX_QUADS      = 4096;
  localparam int QUEUE_SIZE     = 512;
  localparam int OWED_SIZE      = 64;
  localparam int MAX_LINES      = 8192;
  localparam int MAX_OUTSTANDING = 200;
  localparam int STALL_LIMIT    = 5000;
  localparam int REPORT_LIMIT   = 20;

  string   test_name;
  string   case_folder;
  int      seed;
  real     period_ns;
  int      errors;
  longint  cycle;
  longint  cycle_limit;

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 10 * REPORT_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors, stopped at cycle %0d", test_name, errors, cycle);
      $fatal(1, "testbench stopped after too many errors");
    end
  endfunction

  task automatic fatal_error(input string message);
    report_error(message);
    $display("BENCH FAIL %s: %0d errors, stopped at cycle %0d", test_name, errors, cycle);
    $fatal(1, "testbench stopped on an error");
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // reg_clk and tck run about 0.02% and 0.04% slow of 10 ns, so that their
  // phase against clk drifts through every offset during a run.
  localparam real REG_HALF_NS = 5.001;
  localparam real TCK_HALF_NS = 5.002;

  bit tck_running;
  bit clock_ready = 1'b0;

  initial begin
    clk = 1'b0;
    wait (clock_ready);
    #(period_ns * 0.5);
    forever begin
      clk = 1'b1;
      #(period_ns * 0.5);
      clk = 1'b0;
      #(period_ns * 0.5);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  initial begin
    tck = 1'b0;
    #2.91;
    forever begin
      #(TCK_HALF_NS);
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  // Quad word: control[31:0], line0[23:0], line1[23:0], select[111:0], tag[15:0]
  logic [207:0] quad_word   [MAX_QUADS];
  logic [527:0] expect_word [MAX_QUADS];
  int           quad_count;
  int           segment_first [256];
  int           segment_end   [256];
  int           segment_count;

  function automatic int quad_idle(input int index);
    return int'(quad_word[index][183:176]);
  endfunction

  function automatic bit quad_drain(input int index);
    return quad_word[index][184];
  endfunction

  function automatic bit quad_probe(input int index);
    return quad_word[index][185];
  endfunction

  function automatic int quad_named(input int index);
    return int'(quad_word[index][187:186]);
  endfunction

  function automatic int quad_passes(input int index);
    return int'(quad_word[index][191:188]);
  endfunction

  function automatic int quad_segment(input int index);
    return int'(quad_word[index][199:192]);
  endfunction

  // Misses that the victim rule predicts, for quads that carry them
  function automatic bit quad_predicted(input int index);
    return quad_word[index][202];
  endfunction

  function automatic int quad_predicted_misses(input int index);
    return int'(quad_word[index][200]) + int'(quad_word[index][201]);
  endfunction

  function automatic logic [23:0] quad_predicted_line(input int index, input int count);
    if (quad_word[index][200] && count == 0)
      return quad_word[index][175:152];
    return quad_word[index][151:128];
  endfunction

  // Timed quads are taken exactly idle + 1 edges after the quad before, or
  // after the last edge before rst_n rose
  function automatic bit quad_timed(input int index);
    return quad_word[index][203];
  endfunction

  function automatic logic [23:0] quad_line0(input int index);
    return quad_word[index][175:152];
  endfunction

  function automatic logic [23:0] quad_line1(input int index);
    return quad_word[index][151:128];
  endfunction

  function automatic logic [111:0] quad_select(input int index);
    return quad_word[index][127:16];
  endfunction

  function automatic logic [15:0] quad_tag(input int index);
    return quad_word[index][15:0];
  endfunction

  function automatic bit quad_names(input int index, input logic [23:0] line);
    logic [111:0] select;
    bit           named0;
    bit           named1;
    select = quad_select(index);
    named0 = 1'b0;
    named1 = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      if (select[7 * lane + 6])
        named1 = 1'b1;
      else
        named0 = 1'b1;
    end
    return (named0 && quad_line0(index) == line) || (named1 && quad_line1(index) == line);
  endfunction

  task automatic load_case(input string name);
    string quads_path;
    string expect_path;
    int    segment;
    for (int i = 0; i < MAX_QUADS; i++) begin
      quad_word[i]   = '1;
      expect_word[i] = '1;
    end
    quads_path  = {case_folder, "/", name, "_quads.hex"};
    expect_path = {case_folder, "/", name, "_expect.hex"};
    $readmemh(quads_path, quad_word);
    $readmemh(expect_path, expect_word);

    quad_count = 0;
    while (quad_count < MAX_QUADS && quad_word[quad_count] !== '1)
      quad_count++;
    if (quad_count == 0)
      fatal_error($sformatf("no quads read from %s", quads_path));
    if (expect_word[quad_count - 1] === '1 || (quad_count < MAX_QUADS && expect_word[quad_count] !== '1))
      fatal_error($sformatf("%s does not hold one output per quad of %s", expect_path, quads_path));

    // Segments
    for (int s = 0; s < 256; s++) begin
      segment_first[s] = -1;
      segment_end[s]   = -1;
    end
    segment_count = 0;
    for (int i = 0; i < quad_count; i++) begin
      segment = quad_segment(i);
      if (segment_first[segment] < 0)
        segment_first[segment] = i;
      else if (segment_end[segment] != i)
        fatal_error($sformatf("segment %0d of %s is not contiguous", segment, quads_path));
      segment_end[segment] = i + 1;
      if (segment + 1 > segment_count)
        segment_count = segment + 1;
    end
    $display("case %s: %0d quads in %0d segments", name, quad_count, segment_count);
  endtask

  // ---------------------------------------------------------------------------
  // Memory image and random streams
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] texel_value(input logic [23:0] line, input logic [5:0] texel);
    logic [31:0] value;
    value = {2'b00, line, texel};
    value = value * 32'h9E3779B1;
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic logic [255:0] fill_beat(input logic [23:0] line, input int beat);
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = texel_value(line, 6'(8 * beat + k));
    return data;
  endfunction

  // Streams: 0 request gaps, 1 output ready, 2 miss ready, 3 fill gaps, 4 latency, 5 idle payloads
  logic [31:0] random_state [6];

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(input int stream, input int share);
    return int'(random_word(stream) & 32'hFF) < share;
  endfunction

  function automatic void seed_streams(input int value);
    for (int s = 0; s < 6; s++)
      random_state[s] = 32'h2545F491 ^ (32'(value) * 32'h9E3779B9) ^ (32'(s + 1) * 32'h85EBCA6B);
  endfunction

  // ---------------------------------------------------------------------------
  // Knobs of the port models
  // ---------------------------------------------------------------------------

  // Shares are chances in 256 per cycle. line_gap is the least number of
  // cycles from a line's last beat to the next line's first.
  int     tex_ready_share;
  longint tex_hold_until;
  int     tex_hold_after_accept;
  int     miss_ready_share;
  longint miss_hold_until;
  int     latency_min;
  int     latency_max;
  int     scripted_latency [$];
  int     fill_gap_share;
  int     line_gap;
  int     request_gap_share;
  bit     phase_shuffle;
  bit     offer_idle_quad;

  task automatic default_knobs();
    tex_ready_share       = 256;
    tex_hold_until        = 0;
    tex_hold_after_accept = -1;
    miss_ready_share      = 256;
    miss_hold_until       = 0;
    latency_min           = 100;
    latency_max           = 100;
    scripted_latency.delete();
    fill_gap_share        = 0;
    line_gap              = 0;
    request_gap_share     = 0;
    phase_shuffle         = 1'b0;
    offer_idle_quad       = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  // Request source
  int      source_next;
  int      source_end;
  int      source_idle;
  bit      source_armed;
  longint  source_due;
  longint  timed_reference;

  // Scoreboard of accepted quads, oldest first
  int      queue_index [QUEUE_SIZE];
  int      queue_head;
  int      queue_count;
  longint  accept_edge [MAX_QUADS];
  longint  retire_edge [MAX_QUADS];
  int      quads_retired;

  // L2: owed lines in request order
  logic [23:0] owed_line [OWED_SIZE];
  longint      owed_ready [OWED_SIZE];
  int          owed_head;
  int          owed_count;
  int          owed_beat;
  longint      line_done_edge [MAX_LINES];
  longint      last_line_edge;
  int          lines_done;
  int          lines_requested;

  // Miss requests made by each quad with a prediction
  int      predicted_requests [MAX_QUADS];
  int      last_predicted_owner;

  // Counts since the last core reset or counter clear
  longint  named_since_clear;
  longint  misses_since_clear;
  longint  predicted_misses_since_clear;
  longint  output_stalls_since_clear;
  longint  extra_passes_since_clear;
  longint  fill_busy_cycles = 0;

  // Sampled handshakes for the coming edge
  bit           request_fires;
  bit           texel_fires;
  bit           miss_fires;
  bit           fill_fires;
  logic [15:0]  sampled_tex_tag;
  logic [511:0] sampled_tex_data;
  logic [23:0]  sampled_miss_line;
  logic [15:0]  sampled_miss_tag;

  // Previous sample, for the hold rules
  bit           held_texel;
  logic [15:0]  held_tex_tag;
  logic [511:0] held_tex_data;
  bit           held_miss;
  logic [23:0]  held_miss_line;
  logic [15:0]  held_miss_tag;

  // Reset tracking
  bit      reset_event;
  int      edges_since_release;
  bit      ports_started;
  bit      reset_acted;
  longint  last_progress;

  // Scan shift: every functional and register input at random, ports ignored
  bit      scan_shift;

  always @(negedge rst_n)
    reset_event = 1'b1;

  function automatic bit drained();
    return queue_count == 0 && owed_count == 0 && !fill_valid;
  endfunction

  function automatic bit source_done();
    return source_next >= source_end;
  endfunction

  function automatic void clear_counts();
    named_since_clear            = 0;
    misses_since_clear           = 0;
    predicted_misses_since_clear = 0;
    output_stalls_since_clear    = 0;
    extra_passes_since_clear     = 0;
  endfunction

  function automatic void reset_models();
    queue_count = 0;
    owed_count  = 0;
    owed_beat   = 0;
    held_texel  = 1'b0;
    held_miss   = 1'b0;
    source_armed = 1'b0;
    scripted_latency.delete();
    clear_counts();
  endfunction

  task automatic init_models();
    source_next   = 0;
    source_end    = 0;
    source_idle   = 0;
    source_due    = 0;
    timed_reference = 0;
    source_armed  = 1'b0;
    queue_head    = 0;
    queue_count   = 0;
    quads_retired = 0;
    owed_head     = 0;
    owed_count    = 0;
    owed_beat     = 0;
    lines_done    = 0;
    last_line_edge = 0;
    lines_requested = 0;
    request_fires = 1'b0;
    texel_fires   = 1'b0;
    miss_fires    = 1'b0;
    fill_fires    = 1'b0;
    held_texel    = 1'b0;
    held_miss     = 1'b0;
    reset_event   = 1'b0;
    edges_since_release = 0;
    ports_started = 1'b0;
    reset_acted   = 1'b0;
    last_progress = 0;
    scan_shift    = 1'b0;
    for (int i = 0; i < MAX_QUADS; i++) begin
      accept_edge[i] = -1;
      retire_edge[i] = -1;
      predicted_requests[i] = 0;
    end
    last_predicted_owner = -1;
    clear_counts();
  endtask

  // ---------------------------------------------------------------------------
  // Handshake effects
  // ---------------------------------------------------------------------------

  function automatic void accept_quad(input longint edge_number);
    int index;
    index = source_next;
    if (queue_count >= QUEUE_SIZE) begin
      report_error("scoreboard overflow");
      return;
    end
    queue_index[(queue_head + queue_count) % QUEUE_SIZE] = index;
    queue_count = queue_count + 1;
    accept_edge[index] = edge_number;
    retire_edge[index] = -1;
    named_since_clear = named_since_clear + quad_named(index);
    extra_passes_since_clear = extra_passes_since_clear + quad_passes(index) - 1;
    if (quad_predicted(index)) begin
      predicted_requests[index] = 0;
      predicted_misses_since_clear = predicted_misses_since_clear + quad_predicted_misses(index);
    end
    if (quad_timed(index)) begin
      if (edge_number != source_due)
        report_error($sformatf("timed quad %0d (segment %0d) taken at edge %0d after the reference, the case times it for edge %0d",
                               index, quad_segment(index), edge_number - timed_reference, source_due - timed_reference));
      timed_reference = edge_number;
    end
    if (tex_hold_after_accept >= 0) begin
      tex_hold_until = edge_number + tex_hold_after_accept;
      tex_hold_after_accept = -1;
    end
    source_next  = source_next + 1;
    source_armed = 1'b0;
  endfunction

  function automatic void retire_quad(input longint edge_number);
    int           index;
    logic [15:0]  wanted_tag;
    logic [511:0] wanted_data;
    int           shown;
    if (queue_count == 0) begin
      report_error($sformatf("output tag %h with no quad outstanding", sampled_tex_tag));
      return;
    end
    index = queue_index[queue_head];
    queue_head  = (queue_head + 1) % QUEUE_SIZE;
    queue_count = queue_count - 1;
    retire_edge[index] = edge_number;
    quads_retired = quads_retired + 1;
    wanted_tag  = expect_word[index][527:512];
    wanted_data = expect_word[index][511:0];
    if (sampled_tex_tag !== wanted_tag || sampled_tex_data !== wanted_data) begin
      report_error($sformatf("quad %0d (segment %0d) output: tag expected %h seen %h",
                             index, quad_segment(index), wanted_tag, sampled_tex_tag));
      shown = 0;
      for (int lane = 0; lane < 16; lane++) begin
        if (sampled_tex_data[32 * lane +: 32] !== wanted_data[32 * lane +: 32] && shown < 4 && errors <= REPORT_LIMIT) begin
          $display("    lane %0d expected %h seen %h", lane, wanted_data[32 * lane +: 32], sampled_tex_data[32 * lane +: 32]);
          shown++;
        end
      end
    end
  endfunction

  function automatic void request_line(input longint edge_number);
    int  slot;
    bit  owner;
    int  latency;
    if (sampled_miss_line >= 24'hF00000)
      report_error($sformatf("miss request for line %h, which no select names", sampled_miss_line));
    for (int k = 0; k < owed_count; k++) begin
      if (owed_line[(owed_head + k) % OWED_SIZE] == sampled_miss_line)
        report_error($sformatf("miss request for line %h, which is already owed", sampled_miss_line));
    end
    owner = 1'b0;
    for (int k = 0; k < queue_count; k++) begin
      if (quad_tag(queue_index[(queue_head + k) % QUEUE_SIZE]) == sampled_miss_tag
          && quad_names(queue_index[(queue_head + k) % QUEUE_SIZE], sampled_miss_line))
        owner = 1'b1;
    end
    if (!owner)
      report_error($sformatf("miss request for line %h with tag %h, which no outstanding quad of that tag names",
                             sampled_miss_line, sampled_miss_tag));
    check_predicted_request();
    if (owed_count >= OWED_SIZE) begin
      report_error("more lines owed than the L2 model holds");
      return;
    end
    latency = latency_min;
    if (latency_max > latency_min)
      latency = latency_min + int'(random_word(4) % 32'(latency_max - latency_min + 1));
    if (scripted_latency.size() > 0)
      latency = scripted_latency.pop_front();
    slot = (owed_head + owed_count) % OWED_SIZE;
    owed_line[slot]  = sampled_miss_line;
    owed_ready[slot] = edge_number + latency;
    owed_count = owed_count + 1;
    lines_requested = lines_requested + 1;
    misses_since_clear = misses_since_clear + 1;
  endfunction

  // The owner is the outstanding quad of the request's tag that names the line
  function automatic void check_predicted_request();
    int index;
    int made;
    index = -1;
    for (int k = 0; k < queue_count; k++) begin
      if (quad_tag(queue_index[(queue_head + k) % QUEUE_SIZE]) == sampled_miss_tag
          && quad_names(queue_index[(queue_head + k) % QUEUE_SIZE], sampled_miss_line))
        index = queue_index[(queue_head + k) % QUEUE_SIZE];
    end
    if (index < 0 || !quad_predicted(index))
      return;
    if (index < last_predicted_owner)
      report_error($sformatf("miss request for line %h of quad %0d after a request of the later quad %0d",
                             sampled_miss_line, index, last_predicted_owner));
    last_predicted_owner = index;
    made = predicted_requests[index];
    predicted_requests[index] = made + 1;
    if (made >= quad_predicted_misses(index))
      report_error($sformatf("miss request for line %h of quad %0d (segment %0d), which the victim rule holds resident",
                             sampled_miss_line, index, quad_segment(index)));
    else if (sampled_miss_line !== quad_predicted_line(index, made))
      report_error($sformatf("miss request for line %h of quad %0d (segment %0d), where the victim rule predicts line %h",
                             sampled_miss_line, index, quad_segment(index), quad_predicted_line(index, made)));
  endfunction

  function automatic void deliver_beat(input longint edge_number);
    if (owed_count == 0) begin
      report_error("fill beat taken with no line owed");
      return;
    end
    owed_beat = owed_beat + 1;
    if (owed_beat == 8) begin
      owed_beat  = 0;
      owed_head  = (owed_head + 1) % OWED_SIZE;
      owed_count = owed_count - 1;
      if (lines_done < MAX_LINES)
        line_done_edge[lines_done] = edge_number;
      last_line_edge = edge_number;
      lines_done = lines_done + 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scan shift inputs, as scanned neighbours drive them
  // ---------------------------------------------------------------------------

  function automatic void shift_inputs();
    reset_models();
    req_valid  = 1'(random_word(5));
    req_line0  = 24'(random_word(5));
    req_line1  = 24'(random_word(5));
    req_select = 112'({random_word(5), random_word(5), random_word(5), random_word(5)});
    req_tag    = 16'(random_word(5));
    tex_ready  = 1'(random_word(5));
    miss_ready = 1'(random_word(5));
    fill_valid = 1'(random_word(5));
    fill_data  = {8{random_word(5)}};
    scan_in    = 16'(random_word(5));
    reg_req    = 1'(random_word(5));
    reg_write  = 1'(random_word(5));
    reg_addr   = 6'(random_word(5));
    reg_wdata  = random_word(5);
  endfunction

  // ---------------------------------------------------------------------------
  // Drive: effects of the last edge, then new inputs, half a cycle after it
  // ---------------------------------------------------------------------------

  task automatic drive_step();
    longint edge_number;
    bit     offer;
    edge_number = cycle;

    // Handshakes of the edge just passed
    // The address block and the L2 stub share rst_n: both drop what they offer
    if (reset_event || !rst_n) begin
      reset_models();
      reset_event = 1'b0;
      req_valid   = 1'b0;
      fill_valid  = 1'b0;
    end else begin
      if (texel_fires)
        retire_quad(edge_number);
      if (request_fires) begin
        accept_quad(edge_number);
        req_valid = 1'b0;
      end
      if (miss_fires)
        request_line(edge_number);
      if (fill_fires) begin
        deliver_beat(edge_number);
        fill_valid = 1'b0;
      end
    end
    request_fires = 1'b0;
    texel_fires   = 1'b0;
    miss_fires    = 1'b0;
    fill_fires    = 1'b0;

    if (scan_shift) begin
      shift_inputs();
      return;
    end

    // Traffic phases
    if (phase_shuffle && cycle % 256 == 0) begin
      case (random_word(0) % 5)
        0: tex_ready_share = 256;
        1: tex_ready_share = 200;
        2: tex_ready_share = 128;
        3: tex_ready_share = 40;
        default: tex_ready_share = 230;
      endcase
      miss_ready_share = (random_word(0) % 3 == 0) ? 60 : 220;
      fill_gap_share   = (random_word(0) % 2 == 0) ? 0 : 64;
    end

    // Request source
    if (!rst_n) begin
      req_valid = 1'b0;
    end else if (offer_idle_quad) begin
      req_valid = 1'b1;
    end else if (!req_valid) begin
      offer = 1'b0;
      if (!source_done()) begin
        if (!source_armed) begin
          source_idle  = quad_idle(source_next);
          source_due   = timed_reference + longint'(source_idle) + 1;
          source_armed = 1'b1;
          if (quad_timed(source_next) && cycle + 1 > source_due)
            report_error($sformatf("timed quad %0d (segment %0d) reached the source after edge %0d, for which the case times it",
                                   source_next, quad_segment(source_next), source_due - timed_reference));
        end
        if (quad_timed(source_next)) begin
          offer = (cycle + 1 >= source_due);
        end else if (quad_drain(source_next) && !drained()) begin
          offer = 1'b0;
        end else if (source_idle > 0) begin
          source_idle = source_idle - 1;
        end else if (request_gap_share > 0 && chance(0, request_gap_share)) begin
          offer = 1'b0;
        end else begin
          offer = 1'b1;
        end
      end
      if (offer) begin
        req_valid  = 1'b1;
        req_line0  = quad_line0(source_next);
        req_line1  = quad_line1(source_next);
        req_select = quad_select(source_next);
        req_tag    = quad_tag(source_next);
      end
    end
    if (!req_valid) begin
      req_line0  = 24'(random_word(5));
      req_line1  = 24'(random_word(5));
      req_select = 112'({random_word(5), random_word(5), random_word(5), random_word(5)});
      req_tag    = 16'(random_word(5));
    end

    // Texel sink
    tex_ready = (cycle + 1 >= tex_hold_until) && (tex_ready_share >= 256 || chance(1, tex_ready_share));

    // Miss port
    miss_ready = (cycle + 1 >= miss_hold_until) && (miss_ready_share >= 256 || chance(2, miss_ready_share));

    // Fill port: a beat once raised stays until taken
    if (!rst_n) begin
      fill_valid = 1'b0;
    end else if (!fill_valid) begin
      if (owed_count > 0 && cycle + 1 >= owed_ready[owed_head]
          && (owed_beat != 0 || cycle + 1 >= last_line_edge + line_gap)
          && !(fill_gap_share > 0 && chance(3, fill_gap_share))) begin
        fill_valid = 1'b1;
        fill_data  = fill_beat(owed_line[owed_head], owed_beat);
      end
    end
    if (!fill_valid)
      fill_data = {8{random_word(5)}};
  endtask

  // ---------------------------------------------------------------------------
  // Sample: the handshakes of the coming edge and the port rules
  // ---------------------------------------------------------------------------

  task automatic sample_step();
    bit in_reset;
    bit checked;
    if (scan_shift) begin
      request_fires = 1'b0;
      texel_fires   = 1'b0;
      miss_fires    = 1'b0;
      fill_fires    = 1'b0;
      held_texel    = 1'b0;
      held_miss     = 1'b0;
      last_progress = cycle;
      return;
    end

    // In scan_mode the core reset is taken from the pin, so the core runs
    // from the first edge after the release.
    in_reset = !rst_n || reset_event || (edges_since_release < 2 && scan_mode !== 1'b1);
    checked  = reset_acted && !in_reset;

    // Ports closed in reset and in memory test
    if (in_reset || mbist_mode) begin
      if (reset_acted || !rst_n) begin
        if (req_ready !== 1'b0 && (reset_acted || req_ready === 1'b1))
          report_error($sformatf("req_ready is %b in reset or memory test", req_ready));
        if (fill_ready !== 1'b0 && (reset_acted || fill_ready === 1'b1))
          report_error($sformatf("fill_ready is %b in reset or memory test", fill_ready));
        if (tex_valid !== 1'b0 && (reset_acted || tex_valid === 1'b1))
          report_error($sformatf("tex_valid is %b in reset or memory test", tex_valid));
        if (miss_valid !== 1'b0 && (reset_acted || miss_valid === 1'b1))
          report_error($sformatf("miss_valid is %b in reset or memory test", miss_valid));
      end
      request_fires = 1'b0;
      texel_fires   = 1'b0;
      miss_fires    = 1'b0;
      fill_fires    = 1'b0;
      held_texel    = 1'b0;
      held_miss     = 1'b0;
      last_progress = cycle;
      return;
    end
    if (!checked)
      return;

    // Known values
    if ($isunknown({req_ready, tex_valid, miss_valid, fill_ready}))
      report_error($sformatf("handshake outputs unknown: req_ready %b tex_valid %b miss_valid %b fill_ready %b",
                             req_ready, tex_valid, miss_valid, fill_ready));
    if (tex_valid === 1'b1 && $isunknown({tex_tag, tex_data}))
      report_error("texel output unknown while tex_valid");
    if (miss_valid === 1'b1 && $isunknown({miss_line, miss_tag}))
      report_error("miss request unknown while miss_valid");

    // Hold rules
    if (held_texel && (tex_valid !== 1'b1 || tex_tag !== held_tex_tag || tex_data !== held_tex_data))
      report_error("texel output changed while tex_valid was high and tex_ready low");
    if (held_miss && (miss_valid !== 1'b1 || miss_line !== held_miss_line || miss_tag !== held_miss_tag))
      report_error("miss request changed while miss_valid was high and miss_ready low");

    // Fill port open exactly while a line is owed
    if (fill_ready !== (owed_count > 0))
      report_error($sformatf("fill_ready is %b with %0d lines owed", fill_ready, owed_count));

    // Output only for an outstanding quad
    if (tex_valid === 1'b1 && queue_count == 0)
      report_error($sformatf("tex_valid with tag %h and no quad outstanding", tex_tag));
    if (queue_count > MAX_OUTSTANDING)
      report_error($sformatf("%0d quads accepted and not returned", queue_count));

    request_fires = req_valid && req_ready === 1'b1 && !offer_idle_quad;
    texel_fires   = tex_valid === 1'b1 && tex_ready;
    miss_fires    = miss_valid === 1'b1 && miss_ready;
    fill_fires    = fill_valid && fill_ready === 1'b1;
    sampled_tex_tag   = tex_tag;
    sampled_tex_data  = tex_data;
    sampled_miss_line = miss_line;
    sampled_miss_tag  = miss_tag;

    held_texel     = tex_valid === 1'b1 && !tex_ready;
    held_tex_tag   = tex_tag;
    held_tex_data  = tex_data;
    held_miss      = miss_valid === 1'b1 && !miss_ready;
    held_miss_line = miss_line;
    held_miss_tag  = miss_tag;

    if (held_texel)
      output_stalls_since_clear = output_stalls_since_clear + 1;
    if (owed_count > 0)
      fill_busy_cycles = fill_busy_cycles + 1;

    // Progress
    if (request_fires || texel_fires || miss_fires || fill_fires || (source_done() && drained()))
      last_progress = cycle;
    else if (cycle - last_progress > STALL_LIMIT)
      fatal_error($sformatf("no handshake for %0d cycles: %0d quads outstanding, next quad %0d, %0d lines owed",
                            STALL_LIMIT, queue_count, source_next, owed_count));
  endtask

  // ---------------------------------------------------------------------------
  // Cycle loop
  // ---------------------------------------------------------------------------

  initial begin
    wait (ports_started);
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      if (rst_n && !reset_event) begin
        if (edges_since_release < 2)
          edges_since_release = edges_since_release + 1;
        if (edges_since_release == 1)
          timed_reference = cycle - 1;
      end else begin
        edges_since_release = 0;
      end
      if (cycle > cycle_limit)
        fatal_error($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      #(period_ns * 0.5);
      drive_step();
      #(period_ns * 0.25);
      sample_step();
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_segment(input int segment);
    if (segment >= segment_count || segment_first[segment] < 0)
      fatal_error($sformatf("segment %0d is not in the case", segment));
    source_next  = segment_first[segment];
    source_end   = segment_end[segment];
    source_armed = 1'b0;
  endtask

  task automatic wait_sent();
    while (!source_done())
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (!(source_done() && drained()))
      @(posedge clk);
    repeat (4) @(posedge clk);
    while (!(source_done() && drained()))
      @(posedge clk);
  endtask

  task automatic play(input int segment);
    start_segment(segment);
    wait_sent();
  endtask

  task automatic play_drained(input int segment);
    play(segment);
    wait_drained();
  endtask
