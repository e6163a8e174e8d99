// -----------------------------------------------------------------------------
// tl1_front.sv    Lookup, allocation, miss and fill pipeline front
// -----------------------------------------------------------------------------

module tl1_front (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   core_rst_async_n,
  input  logic                   scan_en,
  input  logic                   mbist_mode,

  // Request port
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [23:0]            req_line0,
  input  logic [23:0]            req_line1,
  input  logic [111:0]           req_select,
  input  logic [15:0]            req_tag,

  // Miss request port
  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [23:0]            miss_line,
  output logic [15:0]            miss_tag,

  // Fill port
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [255:0]           fill_data,

  // Reorder slot
  input  logic                   rob_full,
  input  logic [6:0]             rob_tail,
  input  logic [6:0]             rob_head,
  output logic                   rob_alloc,
  output logic [15:0]            rob_alloc_tag,

  // Quads to pass planning
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output tl1_pkg::quad_t         hit_quad,
  output logic                   replay_valid,
  input  logic                   replay_ready,
  output tl1_pkg::quad_t         replay_quad,

  // Last bank read of a quad
  input  logic                   release_valid,
  input  logic [5:0]             release_slot0,
  input  logic [5:0]             release_slot1,
  input  logic [1:0]             release_named,

  // Pair write to the banks
  output logic                   fill_write_next,
  output logic                   fill_write,
  output logic [7:0]             fill_write_row,
  output logic [511:0]           fill_write_data,

  // Policy and events
  input  logic                   policy_random,
  output logic [1:0]             event_line_hit,
  output logic [1:0]             event_line_miss,
  output logic                   event_stall_rob,
  output logic                   event_stall_missq
);

  import tl1_pkg::*;

  // Lookup
  logic                                    main_valid;
  logic                                    main_take;
  logic [1:0][LINE_BITS-1:0]               main_line;
  logic [LANES*SELECT_BITS-1:0]            main_select;
  logic [QUAD_TAG-1:0]                     main_tag;
  logic [1:0]                              lookup_found;
  logic [1:0][SLOT_BITS-1:0]               lookup_slot;

  // Tag array and victims
  logic [TAG_LINES-1:0]                    present;
  logic [1:0]                              allocate;
  logic [1:0][SLOT_BITS-1:0]               allocate_slot;
  logic [1:0][LINE_BITS-1:0]               allocate_line;
  logic [1:0]                              raise_found;
  logic [1:0][SLOT_BITS-1:0]               raise_found_slot;
  logic [1:0]                              named_valid;
  logic [1:0][SLOT_BITS-1:0]               named_slot;
  logic [3:0]                              taken;
  logic [3:0]                              taken_line1;
  logic [1:0]                              last_group;
  logic                                    advance;
  logic [3:0]                              candidate_valid;
  logic [3:0][SLOT_BITS-1:0]               candidate_slot;
  logic [1:0]                              group_start;

  // Wait store
  quad_t                                   quad;
  logic                                    wait_push;
  logic [1:0]                              wait_absent;

  // Miss and fill
  logic                                    room_one;
  logic                                    room_two;
  logic                                    sent;
  logic                                    complete_valid;
  logic [SLOT_BITS-1:0]                    complete_slot;

  // ---------------------------------------------------------------------------
  // R: request skid buffer
  // ---------------------------------------------------------------------------

  tl1_req_skid u_req_skid (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_line0        (req_line0),
    .req_line1        (req_line1),
    .req_select       (req_select),
    .req_tag          (req_tag),
    .main_valid       (main_valid),
    .main_take        (main_take),
    .main_line        (main_line),
    .main_select      (main_select),
    .main_tag         (main_tag)
  );

  // ---------------------------------------------------------------------------
  // L: tag array
  // ---------------------------------------------------------------------------

  tl1_tag_array u_tag_array (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .policy_random    (policy_random),
    .lookup_line      (main_line),
    .lookup_found     (lookup_found),
    .lookup_slot      (lookup_slot),
    .present          (present),
    .advance          (advance),
    .taken            (taken),
    .taken_line1      (taken_line1),
    .allocate_line    (allocate_line),
    .raise_found      (raise_found),
    .raise_found_slot (raise_found_slot),
    .release_valid    (release_valid),
    .release_slot0    (release_slot0),
    .release_slot1    (release_slot1),
    .release_named    (release_named),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .named_valid      (named_valid),
    .named_slot       (named_slot),
    .last_group       (last_group),
    .candidate_valid  (candidate_valid),
    .candidate_slot   (candidate_slot),
    .group_start      (group_start)
  );

  // ---------------------------------------------------------------------------
  // A: allocation
  // ---------------------------------------------------------------------------

  tl1_alloc u_alloc (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .lookup_valid      (main_valid),
    .lookup_take       (main_take),
    .lookup_line       (main_line),
    .lookup_select     (main_select),
    .lookup_tag        (main_tag),
    .lookup_found      (lookup_found),
    .lookup_slot       (lookup_slot),
    .present           (present),
    .allocate          (allocate),
    .allocate_slot     (allocate_slot),
    .allocate_line     (allocate_line),
    .raise_found       (raise_found),
    .raise_found_slot  (raise_found_slot),
    .candidate_valid   (candidate_valid),
    .candidate_slot    (candidate_slot),
    .group_start       (group_start),
    .named_valid       (named_valid),
    .named_slot        (named_slot),
    .taken             (taken),
    .taken_line1       (taken_line1),
    .last_group        (last_group),
    .advance           (advance),
    .rob_full          (rob_full),
    .rob_tail          (rob_tail),
    .rob_alloc         (rob_alloc),
    .rob_alloc_tag     (rob_alloc_tag),
    .room_one          (room_one),
    .room_two          (room_two),
    .quad              (quad),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .wait_push         (wait_push),
    .wait_absent       (wait_absent),
    .event_line_hit    (event_line_hit),
    .event_line_miss   (event_line_miss),
    .event_stall_rob   (event_stall_rob),
    .event_stall_missq (event_stall_missq)
  );

  assign hit_quad = quad;

  // ---------------------------------------------------------------------------
  // Wait store and replay
  // ---------------------------------------------------------------------------

  tl1_wait_store u_wait_store (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .push           (wait_push),
    .push_quad      (quad),
    .push_absent    (wait_absent),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .rob_head       (rob_head),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_quad    (replay_quad)
  );

  // ---------------------------------------------------------------------------
  // Request queue and miss port
  // ---------------------------------------------------------------------------

  tl1_miss_port u_miss_port (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .push             (allocate),
    .push_line        (allocate_line),
    .push_tag         (rob_alloc_tag),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_line        (miss_line),
    .miss_tag         (miss_tag),
    .sent             (sent)
  );

  // ---------------------------------------------------------------------------
  // Fill-order queue and fill port
  // ---------------------------------------------------------------------------

  tl1_fill u_fill (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .push             (allocate),
    .push_slot        (allocate_slot),
    .room_one         (room_one),
    .room_two         (room_two),
    .sent             (sent),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_write_next  (fill_write_next),
    .fill_write       (fill_write),
    .fill_write_row   (fill_write_row),
    .fill_write_data  (fill_write_data),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot)
  );

endmodule
