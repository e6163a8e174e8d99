// -----------------------------------------------------------------------------
// tl1_alloc.sv    Allocation stage: line state, victims and slot
// -----------------------------------------------------------------------------

module tl1_alloc
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             scan_en,

  // Quad at the lookup
  input  logic                             lookup_valid,
  output logic                             lookup_take,
  input  logic [1:0][LINE_BITS-1:0]        lookup_line,
  input  logic [LANES*SELECT_BITS-1:0]     lookup_select,
  input  logic [QUAD_TAG-1:0]              lookup_tag,
  input  logic [1:0]                       lookup_found,
  input  logic [1:0][SLOT_BITS-1:0]        lookup_slot,

  // Line state
  input  logic [TAG_LINES-1:0]             present,

  // New lines, to the tag array and the queues
  output logic [1:0]                       allocate,
  output logic [1:0][SLOT_BITS-1:0]        allocate_slot,
  output logic [1:0][LINE_BITS-1:0]        allocate_line,

  // Use counts of lines found
  output logic [1:0]                       raise_found,
  output logic [1:0][SLOT_BITS-1:0]        raise_found_slot,

  // Victim candidates
  input  logic [3:0]                       candidate_valid,
  input  logic [3:0][SLOT_BITS-1:0]        candidate_slot,
  input  logic [1:0]                       group_start,
  output logic [1:0]                       named_valid,
  output logic [1:0][SLOT_BITS-1:0]        named_slot,
  output logic [3:0]                       taken,
  output logic [3:0]                       taken_line1,
  output logic [1:0]                       last_group,
  output logic                             advance,

  // Reorder slot
  input  logic                             rob_full,
  input  logic [ROB_BITS-1:0]              rob_tail,
  output logic                             rob_alloc,
  output logic [QUAD_TAG-1:0]              rob_alloc_tag,

  // Room for new lines in the miss queue
  input  logic                             room_one,
  input  logic                             room_two,

  // Quad out, to pass planning or the wait store
  output quad_t                            quad,
  output logic                             hit_valid,
  input  logic                             hit_ready,
  output logic                             wait_push,
  output logic [1:0]                       wait_absent,

  // Events
  output logic [1:0]                       event_line_hit,
  output logic [1:0]                       event_line_miss,
  output logic                             event_stall_rob,
  output logic                             event_stall_missq
);

  localparam int GROUPS = 4;

  // Lookup side
  logic [LANES-1:0]                        pick_line1;
  logic [1:0]                              lookup_named_any;
  logic                                    lookup_same;
  logic                                    lookup_merged;
  logic [1:0]                              lookup_named;
  logic [1:0][1:0]                         lookup_renamed;

  // A register
  logic                                    a_valid;
  logic                                    a_clock;
  logic [1:0][LINE_BITS-1:0]               a_line;
  logic [LANES*SELECT_BITS-1:0]            a_select;
  logic [QUAD_TAG-1:0]                     a_tag;
  logic [1:0]                              a_named;
  logic                                    a_merged;
  logic [1:0][1:0]                         a_renamed;
  logic [1:0]                              a_hit;
  logic [1:0][SLOT_BITS-1:0]               a_slot;

  // Allocation of the quad ahead
  logic [1:0]                              last_valid;
  logic                                    last_clock;
  logic [1:0][SLOT_BITS-1:0]               last_slot;

  // Corrected lookup
  logic [1:0][1:0]                         renamed;
  logic [1:0][1:0]                         stale;
  logic [1:0]                              moved;
  logic [1:0]                              found;
  logic [1:0][SLOT_BITS-1:0]               found_slot;
  logic [1:0]                              line_present;
  logic [1:0]                              need;
  logic                                    all_present;

  // Victims
  logic [GROUPS-1:0]                       drop;
  logic [GROUPS-1:0]                       usable;
  logic                                    first_found;
  logic                                    second_found;
  logic [1:0]                              first_group;
  logic [1:0]                              second_group;
  logic [1:0]                              group;
  logic [1:0][1:0]                         victim_group;
  logic [1:0][SLOT_BITS-1:0]               victim_slot;
  logic                                    victims_enough;
  logic                                    room_enough;
  logic [1:0][SLOT_BITS-1:0]               final_slot;

  // Completion
  logic                                    miss_valid;
  logic                                    complete;

  // ---------------------------------------------------------------------------
  // Named lines at the lookup
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pick_line1[i] = lookup_select[SELECT_BITS*i + SELECT_BITS - 1];
    end
  end

  assign lookup_named_any[0] = !(&pick_line1);
  assign lookup_named_any[1] = |pick_line1;

  // Two equal named addresses are one line, held as line 0
  assign lookup_same   = (lookup_line[0] == lookup_line[1]);
  assign lookup_merged = lookup_same && (&lookup_named_any);
  assign lookup_named  = lookup_merged ? 2'b01 : lookup_named_any;

  // Each line against the lines of the quad at A, which it may allocate at
  // this edge. A reads the result only when that allocation took place.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        lookup_renamed[k][j] = (lookup_line[k] == a_line[j]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // A register
  // ---------------------------------------------------------------------------

  assign lookup_take = lookup_valid && (!a_valid || complete);

  tl1_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (core_rst || lookup_take),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_line    <= lookup_line;
    a_select  <= lookup_select;
    a_tag     <= lookup_tag;
    a_renamed <= lookup_renamed;
  end

  always_ff @(posedge a_clock) begin
    if (core_rst) begin
      a_named  <= '0;
      a_merged <= 1'b0;
    end else begin
      a_named  <= lookup_named;
      a_merged <= lookup_merged;
    end
  end

  // A held quad keeps its corrected lookup, so a line allocated by the quad
  // ahead is never allocated twice.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_valid <= 1'b0;
      a_hit   <= '0;
      a_slot  <= '0;
    end else if (lookup_take) begin
      a_valid <= 1'b1;
      a_hit   <= lookup_found & lookup_named;
      a_slot  <= lookup_slot;
    end else if (complete) begin
      a_valid <= 1'b0;
    end else if (a_valid) begin
      a_hit  <= found;
      a_slot <= found_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation of the quad ahead
  // ---------------------------------------------------------------------------

  tl1_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (core_rst || (|allocate)),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_slot <= allocate_slot;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_valid <= '0;
    end else begin
      last_valid <= allocate;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup correction
  // ---------------------------------------------------------------------------

  // The lookup saw the tags before the quad ahead allocated. A line it
  // allocated is found in its new slot, and a hit on a slot it took is void.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        renamed[k][j] = last_valid[j] && a_renamed[k][j];
        stale[k][j]   = last_valid[j] && (a_slot[k] == last_slot[j]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      moved[k] = a_named[k] && (|renamed[k]);
      found[k] = moved[k] || (a_hit[k] && !(|stale[k]));

      if (renamed[k][0]) begin
        found_slot[k] = last_slot[0];
      end else if (renamed[k][1]) begin
        found_slot[k] = last_slot[1];
      end else begin
        found_slot[k] = a_slot[k];
      end

      // A slot given to a new line at the last edge reads as not present
      line_present[k] = a_hit[k] && present[a_slot[k]];
      need[k]         = a_named[k] && !found[k];
    end
  end

  assign all_present = (!a_named[0] || line_present[0]) && (!a_named[1] || line_present[1]);

  // ---------------------------------------------------------------------------
  // Victims
  // ---------------------------------------------------------------------------

  // A candidate equal to the quad's own hit line was chosen before the quad
  // reached A, so it is dropped here.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      drop[g]   = (a_hit[0] && (candidate_slot[g] == a_slot[0]))
               || (a_hit[1] && (candidate_slot[g] == a_slot[1]));
      usable[g] = candidate_valid[g] && !drop[g];
    end
  end

  // First two usable candidates in group order
  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_group  = '0;
    second_group = '0;
    group        = '0;
    for (int k = 0; k < GROUPS; k++) begin
      group = group_start + 2'(k);
      if (usable[group] && first_found && !second_found) begin
        second_found = 1'b1;
        second_group = group;
      end
      if (usable[group] && !first_found) begin
        first_found = 1'b1;
        first_group = group;
      end
    end
  end

  // Line 0 takes the first victim when it needs one
  assign victim_group[0] = first_group;
  assign victim_group[1] = need[0] ? second_group : first_group;
  assign victim_slot[0]  = candidate_slot[victim_group[0]];
  assign victim_slot[1]  = candidate_slot[victim_group[1]];

  always_comb begin
    case (need)
      2'b00:   victims_enough = 1'b1;
      2'b11:   victims_enough = second_found;
      default: victims_enough = first_found;
    endcase
  end

  always_comb begin
    taken       = '0;
    taken_line1 = '0;
    for (int k = 0; k < 2; k++) begin
      if (need[k]) begin
        taken[victim_group[k]] = 1'b1;
      end
    end
    if (need[1]) begin
      taken_line1[victim_group[1]] = 1'b1;
    end
  end

  assign last_group = need[1] ? victim_group[1] : victim_group[0];

  assign final_slot[0] = need[0] ? victim_slot[0] : found_slot[0];
  assign final_slot[1] = need[1] ? victim_slot[1] : found_slot[1];

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // A quad that only names filling lines needs no room
  always_comb begin
    case (need)
      2'b00:   room_enough = 1'b1;
      2'b11:   room_enough = room_two;
      default: room_enough = room_one;
    endcase
  end

  assign hit_valid  = a_valid && !rob_full && all_present;
  assign miss_valid = a_valid && !rob_full && !all_present && room_enough && victims_enough;
  assign complete   = (hit_valid && hit_ready) || miss_valid;

  assign advance       = complete;
  assign rob_alloc     = complete;
  assign rob_alloc_tag = a_tag;

  assign quad.slot       = rob_tail;
  assign quad.line_slot0 = final_slot[0];
  assign quad.line_slot1 = a_merged ? final_slot[0] : final_slot[1];
  assign quad.named      = a_named;
  assign quad.select     = a_select;

  assign wait_push      = miss_valid;
  assign wait_absent[0] = a_named[0] && !line_present[0];
  assign wait_absent[1] = a_named[1] && !line_present[1];

  // ---------------------------------------------------------------------------
  // New lines and use counts
  // ---------------------------------------------------------------------------

  assign allocate      = {2{complete}} & need;
  assign allocate_slot = victim_slot;
  assign allocate_line = a_line;

  // Left ungated here: the tag array applies the late completion last
  assign raise_found      = found;
  assign raise_found_slot = found_slot;

  assign named_valid = {2{a_valid}} & a_hit;
  assign named_slot  = a_slot;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_line_hit    <= '0;
      event_line_miss   <= '0;
      event_stall_rob   <= 1'b0;
      event_stall_missq <= 1'b0;
    end else begin
      event_line_hit    <= complete ? (2'(found[0]) + 2'(found[1])) : 2'd0;
      event_line_miss   <= complete ? (2'(need[0]) + 2'(need[1])) : 2'd0;
      event_stall_rob   <= a_valid && rob_full && (all_present ? hit_ready : (room_enough && victims_enough));
      event_stall_missq <= a_valid && !all_present && !(room_enough && victims_enough);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!a_valid || (a_named != 2'b00))
        else $error("quad at A names no line");
      assert (!(a_valid && a_named[0] && a_named[1] && found[0] && found[1] && (found_slot[0] == found_slot[1])))
        else $error("two named lines found in one slot");
    end
  end

endmodule
