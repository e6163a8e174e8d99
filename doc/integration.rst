================================
Adamant-TL1 Integration Notes
================================

1 Place in the chip
===================

Adamant-TL1 is the texture L1 of one texture processor, and the GPU holds forty
of them, one per compute unit. It is delivered as one hard block, ``tl1``, with
a die of 276.912 x 187.920 um and a core of 272.592 x 183.600 um, fixed at
RTL freeze. Three
neighbours abut its south edge in the texture processor's column. The table
names them and the ports they serve.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Neighbour
     - Ports
     - Duties at the boundary
   * - Address block
     - ``req_*``
     - Holds a quad's payload while ``req_valid`` is high and waits for
       ``req_ready``
   * - Filter block
     - ``tex_*``
     - Takes texels in request order and matches them by ``tex_tag``
   * - L2 return stub
     - ``miss_*``, ``fill_*``
     - Returns lines in request order, eight beats each, never interleaved, and
       drops every line owed when ``rst_n`` is asserted

The protocols of these ports are given in the Adamant-TL1 Interface
Specification, sections 2 and 3.

2 Pin order
===========

2.1 South edge
--------------

The four wide ports sit on the south edge in one run, at one pitch of W / 1008,
about 0.270 um, alternating between M5 and M7 from the west end. Within each bus, bit 0
is the westmost pin. The table gives the order from west to east, which the
neighbours follow.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Group
     - Pins, west to east
     - Pins
     - First position
   * - Request
     - ``req_valid``, ``req_ready``, ``req_line0[0:23]``,
       ``req_line1[0:23]``, ``req_select[0:111]``, ``req_tag[0:15]``
     - 178
     - 0
   * - Texel output
     - ``tex_valid``, ``tex_ready``, ``tex_tag[0:15]``,
       ``tex_data[0:511]`` (lanes 0 to 15)
     - 530
     - 178
   * - Miss request
     - ``miss_valid``, ``miss_ready``, ``miss_line[0:23]``,
       ``miss_tag[0:15]``
     - 42
     - 708
   * - Fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[0:255]``
     - 258
     - 750

Position p, counted from 0 at the west end, lies at about (p + 0.5) x W / 1008
from the south-west corner, where W is the core width, and is on M5 when p is
even and on M7 when p is odd.

2.2 West edge
-------------

The register port, clocks, resets and test pins sit on the west edge in one
run of 117 pins, evenly pitched over the core height and alternating between M4
and M6 from the north end. The table gives the order from north to south.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Pins, north to south
     - Pins
   * - ``reg_req``, ``reg_write``, ``reg_addr[0:5]``, ``reg_wdata[0:31]``
     - 40
   * - ``reg_ack``, ``reg_rdata[0:31]``
     - 33
   * - ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``, ``tck``, ``trst_n``
     - 6
   * - ``tms``, ``tdi``, ``tdo``, ``mbist_mode``, ``scan_mode``, ``scan_en``
     - 6
   * - ``scan_in[k]`` then ``scan_out[k]``, for k from 0 to 15
     - 32

3 Resets
========

The address block, the filter block and the L2 return stub must share ``rst_n``
with the block. When ``rst_n`` is asserted the block pulls ``req_ready``,
``fill_ready``, ``tex_valid`` and ``miss_valid`` low at once, without waiting
for a clock edge. A neighbour that kept running would sample these signals in
its setup window and could go metastable or disagree on whether a transfer took
place. Static timing does not cover this, because the assertion is
asynchronous. The L2 return stub must also drop every line it owes, because the
fill bus carries no identity, and a line owed from before the reset would
otherwise be written into the wrong line slot. While the stub is in reset it
holds ``miss_ready`` and ``fill_valid`` low, and it may leave reset in a
different cycle from the block.

The register master must share ``reg_rst_n``, because ``reg_ack`` falls at
once when ``reg_rst_n`` is asserted. The master need not share ``rst_n``.
Against a core reset alone ``reg_ack`` falls from a ``reg_clk`` flop, in step
with the master's clock. Each of ``rst_n`` and ``reg_rst_n`` must be held low
for at least four ``reg_clk`` cycles with both ``clk`` and ``reg_clk``
running, and ``clk`` must keep running through a reset of ``reg_rst_n``
alone. ``trst_n`` resets the TAP directly and may be
pulsed with ``tck`` stopped. What each reset does alone is given in the
Adamant-TL1 Interface Specification, section 8.

4 Clocks
========

The table gives the clocks that the chip delivers. The ports on ``clk`` are
timed against neighbours on the same core clock, and no divided clock reaches
the boundary.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Source and duties
   * - ``clk``
     - 1.0 GHz, 100 MHz in shift
     - Core clock, half the GDDR6 command clock, so fills cross no clock
       boundary. The test clock controller drives it at 100 MHz in scan shift
   * - ``reg_clk``
     - 100 MHz
     - Register master's clock, asynchronous to ``clk``. Also 100 MHz in shift
   * - ``tck``
     - at most 100 MHz
     - Test clock, asynchronous to both

The port budgets, 400 ps on ``req_*`` and ``tex_*``, 550 ps on ``miss_*`` and
``fill_*`` and 5 ns on the register port, are the time that the neighbour takes
outside the block. The block meets the rest of each 1.0 ns cycle at SS with its
port registers near the mean clock arrival.

5 Test controller
=================

The chip's test controller has the duties below.

* It holds ``scan_mode`` and ``mbist_mode`` static for a whole test session and
  changes them only while ``rst_n`` is low. Functional use after a test session
  starts with a core reset.
* In scan shift it sets ``scan_mode`` and ``scan_en`` high and drives ``clk``
  and ``reg_clk`` at 100 MHz. The block has no test clock multiplexer of its own.
* It drives the sixteen chains on ``scan_in[15:0]`` and reads ``scan_out[15:0]``.
  Chains 0 to 13 are on ``clk``, chain 14 on ``reg_clk`` and chain 15 on
  ``tck``. Each ``scan_out`` repeats its ``scan_in`` after as many shifts as
  the chain is long. The lengths are given in the Adamant-TL1 Specification,
  section 9.1.
* It runs memory BIST through the block's TAP with ``mbist_mode`` high, as the
  Adamant-TL1 Interface Specification, section 9, gives.
* It assigns the manufacturer field of IDCODE, bits 11:1, at chip integration.
  The block's TAP has no boundary register and is reached as one TAP on the
  chip's test network.

6 Power and bumps
=================

Supply reaches the block only from bumps on a 50 um pitch, VDD and VSS
alternating in a checkerboard, landing on M9. M8 and M9 carry power only.
Twenty-four bumps with 16 um pads serve the block, twelve on each rail, and
their positions are given in the bump map of the hand-off.

The block's static drop limit is 3% per rail at 1.25 times its peak power,
measured from its bumps down to the cells. Drops in the package and in the
chip's bump supply add to it and are budgeted at chip level.

The table gives the power figures known now. They are estimates, because the
macro figures rest on abstract macro models and the cell power has not yet been
simulated with parasitics.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Part
     - At 1 GHz
     - At 1.25 times
   * - Four texel banks, 6 mW each
     - 24 mW
     - 30 mW
   * - Eight reorder macros, 3 mW each
     - 24 mW
     - 30 mW
   * - Macros
     - 48 mW
     - 60 mW
   * - Standard cells
     - from the workload power run
     - 

The peak load is a sustained all-hit quad stream with a fill in flight. The
cell power and the total come from the sign-off power run on that workload and
are recorded in the run records when the routed design exists.

7 Hand-off views
================

``make`` builds every view below from a clean checkout with the installed
tools. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Merged layout of the block, with cells and macros
   * - LEF abstract
     - Outline, pins and blockages, with M8 and M9 blocked except the supply
       straps
   * - Liberty
     - Timing model of the block at the slow and fast corners
   * - Netlist
     - Final Verilog netlist with scan chains stitched
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for each of the modes ``func``, ``shift`` and ``mbist``
   * - Pin order
     - South and west edges, as section 2 gives
   * - Bump map
     - VDD and VSS bump positions on M9
   * - IR report
     - Static drop per rail at 1.25 times peak power
