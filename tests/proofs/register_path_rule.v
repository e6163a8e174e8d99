// -----------------------------------------------------------------------------
// register_path_rule.v    Clock edges, rst_n and scan_mode under the rules
// -----------------------------------------------------------------------------

// Read by tests/proofs/prove_register_path.py, which drives with it both
// copies of the register path. One step of the global clock is one instant
// of the block. clk_tick and reg_tick are rising edges of clk and reg_clk at
// the end of the step: registers take the values of the step, so two ticks in
// one step are two edges at the same instant. rst_n and scan_mode are the
// levels of the step; an asynchronous reset acts within the step.
//
// The Adamant-TL1 Specification, section 2.1, gives clk a period of 1.0 ns
// (10 ns in scan shift) and reg_clk one of 10 ns in every mode, so clk rises
// at least once in each reg_clk period: after the step of a reg_clk edge and
// at the latest in the step of the next one. A reg_clk edge is allowed only
// then; before the first one, at any step.
//
// The Adamant-TL1 Interface Specification, section 8, holds rst_n low for at
// least four reg_clk cycles, so at least three reg_clk edges fall in each low
// period (four unless its ends fall on edges). rst_n stays low until
// RESET_EDGES edges have fallen in the low period; the first low period
// starts at step 0. Section 8.4 changes scan_mode only while rst_n is low; at
// step 0 it takes any value. first is high in step 0 alone, where every register of
// the two copies takes its start value.

module register_path_rule #(
  parameter integer RESET_EDGES = 3
) (
  input  wire clk_tick_request,
  input  wire reg_tick_request,
  input  wire rst_request,
  input  wire scan_mode_request,
  output wire first,
  output wire clk_tick,
  output wire reg_tick,
  output wire rst_n,
  output wire scan_mode
);

  reg       started        = 1'b0;
  reg       clk_pending    = 1'b1;
  reg       was_high       = 1'b0;
  reg [7:0] low_edges      = 8'd0;
  reg       scan_mode_held = 1'b0;

  assign first     = !started;
  assign clk_tick  = clk_tick_request;
  assign reg_tick  = reg_tick_request && (clk_pending || clk_tick);
  assign rst_n     = rst_request && (was_high || low_edges >= RESET_EDGES);
  assign scan_mode = (rst_n && started) ? scan_mode_held : scan_mode_request;

  always @($global_clock) begin
    started        <= 1'b1;
    clk_pending    <= !reg_tick && (clk_pending || clk_tick);
    was_high       <= rst_n;
    scan_mode_held <= scan_mode;
    if (rst_n)
      low_edges <= 8'd0;
    else if (reg_tick && low_edges < RESET_EDGES)
      low_edges <= low_edges + 8'd1;
  end

endmodule
