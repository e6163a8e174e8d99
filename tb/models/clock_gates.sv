// -----------------------------------------------------------------------------
// clock_gates.sv    Simulation models of the clock-gate cells
// -----------------------------------------------------------------------------

// Liberty gives the clock gates no function. The layout sizes them and
// changes their threshold to balance the tree, so every size and threshold
// that it may pick has a model here, all with the one behaviour.

module tl1_clock_gate_cell (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

`define TL1_CLOCK_GATE_MODEL(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    tl1_clock_gate_cell u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule

`TL1_CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_L)
`TL1_CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_L)
`TL1_CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_L)
`TL1_CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_L)
`TL1_CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_SL)
`TL1_CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_SL)
`TL1_CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_SL)
`TL1_CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_SL)

`undef TL1_CLOCK_GATE_MODEL
