================================
Adamant-TL1 Integration Notes
================================

1 Place in the chip
===================

Adamant-TL1 is the texture L1 of one texture processor, and the GPU holds forty
of them, one per compute unit. It is delivered as one hard block, ``tl1``,
whose outline was fixed at RTL freeze. Signal pins sit on the south and west
edges only, and the north and east edges carry none. The ports and their
protocols are given in the Adamant-TL1 Interface Specification.

These notes describe release 1.0, commit 689495e. Its record run r21 built
the same layout as the closing run r18 of commit 9bbef97, byte for byte in
the final DEF and netlist, and recorded the same figures, so figures named
after r18 below hold for the release layout.

1.1 Outline
-----------

The table gives the outline and the layers that the block uses.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 276.912 x 187.920 um (52,037 um2), 1.5:1, long side south
   * - Core
     - 272.592 x 183.600 um, 2.16 um inside the die edge on every side
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, which carry only the grid
   * - Signal pins
     - 1,125, of which 1,008 on the south edge (M5 and M7) and 117 on the
       west edge (M4 and M6), each touching the die edge
   * - Supply pins
     - ``VDD`` and ``VSS``, as the M9 straps of the grid
   * - Macros
     - Four ``fakeram_256x128`` banks and eight ``fakeregfile_128x64``
       reorder macros, all inside the core

1.2 Keep-outs
-------------

The LEF abstract blocks every layer from M1 to M9 over the whole outline,
apart from the pins and the supply straps, so the chip routes nothing across
the block. The block asks for no keep-out outside its outline. The ring of
2.16 um between the die edge and the core holds no cells, only the pins, and
the neighbours may abut the die edge. The
macros' own keep-outs (1.08 um at their sides and 0.54 um above and below) lie
inside the core and do not matter outside.

1.3 Neighbours and abutment
---------------------------

Three neighbours abut the south edge in the texture processor's column. The
table gives the stretch of the south edge that each one faces, from the pin
placement, with x measured from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Neighbour
     - Faces x (um)
     - Pins
     - Ports
   * - Address block
     - 2.3 to 50.2
     - 178
     - ``req_*``
   * - Filter block
     - 50.4 to 193.5
     - 530
     - ``tex_*``
   * - L2 return stub
     - 193.7 to 274.6
     - 300
     - ``miss_*`` (193.7 to 204.8), ``fill_*`` (205.1 to 274.6)

The west edge carries the register port, the clocks, the resets and the test
pins. Their sources are the register master, the chip's clock and reset
network and its test controller, which need not abut the block. A neighbour
that abuts without a routing channel places each of its pins at the x and on
the layer of the block's pin, as the Pin order of tl1 gives them.

The table gives the duties of each south neighbour at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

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

2 Pins
======

The position, layer and coordinates of every pin are given in the Pin order
of tl1, which the flow writes from the placed ports. This section gives the
groups on each edge. Within each bus, bit 0 is the westmost pin on the south
edge and the northmost pin on the west edge.

2.1 South edge
--------------

The four wide ports sit on the south edge in one run of 1,008 pins, at one
pitch of W / 1008, about 0.270 um, where W is the core width. Pins alternate
between M5 and M7 from the west end, so position p is on M5 when p is even and
on M7 when p is odd, and it lies about 2.16 + (p + 0.5) x W / 1008 um from the
die's south-west corner. The table gives the groups from west to east, which
the neighbours follow.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 12 18

   * - Group
     - Pins, west to east
     - Pins
     - Positions
     - x (um)
   * - Request
     - ``req_valid``, ``req_ready``, ``req_line0[0:23]``,
       ``req_line1[0:23]``, ``req_select[0:111]``, ``req_tag[0:15]``
     - 178
     - 0 to 177
     - 2.3 to 50.2
   * - Texel output
     - ``tex_valid``, ``tex_ready``, ``tex_tag[0:15]``,
       ``tex_data[0:511]`` (lanes 0 to 15)
     - 530
     - 178 to 707
     - 50.4 to 193.5
   * - Miss request
     - ``miss_valid``, ``miss_ready``, ``miss_line[0:23]``,
       ``miss_tag[0:15]``
     - 42
     - 708 to 749
     - 193.7 to 204.8
   * - Fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[0:255]``
     - 258
     - 750 to 1007
     - 205.1 to 274.6

2.2 West edge
-------------

The register port, clocks, resets and test pins sit on the west edge in one
run of 117 pins, about 1.57 um apart over the core height, alternating between
M4 and M6 from the north end. The table gives the groups from north to south.

.. list-table::
   :header-rows: 1
   :widths: 60 10 12 18

   * - Pins, north to south
     - Pins
     - Positions
     - y (um)
   * - ``reg_req``, ``reg_write``, ``reg_addr[0:5]``, ``reg_wdata[0:31]``
     - 40
     - 0 to 39
     - 185.0 to 123.8
   * - ``reg_ack``, ``reg_rdata[0:31]``
     - 33
     - 40 to 72
     - 122.2 to 72.0
   * - ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``, ``tck``, ``trst_n``
     - 6
     - 73 to 78
     - 70.4 to 62.6
   * - ``tms``, ``tdi``, ``tdo``, ``mbist_mode``, ``scan_mode``, ``scan_en``
     - 6
     - 79 to 84
     - 61.0 to 53.1
   * - ``scan_in[k]`` then ``scan_out[k]``, for k from 0 to 15
     - 32
     - 85 to 116
     - 51.6 to 2.9

3 Resets
========

3.1 Rules
---------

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
alone. ``trst_n`` resets the TAP directly, has no minimum width and may be
pulsed with ``tck`` stopped.

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time. Each
clears its two-stage reset synchronizers at once, and each synchronizer
releases its domain two edges of the domain's clock after the pin rises.
``rst_n`` has one in ``clk``, one in ``reg_clk`` and one in ``tck``. In
``scan_mode`` the synchronizers are bypassed and the internal resets follow
the pins directly.

3.2 Each reset alone
--------------------

The table gives what each reset does when it is asserted alone. The full rules
are given in the Adamant-TL1 Interface Specification, section 8, and the
Adamant-TL1 Specification, section 2.3.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Every ``clk``-domain register that carries a reset, at the first
       ``clk`` edge of the reset: quads taken and not delivered are dropped,
       the tag array is emptied, the wait store and the miss, request,
       fill-order and output queues are emptied, the reorder buffer is freed
       with both pointers at slot 0, ``POLICY`` and every counter read 0, and
       the MBIST controller goes idle with done and the fail flags clear.
       ``rst_n`` also reaches ``reg_clk`` and ``tck`` through reset
       synchronizers of their own, which take ``reg_ack`` low and make a
       status capture read done as 0
     - The contents of the twelve macros and data-only registers (the texels
       in the crossbar register and the output queue). The ``reg_clk`` side
       of the register port and the TAP
   * - ``reg_rst_n``
     - The ``reg_clk`` side of the register port: its handshake state, the
       request level to the core, ``reg_ack`` and ``reg_rdata`` (to 0), and
       its synchronizers
     - The whole ``clk`` domain, whose traffic goes on and whose counters keep
       counting, and the TAP
   * - ``trst_n``
     - The TAP state machine (Test-Logic-Reset), the instruction register
       (IDCODE), the MBIST start level and the ``tdo`` flop, at once. With
       start low, a BIST run in progress stops and the controller clears done
       and the fail flags
     - The functional ports and the register port

3.3 Ports during and after a reset
----------------------------------

The table gives the ports during each reset and after its release. Edges are
those of the domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the release
   * - ``rst_n``
     - ``req_ready``, ``fill_ready``, ``tex_valid`` and ``miss_valid`` fall in
       the cycle the reset arrives. ``reg_ack`` falls at the first
       ``reg_clk`` edge after ``rst_n`` falls and stays low. A register access
       not acknowledged when ``rst_n`` falls is performed after the reset
       ends
     - The core leaves reset at the second ``clk`` edge after ``rst_n``
       rises. ``req_ready`` rises at the third or fourth edge, and a quad
       offered from the first cycle is taken then. ``tex_valid`` and
       ``miss_valid`` stay low until there is traffic, and ``fill_ready``
       until the first miss transfer. After a reset ``tex_tag`` reads 0, and
       ``tex_data`` is undefined, until the first pass of the first quad
       enters the output queue, which for a quad of several passes is before
       ``tex_valid`` rises
   * - ``reg_rst_n``
     - ``reg_ack`` falls at once. An access in progress is performed once if
       its request level had reached the core, and not at all otherwise
     - The port leaves reset at the second ``reg_clk`` edge after
       ``reg_rst_n`` rises. A request raised in the first cycle after the
       release is sampled at the third ``reg_clk`` edge after ``reg_rst_n``
       rises (the fourth when ``reg_rst_n`` rises just ahead of an edge),
       which counts as edge 1 of the register handshake in the Adamant-TL1
       Interface Specification, section 7, and is served normally
   * - ``trst_n``
     - ``tdo`` is 0
     - The first rising edge of ``tck`` samples ``tms``, so an IDCODE read
       can begin in the first ``tck`` cycle

4 Clocks and port timing
========================

4.1 Clocks
----------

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

Every clock is timed with 30 ps of setup and 8 ps of hold uncertainty and an
on-chip variation derate of 5% on cells and nets, and 10% on the macros, which
have a typical view only.

4.2 Insertion delay and skew
----------------------------

Insertion delay is the arrival of the clock edge at the register clock pins,
from the clock pin driven by the constraints' port driver, with the parasitics
extracted from the routed layout. The project's clock-tree check measures it
for each clock, and its bound on skew is 40 ps. The table gives its figures on
the layout of run record r35 at each corner
(``CLOCK_CORNER`` set to SS, TT and FF, one session a corner). The twelve
macros' clock pins lie within the registers' range at every corner: 299.8 to
314.2 ps at SS, 220.1 to 230.5 ps at TT and 174.7 to 183.5 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 14 12 26

   * - Clock
     - Corner
     - Insertion delay (ps)
     - Mean (ps)
     - Skew (ps)
     - Run
   * - ``clk``
     - SS
     - 299.3 to 331.8
     - 314.9
     - 32.5
     - r35, own clock check
   * - ``reg_clk``
     - SS
     - 77.6 to 78.8
     - 78.4
     - 1.2
     - r35, own clock check
   * - ``tck``
     - SS
     - 101.1 to 104.8
     - 104.1
     - 3.7
     - r35, own clock check
   * - ``clk``
     - TT
     - 217.7 to 244.6
     - 230.1
     - 26.9
     - r35, own clock check
   * - ``reg_clk``
     - TT
     - 58.0 to 59.4
     - 58.8
     - 1.4
     - r35, own clock check
   * - ``tck``
     - TT
     - 72.7 to 75.4
     - 74.5
     - 2.7
     - r35, own clock check
   * - ``clk``
     - FF
     - 171.0 to 197.8
     - 182.7
     - 26.8
     - r35, own clock check
   * - ``reg_clk``
     - FF
     - 46.6 to 48.2
     - 47.5
     - 1.5
     - r35, own clock check
   * - ``tck``
     - FF
     - 56.7 to 58.8
     - 57.6
     - 2.1
     - r35, own clock check

On the layout of run record r13 the same check read 338.4 to 393.3 ps on
``clk``, 54.9 ps of skew, which the clock-gate copies of the present flow
brought within the bound. The layout of run record r34 read 42.7 ps at SS,
and the sizing of the leaf drivers after the tree brought it to the figure
above (Adamant-TL1 Specification, section 10.4).

The port budgets below count from the mean arrival at the block's registers.
The chip's clock tree therefore balances the block's ``clk`` pin against the
neighbours' registers by the block's mean insertion delay at each corner, or
accounts for the difference in the neighbours' budgets. The Liberty model of
each corner carries the insertion delay in its port arcs, which are timed from
the ``clk`` pin. The sign-off clock check holds the registers on the port paths
of ``clk`` within 30 ps of the mean arrival at every corner, inside the
block's own share of each budget.

4.3 Port budgets
----------------

The budget of a port is the time that the neighbour takes outside the block,
counted from the mean clock arrival at the block's registers. For an input it
is the latest arrival of the data at the pin, and the data must not change
before the clock edge (minimum 0). For an output it is the time from the pin
to the neighbour's register, setup included, and the neighbour's hold
requirement must not exceed 0. A port's handshake signal in the other
direction gets the same budget. The table gives the budgets in the functional
and BIST modes, which the sign-off configuration holds as the specification's
limits.

.. list-table::
   :header-rows: 1
   :widths: 38 18 10 17 17

   * - Ports
     - Neighbour
     - Clock
     - Input, max / min
     - Output, max / min
   * - ``req_valid``, ``req_line0``, ``req_line1``, ``req_select``,
       ``req_tag`` in, ``req_ready`` out
     - Address block
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``tex_ready`` in, ``tex_valid``, ``tex_tag``, ``tex_data`` out
     - Filter block
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``miss_ready`` in, ``miss_valid``, ``miss_line``, ``miss_tag`` out
     - L2 return stub
     - ``clk``
     - 550 / 0 ps
     - 550 / 0 ps
   * - ``fill_valid``, ``fill_data`` in, ``fill_ready`` out
     - L2 return stub
     - ``clk``
     - 550 / 0 ps
     - 550 / 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - Register master
     - ``reg_clk``
     - 5 / 0 ns
     - 5 / 0 ns
   * - ``tms``, ``tdi``, ``trst_n`` in, ``tdo`` out
     - Test controller
     - ``tck``
     - 4 / 0 ns
     - 4 / 0 ns
   * - ``scan_in[0:13]``, ``scan_out[0:13]``
     - Test controller
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``scan_in[14]``, ``scan_out[14]``
     - Test controller
     - ``reg_clk``
     - 4 / 0 ns
     - 4 / 0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - Test controller
     - ``tck``
     - 4 / 0 ns
     - 4 / 0 ns

Of a 1.0 ns cycle, the block meets the rest of each budget at SS (600 ps on
``req_*`` and ``tex_*``, 450 ps on ``miss_*`` and ``fill_*``), uncertainty
included. ``tdo`` leaves on the falling edge of ``tck`` and is taken on the
next rising edge, and the release of ``trst_n`` is timed as a recovery check
on ``tck``. In scan shift every scan port keeps 40% of the 10 ns period, 4 ns,
and the four wide ports keep their functional budgets as absolute times
against the 100 MHz clock. In ``scan_mode`` the neighbours ignore the wide
ports.

The other inputs carry no budget of this kind. The table gives their timing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pins
     - Timing
   * - ``rst_n``
     - Asynchronous. The assertion reaches the synchronizer and the port gates
       within one ``clk`` period, and the release is synchronized, so it has
       no hold relation to any clock
   * - ``reg_rst_n``
     - Asynchronous, with the assertion bounded to one ``reg_clk`` period
   * - ``scan_mode``, ``mbist_mode``
     - Static for a test session (section 6.1). Each sign-off mode holds them
       constant
   * - ``scan_en``
     - Constant within each sign-off mode. It switches between shift and
       capture, so placement and routing give it 400 ps outside against
       ``clk`` at 1 GHz, and its tree was built for the core clock

The block was timed with every input driven by a ``BUFx4_ASAP7_75t_L`` cell
and every output loaded with 5 fF. A weaker driver or a heavier load must be
timed at chip level with the Liberty model, which is written without the
driving cell.

5 Power and bumps
=================

5.1 Bumps
---------

Supply reaches the block only from bumps on a 50 um pitch, VDD and VSS
alternating in a checkerboard, landing on M9. Twenty-four bumps with 16 um pads
serve the block, twelve on each rail, in four rows of six. Their positions are
given in the Bump map of tl1 and summarized in the table, from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Columns, x (um)
     - 16.912, 66.912, 116.912, 166.912, 216.912, 266.912. The last column
       stands 10 um from the east edge, over the banks
   * - Rows, y (um)
     - 18.960, 68.960, 118.960, 168.960, centred on the die
   * - South-west bump
     - VDD, with the rails alternating along each row and each column
   * - M9 straps under each pad
     - Two or three of the pad's rail

The chip places the block so that these sites fall on its own bump grid. The
block's M9 straps are its supply pins, and the chip's grid does not cross the
block (section 1.2).

5.2 Power
---------

The peak load is a sustained all-hit quad stream with a fill in flight, with
activity from the testbench's workload run. Each bank is counted at 6 mW and
each reorder macro at 3 mW at 1 GHz, which are estimates. The table gives the
power of the sign-off power run on the layout of run record r13 (68.13 mW in
all, of which 49.2 mW in the macros). It is an estimate, because the macro
figures are.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - On the workload
     - At 1.25 times
     - Run
   * - Macros (the specification gives 4 x 6 mW + 8 x 3 mW = 48 mW)
     - 49.2 mW
     - 61.5 mW
     - r13
   * - Standard cells and clock tree
     - 18.9 mW
     - 23.7 mW
     - r13
   * - Block
     - 68.1 mW
     - 85.2 mW
     - r13

5.3 IR drop and the chip's share
--------------------------------

The specification's limit is 3% static drop per rail at 1.25 times the peak
power. Drops in the package, the chip's bump supply and the block add, so the
3% is shared out between the levels. The block's own drop is measured from its
bumps down to the cells, and the rest of the 3% is left to the chip. The table
gives the figures of the layout of run record r18 (commit 9bbef97), scaled
from the simulated power to 1.25 times, as static drop scales with current.
They rest on the estimated macro powers.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 14 18 12

   * - Rail
     - At the simulated power
     - At 1.25 times peak
     - Limit
     - Left to the chip
     - Run
   * - VDD
     - 1.21%
     - 1.52%
     - 3%
     - 1.48%
     - r18
   * - VSS
     - 1.25%
     - 1.56%
     - 3%
     - 1.44%
     - r18

The block's share of the drop is divided among its layers as the Adamant-TL1
Specification, section 12.2, gives. The grid is the same at final route as at
the floorplan.

6 Test
======

6.1 Modes
---------

The mode is set by three static pins, which the chip's test controller holds
for a whole test session and changes only while ``rst_n`` is low. A test
session ends with ``rst_n`` and ``reg_rst_n`` both asserted before functional
use. The table gives the settings, which the constraints of each sign-off mode
fix by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 13 25 28

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
     - Behaviour
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``reg_clk`` and ``tck`` 100 MHz
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - 0
     - All three at 100 MHz
     - Every flop takes its scan input and every clock gate is open. The
       internal resets follow the reset pins, which the test controller holds
       high
   * - Capture
     - 1
     - 0
     - 0
     - All three at 100 MHz
     - Clock gates follow their enables and the internal resets follow the
       reset pins. Not a mode of sign-off
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 1.0 GHz, ``reg_clk`` and ``tck`` 100 MHz
     - The macros belong to the MBIST controller. ``req_ready``,
       ``fill_ready``, ``tex_valid`` and ``miss_valid`` stay low, and the
       register port works

6.2 Scan chains
---------------

The design uses full scan with sixteen chains of 26,384 flops in all, as the
Adamant-TL1 Specification, section 9.1, gives. The table gives the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Chains
     - Clock
     - Length
     - Content
   * - 0 to 13
     - ``clk``
     - 1,875 or 1,876
     - Core flops, 26,253 in all, so three chains hold 1,876 and eleven
       hold 1,875
   * - 14
     - ``reg_clk``
     - 78
     - Register port handshake, its synchronizers and held data
   * - 15
     - ``tck``
     - 53
     - The TAP's 51 shift-register flops and the two flops of the done
       synchronizer

No chain mixes clock domains. The 18 flops with an asynchronous reset stay out
of the chains: the eight flops of the four reset synchronizers, and the TAP's
state register, instruction register, MBIST start flop and ``tdo`` flop. Each
``scan_out`` repeats its ``scan_in`` after as many shifts as the chain is long,
so one load of every chain takes 1,876 shifts, 18.76 us at 100 MHz. Outside
scan, each ``scan_out`` follows the last flop of its chain and is ignored, and
each ``scan_in`` is held at a defined level.

6.3 Test access port
--------------------

The TAP follows IEEE 1149.1 on ``tck``, with a 4-bit instruction register
whose Capture-IR value is 0001. Data is shifted least significant bit first.
The instruction register and the MBIST start level are updated on the falling
edge of ``tck``, and ``tdo`` leaves a falling-edge flop and is 0 outside
Shift-IR and Shift-DR. The table gives the instructions and their data
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Instruction
     - Code
     - DR length
     - Data register
   * - IDCODE
     - 0001
     - 32
     - 0x1A71_1001, selected in Test-Logic-Reset
   * - MBIST_CTRL
     - 1000
     - 1
     - Start level. Capture-DR loads its present value, and Update-DR sets
       it. Test-Logic-Reset, entered through ``trst_n`` or ``tms``, clears it
   * - MBIST_STATUS
     - 1001
     - 13
     - Bit 0 done, bits 12:1 the fail flags, captured at Capture-DR
   * - BYPASS
     - 1111
     - 1
     - Captures 0. Every other code also selects BYPASS

The block has no boundary register and is reached as one TAP on the chip's
test network. The manufacturer field of IDCODE, bits 11:1, reads 0 and is
assigned at chip integration.

6.4 Memory BIST
---------------

The MBIST controller runs March C- on all twelve macros in parallel at 1 GHz,
one operation a cycle on one address that all macros share, and then a
write-mask test on the reorder macros. March C- runs over the 256 bank
addresses, and the reorder macros take part at addresses 0 to 127 of each
element. The table gives the operation cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - Element
     - Macros
     - Operations
     - Addresses
     - Cycles
   * - up(w0)
     - All
     - 1
     - 256
     - 256
   * - up(r0, w1)
     - All
     - 2
     - 256
     - 512
   * - up(r1, w0)
     - All
     - 2
     - 256
     - 512
   * - down(r0, w1)
     - All
     - 2
     - 256
     - 512
   * - down(r1, w0)
     - All
     - 2
     - 256
     - 512
   * - up(r0)
     - All
     - 1
     - 256
     - 256
   * - up(mask test)
     - Reorder
     - 9
     - 128
     - 1,152
   * - Total
     - 
     - 
     - 
     - 3,712

March C- takes 10 operations on each of 256 addresses, 2,560 cycles, and the
mask test 9 operations on each of 128 rows, 1,152 cycles, which gives 3,712
operation cycles. The controller starts one cycle after it sees the
synchronized start level, and done rises four cycles after the last operation
(two to its compare and two more so that the fail flags are settled). Done
therefore rises 1 + 3,712 + 4 = 3,717 ``clk`` cycles after the controller sees
the start level. The start level crosses into ``clk`` in two or three edges,
so done rises 3,719 or 3,720 ``clk`` cycles, about 3.72 us, after Update-DR
sets start. Done then crosses into ``tck`` in two or three edges, so at 1 GHz
and a 100 MHz ``tck`` it can be read about 3.75 us (375 ``tck`` cycles) after
Update-DR.

A run is made with ``mbist_mode`` high, as the Adamant-TL1 Interface
Specification, section 9.3, gives.

1. Load MBIST_CTRL and shift in 1. Update-DR raises the start level.
2. Load MBIST_STATUS and read its 13 bits until done is 1. If ``rst_n`` may
   fall during the reads, take done only from two successive reads that
   agree.
3. Shift 0 into MBIST_CTRL, which returns the controller to idle and clears
   done and the fail flags.

The status register is read as the table gives. Bit 0 leaves ``tdo`` first.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Status
     - Meaning
   * - Done 1, bits 12:1 all 0
     - Pass. Every macro is free of stuck cells and stuck write-mask bits
   * - Done 1, some of bits 12:1 set
     - Fail. Bit k + 1 names bank k (k from 0 to 3) and bit m + 5 names
       reorder macro m (m from 0 to 7)
   * - Done 0
     - Run not finished. Done stays 0 while start is 0 or ``mbist_mode`` is
       low, and the fail bits read 0 while done reads 0, so a run that never
       shows done within the time above is not a pass

A core reset during a run clears the controller, and the run starts again
once the reset ends if start is still 1. ``trst_n`` clears start and stops the
run.

6.5 Test controller duties
--------------------------

The chip's test controller has the duties below.

* It holds ``scan_mode`` and ``mbist_mode`` static for a whole test session,
  changes them only while ``rst_n`` is low, and ends the session with
  ``rst_n`` and ``reg_rst_n`` both asserted.
* In scan shift it sets ``scan_mode`` and ``scan_en`` high, holds ``rst_n``
  and ``reg_rst_n`` high, and drives ``clk`` and ``reg_clk`` at 100 MHz. The
  block has no test clock multiplexer of its own. It drives ``tck`` for
  chain 15.
* It drives the sixteen chains on ``scan_in[15:0]`` and reads
  ``scan_out[15:0]``.
* It runs memory BIST through the block's TAP with ``mbist_mode`` high and
  ``clk`` at 1 GHz (section 6.4).
* It assigns the manufacturer field of IDCODE.

6.6 What was shown on the netlists
----------------------------------

The table gives where each test feature was run, and on which design. The
gate-level runs are zero-delay simulations, and the timing of each mode comes
from sign-off timing.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Feature
     - Run
     - Result
   * - Scan shift
     - The project's scan shift check simulates the final netlist with
       ``scan_mode`` and ``scan_en`` high, the reset pins high and all three
       clocks at 100 MHz, shifts a distinct pattern through all sixteen chains
       and checks every flop in place and polarity. It shifts only, with no
       capture cycle
     - 16 chains, 26,385 flops, passed on the layout of run record r13
   * - Scan capture
     - The project's scan capture check (added after the release) loads a
       random state through all sixteen chains of the final netlist, sets
       ``scan_en`` low and the other inputs at random, pulses one clock
       once and unloads the chains, against the synthesized netlist with the
       same state, inputs and macro read data deposited; eight patterns,
       three of them with one reset pin low over the capture. No test
       patterns have been generated and fault coverage is not measured
     - 0 of 211,080 chain-flop values and 0 of 112 others differ, none
       unknown; passed on the release layout in run record r27
   * - Memory BIST, clean
     - Bench run test=mbist, on the RTL in the bench check, and on the
       synthesized and final netlists in the sign-off gate-level simulation,
       from three random starts and from all ones. It includes a core reset
       in mid-run
     - Every fail flag 0, passed in run record r13
   * - Memory BIST, planted faults
     - The same run with a cell of bank 3 stuck at 1 and write-mask bit 0 of
       reorder macro 0 stuck, on the same designs
     - Fail flags of bank 3 and reorder macro 0 only (status bits 4 and 5),
       passed in run record r13
   * - TAP
     - Bench run test=tap (IDCODE after ``trst_n``, BYPASS, unused codes,
       paused shifts, a start outside ``mbist_mode``), on the same designs
     - Passed in run record r13
   * - Timing of each mode
     - Sign-off timing of ``func``, ``shift`` and ``mbist`` at SS, TT and FF,
       with extracted parasitics
     - Passed in run record r13 (section 7.1)

7 Margins, estimates and limits
===============================

7.1 Margins left for the chip
-----------------------------

The block meets hold on every port with a minimum outside delay of 0, under
8 ps of hold uncertainty. A neighbour's register whose clock arrives later
than the block's mean, or whose own hold requirement exceeds 0, takes from the
hold slack that the block leaves, beyond the 8 ps that the block already
allows for. The table gives the worst slack over all paths and modes from
the whole sign-off runs of the closing layouts; r18 is the layout of the
release.

.. list-table::
   :header-rows: 1
   :widths: 28 14 28 30

   * - Figure
     - Slack
     - Layout
     - Run
   * - Hold, FF
     - +5.6 ps
     - Commit 9bbef97
     - r18
   * - Setup, SS
     - +56.1 ps
     - Commit 9bbef97
     - r18
   * - Hold, FF
     - +5.8 ps
     - Commit 3f21a9f
     - r16
   * - Setup, SS
     - +56.5 ps
     - Commit 3f21a9f
     - r16

The hold margin left for the chip is therefore +5.6 ps at FF on the layout of
the release (commit 9bbef97, r18; r17's cut-off run of 737049a read the same). The IR drop left to the
chip is given in section 5.3.

7.2 Figures that rest on typical-only macro views
-------------------------------------------------

The kit gives both macros a typical view only. Sign-off uses it at every
corner with twice the derate, 10%, and the figures below are estimates for
that reason.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Why it is an estimate
   * - Setup at SS and hold at FF on paths through a macro
     - The macros' read access (218 ps), setup and hold (50 ps) come from the
       typical view
   * - The Liberty models at SS and FF
     - Their arcs through the macros use the typical view
   * - Clock arrival at the macros
     - The macros' clock pins are timed with the typical view
   * - Power and IR drop (sections 5.2 and 5.3)
     - The macro power is the specification's estimate, added to views whose
       power was zeroed

7.3 Known limits of the release
-------------------------------

The table gives the known limits with the run that measured each.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure and cause
     - Run
   * - Cold 1:1 fill rate (own goal of 20 cycles a line)
     - 20.00 cycles a line over 48 lines in the steady state that the
       Adamant-TL1 Specification, section 11.6 derives, the banks' bound, so
       the goal is met. Over the lines requested after the reorder buffer
       first fills the figure is 20.11, from a one-time settling of about six
       cycles, which the bench prints with no bound. The specification's fill
       rate of 8 cycles a line is met
     - r14, r33
   * - ``clk`` skew against the tree's bound of 40 ps
     - 32.5 ps at SS on the layout of r35 (release 1.2), after the leaf
       drivers of the tree were sized towards the mean arrival; the tree
       builder's own skew was 42.7 ps on that placement (r34), and varied
       from 24 to 48 ps between earlier placements (54.9 ps on r13's layout,
       38.3 ps on r18's)
     - r13, r18, r34, r35
   * - Global-route overflow
     - 1,549 tracks on the layout of r13, none at the end of global routing
       on the layout of r18. Detailed routing ends with no violation on
       both
     - r13, r15, r18
   * - Slew on two hold buffers at SS
     - 0.424 ns against 0.320 ns on the layout of commit 63bf8b7, repaired by
       the flow of commit 3f21a9f; no limit broken in r16 or r18
     - r15, r16, r18
   * - Port buffer on ``trst_n``
     - The repairs hung the TAP's ``tdo`` register reset pin on ``trst_n``
       directly in r16; commit 737049a restores the buffer, and r18's
       electrical check passed
     - r16, r18
   * - Hold margin at FF
     - +5.6 ps (section 7.1)
     - r18
   * - Size
     - 77,445 cells against the estimate of 47,000 (ceiling 94,000), because
       of the wait store. Moving its selects into the reorder rows is the
       first area and power recovery to study
     - r12, r13
   * - Mutant of the output queue
     - One survives. It cannot be reached (Adamant-TL1 Specification, section
       11.4), and the depth check runs only in the script's bench
     - r13
   * - Protocol models
     - Rules R10 to R13 of the wait store were modelled at the same time as
       their RTL, not before it
     - 
   * - DRC
     - The deck ran on a share of the die's windows
     - r13
   * - Scan
     - Shift and a random-state capture are simulated on the final netlist,
       zero-delay, and no test patterns or fault coverage exist (section
       6.6)
     - r13, r27
   * - Parasitics
     - The kit holds one extraction model, so one extraction serves every
       corner
     - 
   * - Macro views
     - Typical only (section 7.2)
     - 

8 Hand-off views
================

``make views`` builds every view below from the final layout, after the flow,
from a clean checkout with the installed tools, and reads each view back once.
The Pin order of tl1 and the Bump map of tl1 are generated again by make, each
naming its generator, and must equal the committed documents. No other view is
committed. The views are written with a README that lists every file with its
checksum and the result of each read-back. The table lists the views.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Content
     - Read back
   * - GDS
     - Merged layout of the block. The kit ships no layout for its two SRAM
       macros, so their cells are empty
     - Top cell, outline, every component and pin label of the final layout
   * - LEF abstract
     - Outline, pins and supply straps, with M1 to M9 blocked over the
       outline (section 1.2), written by the place-and-route tool
     - Outline, class, pins and their edges, supply layers, obstructions
   * - Liberty
     - Timing model of the functional mode at SS, TT and FF, written by the
       place-and-route tool's timer, one session a corner, without the port
       driving cell
     - Pins against the netlist's ports, and arcs against the block's own
       timing (section 8.1)
   * - Netlist
     - Final Verilog netlist with scan chains stitched
     - Linked with the TT parasitics, every loaded driver annotated
   * - SPEF
     - Parasitics extracted by OpenROAD from the final layout with the kit's
       rules and cut resistances, which is the extraction that the sign-off
       run times. One file for each of SS, TT and FF. The rules hold one RC
       model, so the three files hold the same extraction, and each says so
       in its first lines
     - The three files hold one extraction, equal to the sign-off run's
       extraction of the same layout apart from its date line, and each is
       read in the timing of its corner
   * - SDC
     - Constraints of the modes ``func``, ``shift`` and ``mbist``, each
       written by OpenROAD after the mode's constraints were read on the
       final netlist with the SS, TT and FF libraries and parasitics loaded.
       Each file stands alone
     - Read on the final netlist: no file sourced, the three clocks, the
       levels of the mode pins, a budget on every other port, and the same
       lines when the timer writes the read constraints out again
   * - Pin order
     - The Pin order of tl1 (section 2)
     - Equal to the committed document, every pin centre on the abstract's
   * - Bump map
     - The Bump map of tl1 (section 5.1)
     - Equal to the committed document, drawn for the abstract's die
   * - IR report
     - Static drop per rail at 1.25 times peak power, from the sign-off run
       of the same layout
     - Both rails, their scaling and verdict, the layout's checksum

The port budgets count from the mean clock arrival at the registers (section
4.3). In each SDC file every budget names the register clock pin of its clock
whose arrival lies nearest that mean at all three corners, as found on the
final layout, so the file needs no helper to be read. The reasons for the
timing exceptions are given in the block's constraint sources, and the written
files carry the exceptions without them.

On the final layout of run r18 (commit 9bbef97) the parasitics hold 144.678 pF
and 39.609 Mohm in all, the figures of the sign-off run's extraction. The
place-and-route tool's own extraction of the same layout held 159.1 pF (10%
more) and 38.93 Mohm, and is not used for the views.

8.1 Timing model against the block
----------------------------------

The model of each corner was compared with the block's own flat timing, taken
with OpenSTA on the final netlist with the same parasitics and the functional
constraints less the port driving cell, one corner a session. Clock and data
ports are ideal, since the model's arcs are read at zero transition, and every
output carries 5 fF. The model's setup and hold arcs carry the constraints'
on-chip variation derates. Its clock to output and clock tree arcs carry none,
so that the chip's own derates apply to them as to any cell, and they are
compared after the derates of 1.05 (late) and 0.95 (early). An arc fails the
check when it is more than 2 ps easier than the block, or more than 10 ps
harder. The table gives the largest difference of each kind on the final layout
of run r35 (the layout of release 1.2), with the models written as run r36
writes them, each input of a gate timed alone (below). A positive difference
is a larger requirement or a later output in the model.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 12 28

   * - Arcs
     - Count
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Port
   * - Setup
     - 990
     - -1.88
     - -2.14
     - -1.16
     - ``miss_ready``, falling
   * - Hold
     - 990
     - -0.30
     - -0.15
     - +0.16
     - ``scan_in[13]``, ``scan_in[10]``, ``req_select[32]``
   * - Clock to output, late
     - 1,244
     - -6.93
     - -3.96
     - -3.07
     - ``fill_ready`` (SS), ``miss_valid`` (TT, FF), falling
   * - Clock to output, early
     - 1,244
     - +3.62
     - +2.28
     - +1.52
     - ``fill_ready``, rising
   * - Earliest ``clk`` insertion
     - 
     - -0.12
     - -0.02
     - +0.03
     - 
   * - Latest ``clk`` insertion
     - 
     - -0.15
     - +0.03
     - +0.08
     - 
   * - Result, as written
     - 
     - Fail, 5 arcs
     - Fail, 5 arcs
     - Fail, 2 arcs
     - 
   * - Result, with margins
     - 
     - Pass
     - Pass
     - Pass
     - 

The place-and-route tool's timer, which writes the models, by default times
the inputs of a gate that carry one signal as switching together, which
shortens such a gate's early delay; OpenSTA times each input on its own. With
that default the SS model's hold arc of ``fill_valid`` was 10.33 ps harder
than the block (8.95 ps at TT, 7.29 ps at FF, run r35): the early path from
``fill_valid`` ends in an OA332x1 gate whose inputs B1 and C2 both follow the
port, and that gate took 12.74 ps in the place-and-route tool's timer against
33.14 ps in OpenSTA. The models are now written with each input of a gate
timed alone, so that they read the block as its flat timing and sign-off do;
no arc is then more than 0.94 ps harder than the block at any corner.

Nearly every arc lies within 1 ps of the block (4,460, 4,462 and 4,463 of
4,468 at SS, TT and FF). The larger differences fall on outputs whose last
gate drives a resistive net (``fill_ready``, ``miss_valid``, ``tex_valid``)
and on the setup arc of ``miss_ready``. Where the model is harder than the
block, it only takes margin from the chip. Where it is easier, it would hide
the block's timing from the chip. As written, the check fails at SS on five
arcs (the falling late outputs of ``fill_ready`` by 6.93 ps, ``miss_valid`` by
6.56 ps and ``tex_valid`` by 3.96 ps, the rising early output of
``fill_ready`` by 3.62 ps and the rising late output of ``miss_valid`` by
2.30 ps), at TT on five (up to 3.96 ps, ``miss_valid``) and at FF on two (up
to 3.07 ps, ``miss_valid``); about a quarter of all arcs are easier by less
than the tolerance. The margins below remove every such difference.

The models are therefore delivered with margins, so that no arc is easier
than the block at any corner. ``make view-margins`` compares the models as the
place-and-route tool's timer writes them with the block, at each corner, and
lists every arc that is not harder than the block in the margins table of the
views' scripts, with its difference rounded up to the next 0.1 ps step above
it, in the model's own units (for a clock to output arc, before the chip's
derate of 1.05 or 0.95). ``make views`` writes each model and then adds the
table's margins of its corner to it: a setup or hold requirement grows, a late
clock to output grows and an early one shrinks, over the whole table of the
arc. The table now in use was measured in run r36 on the layout of release
1.2 (run r35), and the table below gives its extent. The comparison then
judges the delivered models with unchanged bounds, so a margin too small for
another layout fails it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Margins (run r36)
     - SS
     - TT
     - FF
   * - Arcs with a margin, of 4,468
     - 1,115
     - 973
     - 1,184
   * - ``fill_ready``, late clock to output, falling
     - 6.6 ps
     - 3.1 ps
     - 2.3 ps
   * - ``miss_valid``, late clock to output, falling
     - 6.3 ps
     - 3.8 ps
     - 3.0 ps
   * - ``fill_ready``, early clock to output, rising
     - 3.9 ps
     - 2.4 ps
     - 1.6 ps
   * - ``tex_valid``, late clock to output, falling
     - 3.8 ps
     - 2.4 ps
     - 1.5 ps
   * - Any other arc
     - at most 2.2 ps (``miss_valid``, late rising)
     - at most 2.2 ps (``miss_ready``, setup)
     - at most 1.2 ps (``miss_ready``, setup)

With the margins every arc of the three models is as hard as the block or
harder, and none is more than 0.94 ps harder, so the comparison passes at SS,
TT and FF (run r36). The margins take from the chip no more than the two
timers' difference on each arc, rounded up.

The cause is the timer that writes the model. ``make view-timers`` times the
worst path to each of the two ports, stage by stage, in the sign-off timer
(OpenSTA) and in the place-and-route tool's timer, with the model's netlist,
parasitics and constraints. At SS the place-and-route tool's timer gives the
ports 624.13 and 585.49 ps (late, rising and falling ``tex_valid``) and
384.26 ps (early, rising ``fill_ready``), within 0.5 ps of the model's own
arcs (624.33, 586.01, 384.04 ps); OpenSTA gives 626.40, 589.97 and
381.63 ps. On each path one single-drive gate drives a resistive net, and the
two timers read the slew at its output differently while they agree on its
delay: the NAND2x1 that gates ``tex_valid`` with the core reset drives
9.57 fF, at 147.2 ps rising and 112.3 ps falling in OpenSTA against 124.1 and
83.4 ps in the place-and-route tool, so that the buffer behind it is 2.30 and
4.35 ps faster there; the AOI21x1 ahead of ``fill_ready``'s output buffer
drives 6.37 fF at 63.4 ps in OpenSTA against 84.3 ps, so that the output
buffer is 2.66 ps slower there. Both timers name their delay calculator
``dmp_ceff_elmore``, and the place-and-route tool's timer has no other: asked
for any of OpenSTA's other calculators, it keeps its own. The parasitics are
not the cause: with the place-and-route tool's own extraction the same four
arcs failed, by up to 4.73 ps. The figures are those of run r23, ``make
view-timers`` after ``make views`` on the build of the record run r21 (the
release layout); at TT the same gate gives ``tex_valid`` 430.74 ps in
OpenSTA against 427.56 ps, and the model 428.11 ps.

Three ways to bring the model within tolerance were tried and failed: the
sign-off extraction in place of the router's, OpenSTA's own model writer
(below), and the router's timer with OpenSTA's delay calculators. A fourth,
stronger drivers on the two gates, was judged before any change to the
layout: ``make view-timers`` with ``VIEW_RESIZE`` resized the NAND2x1 to a
NAND2x2 and the AOI21x1 to its faster threshold flavour in both timers, on
the same parasitics (run record r25). Both slews fell, but the timers stayed
about 27 ps apart on the NAND gate's net, and the differences between the
timers' arrivals at SS grew from -4.48 and -2.27 ps to -5.64 and -3.24 ps on
the late ``tex_valid`` paths while the early
``fill_ready`` path fell only from +2.63 to +2.38 ps. The timers disagree on a gate's slew
into a resistive net whatever the gate's drive, so the release layout is
kept, and the margins above take the difference into the models.

OpenSTA's own model writer was run at SS on the same netlist, parasitics and
constraints, and the comparison found 4,444 faults in its model. It writes no
early clock to output arc, its setup and hold arcs leave out the on-chip
variation derates (4.9 to 31.8 ps easier than the block), and its late clock
to output arcs are 6.8 to 14.8 ps harder. Its file also lacks the semicolon after the cell's
area. The models are therefore written by the place-and-route tool's timer.

The model gives the clock tree's spread but not its mean. The table gives the
insertion of ``clk`` at the registers in the same sessions, with the derates,
against the model's clock tree arcs and the midpoint of their range.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Model range (ps)
     - Model midpoint (ps)
   * - SS
     - 260.07
     - 222.49
     - 300.38
     - 222.52 to 300.36
     - 261.44
   * - TT
     - 196.97
     - 166.81
     - 224.52
     - 166.87 to 224.52
     - 195.70
   * - FF
     - 161.90
     - 136.12
     - 185.16
     - 136.18 to 185.21
     - 160.70

The port budgets count from the mean arrival (section 4.3), which the chip takes
from the block's timing, not from the midpoint of the model's range.

8.2 Using the model
-------------------

The chip must account for the differences below, each seen on the final layout
of run r18 at SS. The models carry the margins of section 8.1, up to 6.6 ps on
the late falling output of ``fill_ready`` at SS, so the chip times these ports
as the block is or slightly harder, and needs no allowance of its own for the
two timers' difference.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Difference and what the chip does
   * - Output load
     - The model gives the block's own wire on each output as the pin's
       capacitance, and its clock to output arcs count that wire in the load.
       OpenSTA and the place-and-route tool leave an output pin's capacitance
       out of the net's load, so the chip adds it to each output net. Without
       it the outputs read early, by up to 19.6 ps (``miss_valid``) and 12.1 ps
       (``req_ready``) on the functional ports, and by up to 117.3 ps on
       ``scan_out[8]``, whose chain ends far from its pin
   * - ``rst_n`` and ``reg_rst_n``
     - The block bounds the assertion paths to one period of the domain's
       clock with the clock latency ignored, which a Liberty arc cannot carry.
       The model holds their recovery checks as setup arcs instead (-127.96 ps
       to ``clk`` and -62.02 ps to ``reg_clk``), and the chip times both pins
       by its own reset constraints
   * - Mode pins
     - ``scan_mode``, ``scan_en`` and ``mbist_mode`` are constant in the
       functional mode and have no arcs
   * - Other modes
     - The models hold the functional mode only. Shift and BIST are timed
       with the block's own constraints and parasitics
