// -----------------------------------------------------------------------------
// tl1_tb_host.svh    Register-port master and TAP driver
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0] REG_POLICY       = 6'h00;
  localparam logic [5:0] REG_LINE_HITS    = 6'h01;
  localparam logic [5:0] REG_LINE_MISSES  = 6'h02;
  localparam logic [5:0] REG_STALL_ROB    = 6'h03;
  localparam logic [5:0] REG_STALL_MISSQ  = 6'h04;
  localparam logic [5:0] REG_STALL_BANK   = 6'h05;
  localparam logic [5:0] REG_STALL_OUTPUT = 6'h06;
  localparam logic [5:0] REG_CONFIG       = 6'h07;

  localparam int REG_TIMEOUT = 3000;

  // ---------------------------------------------------------------------------
  // Register-port master, four-phase, driven and sampled on the falling edge
  // ---------------------------------------------------------------------------

  // The master acts one reg_clk cycle after it sees reg_ack change, as a
  // master that registers reg_ack on its rising edge and drives 5 ns later.

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    // Acknowledge
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        report_error($sformatf("register %s of %h: no reg_ack after %0d reg_clk cycles",
                               write ? "write" : "read", address, REG_TIMEOUT));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;

    // Return to zero
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        report_error($sformatf("register access to %h: reg_ack still high %0d reg_clk cycles after reg_req fell",
                               address, REG_TIMEOUT));
        return;
      end
    end while (reg_ack !== 1'b0);
    @(negedge reg_clk);
    reg_write = 1'(random_word(5));
    reg_addr  = 6'(random_word(5));
    reg_wdata = random_word(5);
  endtask

  // A prompt master samples reg_ack on the falling edge of reg_clk and answers
  // at once. It lowers reg_req 5 ns after the edge that raised reg_ack and
  // raises the next request 5 ns after the edge that lowered it, so each call
  // starts and ends at a falling edge with reg_ack low.
  task automatic reg_access_prompt(input bit write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int    edges;
    string kind;
    kind      = "read";
    if (write)
      kind = "write";
    read_data = 'x;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    // Acknowledge, counting rising edges from the one that samples reg_req
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > REG_TIMEOUT) begin
        report_error($sformatf("prompt register %s of %h: no reg_ack after %0d reg_clk cycles",
                               kind, address, REG_TIMEOUT));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    if (edges != 5)
      report_error($sformatf("prompt register %s of %h: reg_ack rose at edge %0d after reg_req rose, expected 5",
                             kind, address, edges));
    read_data = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'(random_word(5));
    reg_addr  = 6'(random_word(5));
    reg_wdata = random_word(5);

    // Return to zero at the edge that samples reg_req low
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      report_error($sformatf("prompt register access to %h: reg_ack is %b at the edge after reg_req fell",
                             address, reg_ack));
      edges = 0;
      while (reg_ack !== 1'b0 && edges < REG_TIMEOUT) begin
        @(negedge reg_clk);
        edges++;
      end
    end
  endtask

  task automatic reg_prompt_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access_prompt(1'b1, address, data, ignored);
  endtask

  task automatic reg_prompt_expect(input logic [5:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] seen;
    reg_access_prompt(1'b0, address, 32'h0, seen);
    if (seen !== wanted)
      report_error($sformatf("%s: register %h expected %h seen %h", what, address, wanted, seen));
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] seen;
    reg_read_word(address, seen);
    if (seen !== wanted)
      report_error($sformatf("%s: register %h expected %h seen %h", what, address, wanted, seen));
  endtask

  task automatic reg_expect_range(input logic [5:0] address, input longint low, input longint high,
                                  input string what);
    logic [31:0] seen;
    reg_read_word(address, seen);
    if ($isunknown(seen) || longint'(seen) < low || longint'(seen) > high)
      report_error($sformatf("%s: register %h expected %0d to %0d seen %0d", what, address, low, high, seen));
  endtask

  task automatic clear_counters();
    for (int address = 1; address <= 6; address++)
      reg_write_word(6'(address), 32'h0);
    clear_counts();
  endtask

  // ---------------------------------------------------------------------------
  // Register-port monitor
  // ---------------------------------------------------------------------------

  bit  monitor_request;
  bit  monitor_ack;
  int  reg_edges_in_core_reset;
  int  reg_edges_in_reg_reset;
  int  reg_edges_since_reset;

  always @(posedge reg_clk) begin
    reg_edges_in_core_reset <= rst_n ? 0 : reg_edges_in_core_reset + 1;
    reg_edges_in_reg_reset  <= reg_rst_n ? 0 : reg_edges_in_reg_reset + 1;
    reg_edges_since_reset   <= (!rst_n || !reg_rst_n) ? 0 : reg_edges_since_reset + 1;
  end

  // In scan_mode reg_ack carries scan data even while a reset pin is low, so
  // it is judged only while scan_mode is low.
  always @(negedge reg_clk) begin
    if (reset_acted && scan_mode !== 1'b1) begin
      if ((reg_edges_in_core_reset >= 3 || reg_edges_in_reg_reset >= 3) && reg_ack !== 1'b0)
        report_error($sformatf("reg_ack is %b while a reset is in effect", reg_ack));
      if (reg_rst_n && rst_n && reg_edges_since_reset > 3) begin
        if ($isunknown(reg_ack))
          report_error("reg_ack unknown");
        if (reg_ack === 1'b1 && !monitor_ack && !monitor_request)
          report_error("reg_ack rose without reg_req");
        if (reg_ack === 1'b0 && monitor_ack && monitor_request)
          report_error("reg_ack fell while reg_req was high");
      end
    end
    monitor_request = reg_req;
    monitor_ack     = reg_ack === 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Read-data monitor
  // ---------------------------------------------------------------------------

  // reg_rdata may change at the edge that raises reg_ack for a read, while
  // reg_rst_n clears it, and while a core reset holds a read back. Every event
  // is kept with its time and judged at the next falling edge, so that a reset
  // that falls at a reg_clk edge counts as ahead of it, and an output delay of
  // a netlist still places a change at its edge.
  localparam realtime TIME_OPEN = 1.0e18;

  bit          access_open;
  bit          access_read;
  bit          access_held;
  realtime     access_held_from;
  realtime     access_closed_at  = TIME_OPEN;
  bit          ack_closed_read;
  realtime     ack_rose_at       = -1.0;
  realtime     reg_edge_at       = 0.0;
  realtime     rdata_changed_at  = 0.0;
  realtime     port_reset_from   = 0.0;
  realtime     port_reset_until  = TIME_OPEN;
  int          port_release_edges;
  realtime     scan_entered_at   = TIME_OPEN;
  realtime     scan_left_at      = 0.0;
  logic        scan_mode_seen    = 1'b0;
  logic [31:0] rdata_before;

  // Access of the master, from the rise of reg_req to the rise of reg_ack
  always @(posedge reg_req) begin
    access_open      = 1'b1;
    access_read      = reg_write === 1'b0;
    access_held      = rst_n !== 1'b1;
    access_held_from = $realtime;
    access_closed_at = TIME_OPEN;
  end

  always @(negedge reg_req)
    if (access_open) begin
      access_open      = 1'b0;
      access_closed_at = $realtime;
    end

  always @(posedge reg_ack) begin
    ack_rose_at     = $realtime;
    ack_closed_read = access_open && access_read;
    if (access_open) begin
      access_open      = 1'b0;
      access_closed_at = $realtime;
    end
  end

  always @(negedge rst_n)
    if (access_open && !access_held) begin
      access_held      = 1'b1;
      access_held_from = $realtime;
    end

  // Register-port reset, up to the second edge after reg_rst_n rises
  always @(negedge reg_rst_n) begin
    port_reset_from    = $realtime;
    port_reset_until   = TIME_OPEN;
    port_release_edges = 0;
  end

  always @(posedge reg_clk) begin
    reg_edge_at = $realtime;
    if (reg_rst_n === 1'b1 && port_reset_until == TIME_OPEN) begin
      port_release_edges++;
      if (port_release_edges == 3)
        port_reset_until = $realtime;
    end
  end

  // Scan-mode interval, noted by whichever process sees the change first
  function automatic void note_scan_mode();
    if (scan_mode === 1'b1 && scan_mode_seen !== 1'b1)
      scan_entered_at = $realtime;
    if (scan_mode !== 1'b1 && scan_mode_seen === 1'b1)
      scan_left_at = $realtime;
    scan_mode_seen = scan_mode;
  endfunction

  // A plain always @(signal) is taken as combinational logic by Verilator
  // and never runs here, so these two wait in processes of their own.
  initial forever begin
    @(scan_mode);
    note_scan_mode();
  end

  initial forever begin
    @(reg_rdata);
    rdata_changed_at = $realtime;
  end

  // Change check, skipping a change made while scan_mode was high
  always @(negedge reg_clk) begin
    bit in_scan;
    bit at_edge;
    bit on_read_ack;
    bit on_port_reset;
    bit on_held_read;
    note_scan_mode();
    in_scan = rdata_changed_at >= scan_entered_at && (scan_mode === 1'b1 || rdata_changed_at <= scan_left_at);
    if (reset_acted && !in_scan && reg_rdata !== rdata_before) begin
      at_edge       = rdata_changed_at >= reg_edge_at;
      on_read_ack   = at_edge && ack_rose_at >= reg_edge_at && ack_closed_read;
      on_port_reset = reg_rdata === '0 && rdata_changed_at >= port_reset_from && rdata_changed_at < port_reset_until;
      on_held_read  = access_read && access_held && rdata_changed_at >= access_held_from &&
                      rdata_changed_at <= access_closed_at;
      if (!(on_read_ack || on_port_reset || on_held_read))
        report_error($sformatf("reg_rdata changed from %h to %h %0.3f ns after a reg_clk edge, with no read acknowledged, held by rst_n or cleared by reg_rst_n",
                               rdata_before, reg_rdata, rdata_changed_at - reg_edge_at));
    end
    rdata_before = reg_rdata;
  end

  // ---------------------------------------------------------------------------
  // TAP driver: inputs change on the falling edge of tck, tdo is read late
  // in the low phase, ahead of the rising edge that shifts
  // ---------------------------------------------------------------------------

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1A71_1001;

  task automatic tap_cycle(input bit mode_select, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    #(TCK_HALF_NS - 0.5);
    data_out = tdo;
    @(posedge tck);
  endtask

  task automatic tap_move(input bit mode_select);
    logic ignored;
    tap_cycle(mode_select, 1'b0, ignored);
  endtask

  // From any state to Run-Test/Idle through Test-Logic-Reset
  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle through a shift of the instruction register
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle through a shift of the selected data register
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // The same shifts, stopped in Pause after `split` bits and resumed. TDI
  // holds `pause_tdi` from Exit1-DR to Exit2-DR, where no register shifts.
  task automatic tap_shift_dr_paused(input int length, input int split, input logic [63:0] data_in,
                                     output logic [63:0] data_out, input bit pause_tdi = 1'b0);
    logic bit_out;
    logic ignored;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == split - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1) begin
        tap_cycle(1'b0, pause_tdi, ignored);
        tap_cycle(1'b0, pause_tdi, ignored);
        tap_cycle(1'b1, pause_tdi, ignored);
        tap_cycle(1'b0, pause_tdi, ignored);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 1 || i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Capture straight to Exit1 and Update, with nothing shifted
  task automatic tap_empty_scan(input bit instruction_register);
    tap_move(1'b1);
    if (instruction_register)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001)
      report_error($sformatf("TAP Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] seen;
    tap_shift_dr(32, 64'h0, seen);
    if (seen[31:0] !== IDCODE_VALUE)
      report_error($sformatf("%s: IDCODE expected %h seen %h", what, IDCODE_VALUE, seen[31:0]));
  endtask

  task automatic tap_expect_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] seen;
    pattern = {random_word(5), random_word(5)};
    tap_shift_dr(24, pattern, seen);
    if (seen[0] !== 1'b0 || seen[23:1] !== pattern[22:0])
      report_error($sformatf("%s: bypass shifted %h for %h", what, seen[23:0], pattern[23:0]));
  endtask

  // BYPASS stopped in Pause-DR after `split` bits, with TDI at the complement
  // of the last bit shifted in: the bypass register holds that bit through
  // Exit1-DR, Pause-DR and Exit2-DR, and shifts it out first on resuming.
  task automatic tap_expect_bypass_paused(input int split, input string what);
    logic [63:0] pattern;
    logic [63:0] seen;
    pattern = {random_word(5), random_word(5)};
    tap_shift_dr_paused(24, split, pattern, seen, !pattern[split - 1]);
    if (seen[0] !== 1'b0 || seen[23:1] !== pattern[22:0])
      report_error($sformatf("%s: bypass shifted %h for %h with a pause after bit %0d", what, seen[23:0],
                             pattern[23:0], split));
  endtask

  task automatic tap_read_status(output logic [12:0] status);
    logic [63:0] seen;
    tap_shift_dr(13, 64'h0, seen);
    status = seen[12:0];
  endtask
