// -----------------------------------------------------------------------------
// tl1_wait_store.sv    Waiting quads by reorder slot, and their replay
// -----------------------------------------------------------------------------

module tl1_wait_store
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             scan_en,

  // Push from A into the entry of the quad's reorder slot
  input  logic                             push,
  input  quad_t                            push_quad,
  input  logic [1:0]                       push_absent,

  // Line complete
  input  logic                             complete_valid,
  input  logic [SLOT_BITS-1:0]             complete_slot,

  // Retire pointer, where the search starts
  input  logic [ROB_BITS-1:0]              rob_head,

  // Replay to pass planning
  output logic                             replay_valid,
  input  logic                             replay_ready,
  output quad_t                            replay_quad
);

  localparam int ENTRIES = ROB_SLOTS;
  localparam int SEARCH  = 2 * ENTRIES;

  typedef struct packed {
    logic [SLOT_BITS-1:0]                  line_slot0;
    logic [SLOT_BITS-1:0]                  line_slot1;
    logic [1:0]                            named;
    logic [LANES*SELECT_BITS-1:0]          select;
  } entry_t;

  // Push register
  entry_t                                  push_data;
  logic [1:0]                              push_wait;
  logic                                    staged_valid;
  logic [ROB_BITS-1:0]                     staged_slot;
  logic [1:0]                              staged_wait;
  entry_t                                  staged_data;
  logic                                    staged_clock;
  logic [1:0][SLOT_BITS-1:0]               staged_line_slot;
  logic [1:0]                              staged_done;
  logic [ENTRIES-1:0]                      staged_entry;

  // Entry state
  logic [ENTRIES-1:0]                      entry_valid;
  logic [ENTRIES-1:0][1:0]                 entry_wait;
  entry_t [ENTRIES-1:0]                    entry_data;

  // Replay pick
  logic                                    pick_valid;
  logic [ROB_BITS-1:0]                     pick_index;
  logic [ENTRIES-1:0]                      pick_entry;
  logic [ENTRIES-1:0]                      found_entry;
  logic                                    pick_load;
  logic                                    take;
  logic [ENTRIES-1:0]                      leave;
  logic [ENTRIES-1:0]                      ready;
  logic [ENTRIES-1:0]                      from_head;
  logic [SEARCH-1:0]                       search;
  logic [2*SEARCH-1:1]                     tree_found;
  logic [2*SEARCH-1:1][ROB_BITS-1:0]       tree_index;
  entry_t                                  picked;

  // ---------------------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------------------

  // The line completing in this cycle is already applied to a new entry
  assign push_wait[0] = push_absent[0] && !(complete_valid && (push_quad.line_slot0 == complete_slot));
  assign push_wait[1] = push_absent[1] && !(complete_valid && (push_quad.line_slot1 == complete_slot));

  assign push_data.line_slot0 = push_quad.line_slot0;
  assign push_data.line_slot1 = push_quad.line_slot1;
  assign push_data.named      = push_quad.named;
  assign push_data.select     = push_quad.select;

  // A pushed quad waits one cycle in the push register, so that the late
  // completion of A loads one register and not 128 entries. In that cycle it
  // counts as its entry for the replay search and for line-complete events,
  // so the entry behaves as if written at the push edge.
  tl1_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (core_rst || push),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_slot         <= push_quad.slot;
    staged_data         <= push_data;
    staged_line_slot[0] <= push_quad.line_slot0;
    staged_line_slot[1] <= push_quad.line_slot1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      staged_valid <= 1'b0;
      staged_wait  <= '0;
    end else begin
      staged_valid <= push;
      staged_wait  <= push_wait;
    end
  end

  // The line slots are held twice: staged_data drives all 128 entries, and
  // this copy only the compare with the completing line, which must reach
  // every entry's wait bits in the same cycle.
  assign staged_done[0] = complete_valid && (staged_line_slot[0] == complete_slot);
  assign staged_done[1] = complete_valid && (staged_line_slot[1] == complete_slot);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      staged_entry[e] = staged_valid && (staged_slot == ROB_BITS'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic   entry_clock;
    entry_t data;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst || staged_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= staged_data;
    end

    assign entry_data[e] = data;
  end

  // Valid and wait flags
  assign take = pick_valid && replay_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leave[e] = take && pick_entry[e];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_wait  <= '0;
    end else begin
      entry_valid <= (entry_valid & ~leave) | staged_entry;
      for (int e = 0; e < ENTRIES; e++) begin
        if (staged_entry[e]) begin
          entry_wait[e] <= staged_wait & ~staged_done;
        end else begin
          if (complete_valid && (entry_data[e].line_slot0 == complete_slot)) begin
            entry_wait[e][0] <= 1'b0;
          end
          if (complete_valid && (entry_data[e].line_slot1 == complete_slot)) begin
            entry_wait[e][1] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay pick
  // ---------------------------------------------------------------------------

  // The search reads registered flags only. The held pick is left out, so
  // the result is the next pick if P takes the held one, and the late take
  // only selects between it and the held pick. The pick is also held one-hot,
  // so that no decode comes before the search.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e]     = ((entry_valid[e] && (entry_wait[e] == 2'b00)) || (staged_entry[e] && (staged_wait == 2'b00)))
                  && !pick_entry[e];
      from_head[e] = (ROB_BITS'(e) >= rob_head);
    end
  end

  // Entries from the head to the top, then from the bottom again
  assign search = {ready, ready & from_head};

  // First set bit, as a tree with the lower half on the left
  for (genvar i = 0; i < SEARCH; i++) begin : leaf
    assign tree_found[SEARCH + i] = search[i];
    assign tree_index[SEARCH + i] = ROB_BITS'(i % ENTRIES);
  end

  for (genvar n = 1; n < SEARCH; n++) begin : node
    assign tree_found[n] = tree_found[2*n] || tree_found[2*n + 1];
    assign tree_index[n] = tree_found[2*n] ? tree_index[2*n] : tree_index[2*n + 1];
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      found_entry[e] = tree_found[1] && (tree_index[1] == ROB_BITS'(e));
    end
  end

  assign pick_load = !pick_valid || replay_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
      pick_entry <= '0;
    end else if (pick_load) begin
      pick_valid <= tree_found[1];
      pick_index <= tree_index[1];
      pick_entry <= found_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------

  assign picked = entry_data[pick_index];

  assign replay_valid           = pick_valid;
  assign replay_quad.slot       = pick_index;
  assign replay_quad.line_slot0 = picked.line_slot0;
  assign replay_quad.line_slot1 = picked.line_slot1;
  assign replay_quad.named      = picked.named;
  assign replay_quad.select     = picked.select;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(push && (entry_valid[push_quad.slot] || staged_entry[push_quad.slot])))
        else $error("push into wait entry %0d, which is still in use", push_quad.slot);
      assert (!pick_valid || (entry_valid[pick_index] && (entry_wait[pick_index] == 2'b00)))
        else $error("replay of wait entry %0d, which is not ready", pick_index);
      assert (pick_entry == (pick_valid ? (ENTRIES'(1) << pick_index) : '0))
        else $error("wait-store pick is not one entry");
    end
  end

  // A pick that is not taken stays
  assert property (@(posedge clk) disable iff (core_rst)
                   (pick_valid && !replay_ready) |=> (pick_valid && (pick_index == $past(pick_index))));

endmodule
