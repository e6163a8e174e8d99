// -----------------------------------------------------------------------------
// tl1_out_queue_check.sv    Output-queue depth check bound into the RTL
// -----------------------------------------------------------------------------

module tl1_out_queue_check (
  input logic       clk,
  input logic       core_rst,
  input logic       load_valid,
  input logic       merge_valid,
  input logic       merge_open,
  input logic [1:0] out_count
);

  logic new_entry;

  assign new_entry = load_valid || (merge_valid && merge_open);

  // A D load or a first merge must find a free place among the three
  // without counting on entry 0 leaving at the same edge, and a later merge
  // lands in the reserved entry.
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(new_entry && (out_count == 2'd3)))
        else $error("output queue: a new quad written while all three entries are held");
      assert (!(merge_valid && !merge_open && (out_count == 2'd0)))
        else $error("output queue: a merge continued into an empty queue");
    end
  end

endmodule

bind tl1_out_queue tl1_out_queue_check u_depth_check (
  .clk         (clk),
  .core_rst    (core_rst),
  .load_valid  (load_valid),
  .merge_valid (merge_valid),
  .merge_open  (merge_open),
  .out_count   (out_count)
);
