==========================
Adamant-TL1 Specification
==========================

1 Design
========

Adamant-TL1 is the texture L1 cache and texel reorder buffer of one texture
processor. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C)
as one flat level named ``tl1``. The GPU holds forty of them, one per compute
unit.

A quad enters on the request port. Both of its line addresses are looked up
in the tag array, the quad takes the next reorder-buffer slot, and its sixteen
texels are read from the texel banks through the crossbar and written into that
slot. A quad that names a missing or still-filling line waits in the wait-store
entry of its reorder slot and is replayed once its lines are present. Missing lines are requested from L2
on the miss port and return on the fill port. Complete slots are drained in
request order to the filter block. The register port sets the replacement
policy and reads the hit and stall counters.

The ports, their protocols and the register map are given in the Adamant-TL1
Interface Specification. This document gives the microarchitecture, the
floorplan, the power grid and the targets, and derives the main sizes.

1.1 Sizes
---------

The sizes below are fixed by the architecture. ``MISS_DEPTH``, the number of
lines outstanding at once (section 7.3), is 16, the top of its accepted range
of 4 to 16, so that the lines outstanding cover 128 cycles of L2 round trip
(sections 11.6 and 11.10).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Storage
   * - Line
     - 256 bytes
     - 64 texels of 32 bits, an 8 x 8 tile in Morton order
   * - Tag array
     - 64 lines
     - Flops, fully associative
   * - Texel banks
     - 4 x 256 x 128 bits
     - ``fakeram_256x128``, 1RW, 16 KB in all
   * - Reorder buffer
     - 128 slots of 512 bits
     - Eight ``fakeregfile_128x64``, 1R1W with bit write mask
   * - Quad tags
     - 128 x 16 bits
     - Flops
   * - Wait store
     - 128 quads of 126 bits
     - Flops, one entry for each reorder slot
   * - Miss queue
     - 16 lines
     - Counted in lines outstanding, ``MISS_DEPTH``
   * - Request queue
     - 16 lines
     - The miss port register and a store of ``MISS_DEPTH`` - 1 lines
   * - Fill-order queue
     - 16 lines
     - Flops, ``MISS_DEPTH``
   * - Output queue
     - 3 quads of 528 bits
     - Flops
   * - Instances
     - 77,445 and 12 macros
     - Planned size, from the synthesis of the frozen RTL (section 11.10)

1.2 RTL freeze
--------------

The RTL is frozen at commit 42d8d57, with ``MISS_DEPTH`` at 16 lines. Its
synthesis gives 77,445 cells of 13,231.8 um2, 1,923.5 um2 more once the flops
are scan twins, and twelve macros of 7,865.1 um2. At 46% starting utilization
and 1.5:1 these give a core of 272.592 x 183.600 um (50,048 um2) and a die of
276.912 x 187.920 um (52,037 um2), as section 10.1 gives, and the outline stays
fixed from now on. A later change to the RTL needs a reason from a report, a
review or a failing test, stated in its commit.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

Three clocks are used, and they are asynchronous to each other. The table
gives their periods in each mode.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Clock
     - ``func``
     - ``shift``
     - ``mbist``
     - Use
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 1.0 ns
     - Core, macros, policy register and counters, MBIST controller
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - 10 ns
     - Register port handshake
   * - ``tck``
     - 10 ns
     - 10 ns
     - 10 ns
     - TAP

The 1.0 GHz core clock is half the command clock of the console's 16 Gb/s
GDDR6, so fills reach the block on ``clk`` and cross no clock boundary. In scan
shift the chip's test clock controller drives ``clk`` and ``reg_clk`` at
100 MHz, so no test clock multiplexer sits in the 1 GHz tree.

2.2 Modes
---------

The mode is set by three static pins, which the chip's test controller holds
for a whole test session.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - 0
     - Scan chains shift, resets taken from the pins
   * - ``mbist``
     - 0
     - 0
     - 1
     - Functional ports idle, macros driven by the MBIST controller

Scan capture uses ``scan_mode`` high with ``scan_en`` low at the shift
frequency.

2.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` side of
the register port. Each is asserted asynchronously and released through a
two-stage reset synchronizer, whose flops carry an asynchronous reset and stay
out of the scan chains. The synchronizer gives two internal signals. The
active-high level ``core_rst`` is used as a synchronous reset by every other
register, because ASAP7 has no scan flop with an asynchronous reset. The
asynchronously asserted ``core_rst_async_n`` gates the handshake outputs
``req_ready``, ``fill_ready``, ``tex_valid`` and ``miss_valid``, so they fall in
the cycle the reset arrives. ``reg_ack`` comes from two ``reg_clk`` flops,
the acknowledge and the flop that hides it during a core reset, gated by the
``reg_clk`` domain's asynchronously asserted reset. ``rst_n`` also has a
reset synchronizer of the same kind in ``reg_clk`` and one in ``tck``, so that
the register bridge and the TAP see a core reset as soon as ``rst_n`` falls. In
``scan_mode`` the internal resets are taken from the pins directly.

``trst_n`` resets the TAP state machine and the TAP's instruction, start and
``tdo`` flops directly, on assertion and on release, as IEEE 1149.1 requires.
Its release is timed as a recovery check on ``tck``. The TAP's shift registers
carry no reset, because every capture loads them.

Every clock-gate enable includes its domain's reset, so that gated registers
see the synchronous reset. Registers that hold only data, such as the texels in
the crossbar register and the output queue, carry no reset.

What a reset of one domain alone does at the ports is given in the Adamant-TL1
Interface Specification, section 8.

2.4 Clock-domain crossings
--------------------------

Every crossing uses one of the schemes below. Each synchronizer is the
project's two-flop wrapper, and every multi-bit value crosses as held data
that is stable before its qualifying level changes.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Direction
     - Scheme
   * - Register request level
     - ``reg_clk`` to ``clk``
     - Level synchronized, address, write flag and write data held in
       ``reg_clk`` flops loaded one edge before the level rises
   * - Register acknowledge level
     - ``clk`` to ``reg_clk``
     - Level synchronized, read data held in ``clk`` flops loaded at the edge
       that raises the level and captured into ``reg_clk`` flops after the
       synchronized level is seen
   * - Core reset
     - ``rst_n`` to ``reg_clk`` and ``tck``
     - Reset synchronizer in each domain, asserted at once and released at the
       second edge. In ``reg_clk`` it keeps an acknowledge from being taken and
       takes ``reg_ack`` low, in ``tck`` it reads done as 0
   * - MBIST start
     - ``tck`` to ``clk``
     - Level synchronized
   * - MBIST done
     - ``clk`` to ``tck``
     - Level synchronized, the twelve fail flags held data qualified by done
       and by the ``tck`` copy of the core reset

3 Pipeline
==========

3.1 Stages
----------

The pipeline has nine stages. Edges are counted from the ``clk`` edge at which
a request is accepted, which is edge 0. The table gives the register that each
stage loads and the edge at which a single-pass hit loads it, with an empty
buffer and ``tex_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Edge
     - Work
   * - R
     - 0
     - Main register and one skid register on the request, so that
       ``req_ready`` is a flop output
   * - L
     - 1
     - Both line addresses compared with all 64 tags, and both hit vectors
       encoded to line slots, in one cycle. Both addresses also compared with
       the two lines of the quad at A
   * - A
     - 2
     - Lookup corrected for the quad ahead, line state read, use counts raised,
       victims taken, reorder slot and quad tag written, new lines queued for
       L2, quad sent to P or to the wait store, events registered
   * - P
     - 3
     - One pass planned per cycle: bank rows, conflict check and texel mask,
       avoiding the next fill-write cycle. Replays have priority over new hits
   * - B
     - 4
     - Bank read, or a paired fill write, which has priority. Use counts
       lowered at a quad's last pass
   * - X
     - 5
     - Sixteen 16:1 lane multiplexers on the banks' registered outputs, into
       the crossbar register
   * - W
     - 6
     - Reorder-buffer write of one pass, masked by texel
   * - D
     - 7 or later
     - Read at the retire pointer when the head slot is complete and the
       output queue has room by its registered count
   * - O
     - 6 or later
     - Three-entry output queue driving the ``tex_*`` port from flops

3.2 Timing of a hit
-------------------

A single-pass hit at the head of an empty buffer is merged from the crossbar
register straight into the output queue at edge 6. ``tex_valid`` is then high
in the following cycle, and the texel handshake takes place at edge 7. P issues
one pass per cycle, so each further pass adds one edge, and a four-pass quad
leaves at edge 10. A cycle in which P holds a pass for a fill write adds one
more edge. The latency is the edge of the texel handshake minus the edge of the
request handshake.

A slot that is not merged is written at W and marked complete at edge 6. D can
read it at edge 7, its data enters the output queue at edge 8, and the texel
handshake of a single-pass hit takes place at edge 9. Such a slot is not held
to the latency bound, because it waits behind older slots or a full output
queue.

3.3 Throughput
--------------

A stream of conflict-free hits moves one quad per cycle through every stage.
In the steady state each slot reaches X as the head slot, is merged and
retires, and the next slot follows one cycle later. When the output queue
fills, slots retire through W and D instead, and the three-entry queue keeps
one quad per cycle once ``tex_ready`` is high again (section 11.4). A stream
that retires through D stays on D until a cycle in which no first pass reaches
X, because each next slot's first pass arrives while the read of the slot
ahead is in flight (section 6.3).

4 Tag array
===========

4.1 Line state
--------------

The tag array holds 64 lines in flops, one clock gate each. Every line holds
the fields below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - Address
     - 24
     - Line address, bits 31:8 of the byte address
   * - Valid
     - 1
     - The line holds an address
   * - Present
     - 1
     - All eight beats of the line are in the banks
   * - Filling
     - 1
     - The line is allocated and its fill is not yet complete
   * - Use count
     - 8
     - Quads that name the line and have not made their last bank read

A line compares as a hit when it is valid and its address matches, whether it
is present or filling. A line is free to be a victim when its use count is zero
and it is not filling. An invalid line is always free.

4.2 Lookup and correction
-------------------------

L compares both request lines with all 64 tags against the tag state of that
cycle and registers the two hit flags and encoded line slots. That state does
not include the allocation that the quad at A may make at the edge at which the
new quad enters A. L therefore also compares both request lines with the two
line addresses of the quad at A and registers the four results. In the new
quad's first cycle at A these results are qualified with the allocations
actually made at that edge. A line allocated at that edge is found in its new
slot, and a registered hit on a slot that was just given to another address is
void. The corrected hit flags and slots are written back into A's register, so
a quad held at A keeps them. Nothing else allocates while a quad holds A, so
the correction is never made again.

Present is read in every cycle that a quad waits at A. A slot given to another
address at the last edge reads as not present. A line that completes in the
same cycle also reads as not present, so the quad goes to the wait store with
that wait bit already clear (section 7.1) and is replayed at once.

A line that no select of the quad names is not looked up, counted or fetched.
When both lines are named and equal, they are one line, which takes one slot,
one count and at most one fetch.

4.3 Use counts
--------------

A raises the use count of each distinct named line by one at the edge at which
the quad completes A, whether the quad goes to P or to the wait store. B lowers
the count of each of those lines by one at the edge that ends the cycle of the
quad's last pass. A line that a quad still has to read is therefore never a
victim. The eight-bit width is derived in section 11.1, and assertions hold
that a count never overflows or underflows.

4.4 Victim choice
-----------------

Four victim candidates are registered one cycle ahead, one from each group of
16 lines. Group g holds the line slots s with s modulo 4 equal to g. Each group
gives the first free line at or after its start position, with wrap-around.
The candidates come from the line state of the cycle before, and they leave out
the lines that the quad at A names and the lines that it takes as victims at
that edge. Each group runs two searches, one from its kept start position and
one that assumes its candidate is taken, and the late completion of A selects
between them.

Under round robin each group's start position is a pointer that moves to one
past the group's last victim. A takes the candidates in group order, starting
with the group after the one that gave the last victim, which is line 1's
victim when the quad took two. Under the pseudo-random policy the start
positions and the group order come from a free-running 20-bit Fibonacci LFSR
with the polynomial x^20 + x^17 + 1, reset to 1 and shifted left every cycle.
Group g starts at LFSR bits 4g+3 to 4g, and the group order starts at the
group given by bits 18 and 17, through a register. The policy is chosen by the
``POLICY`` register.

A shift moves bit i to bit i+1 and enters bit 19 XOR bit 16 at bit 0. The
LFSR holds 1 from the edge at which the core leaves reset, the second edge
after ``rst_n`` rises, and shifts at every later edge, whatever the policy and
the traffic. After the nth edge after ``rst_n`` rises it has therefore shifted
n - 2 times. The candidates and the group-order register load at every edge
from the LFSR value of the cycle before, so a quad that completes A in its
first cycle there takes the start positions and the group order of the value
held in the cycle after its request handshake (edge 0 in section 3.1). A quad
taken at the nth edge after ``rst_n`` rises, alone in the pipeline, thus finds
its victims from the seed shifted n - 2 times, each group offering the first
free line at or after its start position.

A drops any candidate equal to one of its own hit slots and takes the first
one or two that remain in group order. Line 0 takes the first. Section 11.2
shows when A can wait for a victim. Assertions hold
that no two valid tags are equal and that a victim's use count is zero when it
is written.

Under round robin after a reset, victims are taken in slot order from slot 0,
so no valid line is replaced until 64 distinct lines have been allocated. After
that the order skips pinned lines (section 11.2), lines that the quad ahead hit
and the quad's own hit lines, as the Adamant-TL1 Interface Specification,
section 4, gives.

4.5 Completion of A
-------------------

A quad completes A when the reorder buffer is not full and either all its named
lines are present and P can take it, or some named line is not present, enough
candidates remain once those equal to its own hit slots are dropped, and the
miss queue has room for the new lines that the quad allocates. P can take a
quad when it is empty or issues its current quad's last pass in this cycle, and
no replay is offered. A new line becomes valid and filling at the completing
edge and is pushed into the request and fill-order queues. A quad with any line
that is not present goes to the wait store. A quad that only names lines that
are filling needs no room, because it allocates nothing.

The full flag of the reorder buffer and the room flags of the miss queue are
registered, so they are read at the start of the cycle. A slot or a line freed
at an edge therefore counts from the next cycle. A quad held while the buffer is
full counts as a reorder stall only when it would otherwise complete. A quad
held for miss-queue room or victims counts as a miss-queue stall whatever the
buffer's state. These events and the line hits and misses are registered at A
before they reach the counters.

5 Texel banks and crossbar
==========================

5.1 Texel map
-------------

The four banks hold 64 lines of 64 texels. Texel index t of the line in line
slot s is stored as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Place
     - Bits
     - Meaning
   * - Bank
     - t[3:2]
     - Aligned 2 x 2 block position within a 4 x 4 tile
   * - Lane
     - t[1:0]
     - Texel within the 2 x 2 block, 32 bits at lane x 32
   * - Row
     - {s, t[5:4]}
     - 4 x 4 tile within the line, 8 bits

With texels in Morton order (t[0] = x0, t[1] = y0, t[2] = x1, t[3] = y1,
t[4] = x2, t[5] = y2) one bank row is an aligned 2 x 2 block. Section 11.5
shows that every bilinear quad at 1:1 is read in a single pass.

5.2 Pass planning
-----------------

P plans one pass per cycle for the quad in its register. For each bank it
picks the row of the lowest-numbered remaining select that reads that bank, and
every remaining select whose bank and row match the chosen row is read in this
pass. Selects that name the same texel are read together. The pass count is
therefore the largest number of distinct rows that the quad needs in one bank.
Every bilinear quad needs at most four passes, because each 2 x 2 footprint
reads at most one row of each bank. A quad with more passes is served
correctly, without the latency bound.

P issues no pass into a cycle in which a fill pair write occupies the banks.
A registered flag from the fill path announces that cycle one cycle ahead.

5.3 Crossbar
------------

The banks' read data is registered inside the macros. X holds sixteen 16:1
lane multiplexers, one for each output lane, which select any of the sixteen
texels of the four bank rows. Their output is loaded into the crossbar register
together with the pass's texel mask, reorder slot and first and last pass
flags.

5.4 Fill writes
---------------

Fill beat b carries texels 8b to 8b+7, so beat 2j holds the texels of banks 0
and 1 at row {s, j} and beat 2j+1 those of banks 2 and 3 at the same row. The
fill path registers each beat, holds each even beat and writes it together with
the following odd beat as one four-bank row write. Bank k then receives texels
16j+4k to 16j+4k+3. A line takes four write cycles, and at least every other
bank cycle stays free for reads during a fill burst. The pair write has
priority over reads in B.

An odd beat 2j+1 taken at edge e raises the flag ``fill_write_next`` for the
cycle after e, and the pair write occupies the banks in the cycle after that,
with row {s, j} and data {beat 2j+1, beat 2j}. The flag lets P leave that
cycle free. The pair write of j = 3 is the line-complete event. At the edge
that ends its cycle, two edges after beat 7 was taken, the line turns present,
its filling bit clears and every wait-store entry waiting on it clears its wait
bit.

6 Reorder buffer
================

6.1 Slots
---------

Each quad takes the slot at the tail pointer when it completes A, hit or miss,
and A writes the quad tag into that slot's tag flops. The pipeline stalls at A
while all 128 slots are in use. A core reset puts the tail and the retire
pointer at slot 0. Macro m holds texels 2m (bits 31:0) and 2m+1 (bits 63:32)
of every slot, so a pass writes only the macros of the texels it carries, under
a bit write mask.

A complete flag per slot is set by the W write of the quad's last pass and
cleared when the slot is allocated. It is not cleared at retire, because the
last pass of a merged slot is written on the edge at which the slot retires. D
reads only an occupied head, so a flag left on a free slot is never used.

6.2 Retire
----------

The retire pointer names the head slot. D reads the head slot at an edge when,
in the cycle before it, the buffer is not empty, the head's complete flag is
set, no merge is open, and the output queue's valid and reserved entries plus a
read issued at the previous edge number at most two. The decision uses
registered state only, so ``tex_ready`` reaches no macro pin. The head advances
at the read edge, and the data and the tag enter the output queue at the next
edge. The tag is read from the flops with the texels and travels with them, so
a freed slot can be taken again at once.

6.3 Head merge
--------------

Passes of the head slot are merged from the crossbar register into the output
queue under the texel mask, which gives the latency of section 3.2. The
decision is made once, at the first pass. When that pass is loaded into X at
edge e, the slot is merged if, in the cycle after e, all three conditions hold:

* the slot is the head slot,
* no D read was issued at edge e, and
* the output queue holds at most two valid or reserved entries.

An entry is then reserved at edge e + 1 and takes the pass's texels under its
mask and the head's quad tag. Each later pass of the slot merges at the edge
after it reaches X. At the last merge the entry becomes valid and the head
advances. Otherwise every pass of the slot goes only to W, and the slot retires
through D. Only the head slot can be merged, so one flag holds the open merge.
It is set at the first merge and cleared at the last.

W writes from the crossbar register on the same edge as the merge, so passes of
a merged slot are also written into the reorder macros. The last of them is
written on the slot's retire edge, before A can allocate the slot again. If the
write were ever moved a stage later, merged passes would have to be left out
of it, or a new quad would find a stale complete flag.

The rule keeps every pass of a merged slot in its entry and keeps a D read and
a merge from reaching the output queue on the same edge.

6.4 Output queue
----------------

The output queue holds three entries. Entry 0 drives ``tex_valid``,
``tex_tag`` and ``tex_data`` from flops, and each transfer shifts the entries
one place toward the port. ``tex_valid`` is entry 0's valid bit gated by the
asynchronous core reset and by ``mbist_mode``. An entry reserved for a merge
counts as occupied but is not valid. The queue takes at most one write at an
edge. Its clock-gate enables leave ``tex_ready`` out, so ``tex_ready`` drives
only the last multiplexer in front of the flops. The quad tags are reset, and
the texels are not. The depth is derived in section 11.4.

7 Waiting quads and L2 protocol
===============================

7.1 Wait store
--------------

The wait store has one entry for each of the 128 reorder slots, so a waiting
quad needs no resource beyond the slot that it takes at A. Entry s holds a valid
bit, a wait bit for each line, both line slots, the named-line mask and the
sixteen selects, 126 data bits in all. The reorder slot is the entry's index.
The data flops of each entry sit behind one clock gate, which opens only for a
push, and the valid and wait bits are plain flops.

A quad that completes A with a named line that is not present is written into
the entry of the slot that it takes, at the completing edge. That slot was free,
so its entry is free too, which an assertion holds. A wait bit is set for each
named line that is not present. At a line-complete event every valid entry whose
line slot matches clears that wait bit. An entry pushed in the same cycle as a
line-complete event computes its wait bits with that event already applied, so
it cannot miss it.

The completing quad is first held for one cycle in a push register, so that the
late completion of A loads one register rather than reaching all 128 entries,
and it is written into its entry at the next edge. In that cycle the push
register stands for the entry, both in the pick and at a line-complete event,
so the delay cannot be seen at the ports.

7.2 Replay
----------

A pick register names the entry offered to P. ``replay_valid`` is its valid
flop, and the quad is read from the entry through a 128-to-1 multiplexer behind
the register, with the pick as its reorder slot. The entry is freed at the edge
at which P takes it. At every edge at which no pick is held or the held one is
taken, the register loads the first ready entry in slot order, starting at the
head slot of the reorder buffer and wrapping round. An entry is ready when, at
the start of the cycle, it is valid and both its wait bits are clear, and it is
not the entry taken at that edge. When
none is ready the pick is cleared. A held pick that P does not take stays, even
if an older entry becomes ready.

Starting at the head serves the oldest waiting quad first, which is the one that
holds the retire pointer. A line that completes at edge c makes its waiting
quads ready in the following cycle. The first is picked at edge c + 1 and taken
by P at edge c + 2 at the earliest, and the others follow one a cycle. Replays
have priority over new hits at P.

7.3 Miss queue
--------------

The miss queue is counted in lines. A line is outstanding from the edge at
which A allocates it until its eighth beat is taken, and at most
``MISS_DEPTH`` lines, 16, are outstanding at once. A line is owed by L2 from
its miss transfer until its eighth beat is taken. Every owed line is
outstanding, and a line still in the request queue is outstanding but not
owed. The room flags follow the lines outstanding, and ``fill_ready`` follows
the lines owed (section 7.5). The count of lines outstanding is the fill-order
queue's. After every edge two flags are registered from the count after that
edge: room for one line when it is at most 15, and room for two when it is at
most 14. A quad that allocates one or two lines completes A only when the flag
for that number is set.

7.4 Request and fill-order queues
---------------------------------

New lines go to L2 in allocation order through the request queue, line 0 of a
quad before its line 1. A quad that completes A at edge e writes its lines
into the queue at e, and the miss port register loads the oldest at e + 1 at
the earliest. The port register counts as the queue's oldest entry, so the
store behind it holds ``MISS_DEPTH`` - 1 lines, 15. The port register does not
load in ``mbist_mode``. ``miss_tag`` carries the quad tag of the quad whose
lookup allocated the line.

The fill-order queue holds the line slot of every line outstanding, in the same
order, and tells each returning line where it is written. It holds
``MISS_DEPTH`` entries. An entry is freed when the line's eighth beat is taken,
and its slot then travels with the beats through the pairing. Both queues take
two pushes a cycle, because one quad can allocate two lines. Neither can
overflow, because the room flags count every line that either holds.

7.5 Fill path
-------------

``fill_ready`` is a flop output set from the count of lines owed, which rises
at each miss transfer and falls at each eighth beat taken. It does not follow
the lines outstanding. The miss transfer of a line allocated at edge e takes
place at edge e + 2 at the earliest, and later while ``miss_ready`` is low.
When the eighth beat of the last owed line is taken in that interval,
``fill_ready`` falls with the line still outstanding, and it rises again at the
edge of that line's miss transfer. It is held low in ``mbist_mode``. The timing
at the port is given in the Adamant-TL1 Interface Specification, section 2.5.
Each accepted beat is registered and paired as section 5.4 gives. L2 returns
lines in request order, with the eight beats of a line never interleaved with
another line's, and may leave gaps between beats.

7.6 Fill rate
-------------

The fill bus delivers one beat per cycle, so a line takes eight cycles at full
rate. To keep that rate, enough lines must be outstanding at once to cover the
L2 round trip, and the quads that wait on them must find room. The lines
outstanding are derived in section 11.6, and the waiting quads are bounded only
by the 128 reorder slots (section 11.7).

On a cold texture at 1:1, one 8 x 8 line serves sixteen quads. Before this
design, every waiting quad held one of eleven miss-queue entries, so the quads
of one or two lines filled the queue, A stalled, and the next line was requested
only when a fill returned: the fill-stream run measured 69.5 cycles a line at an
L2 latency of 100 (second review, case 1). Waiting quads now take only their
reorder slots, and lines are requested as soon as a quad names them.

8 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The policy register and the 32-bit counters live in the ``clk``
domain. A request crosses as a level, the register is read or written once, and
the acknowledge crosses back as a level (section 2.4). A level handshake
recovers from a reset of either domain alone, where a toggle scheme would lose
step. It relies on ``clk`` running during a reset of the ``reg_clk`` domain.
An acknowledge seen while the ``reg_clk`` copy of the core reset is in effect
is not taken, so the request stays up and the access is performed after the
reset. That copy is asserted as ``rst_n`` falls, so an acknowledge already in
the synchronizer is not taken either. One flop takes the acknowledge, and the
handshake state and ``reg_ack`` follow it, so an ``rst_n`` edge close to a
``reg_clk`` edge cannot split the decision. The request level may disagree
with that flop for one edge, inside the reset, where the core does not read
it.

The counters sit by the register port on the west edge, far from the units
that raise their events, so each event passes through one more register on its
way. The register map, the handshake timing and the counting rules are given in
the Adamant-TL1 Interface Specification, sections 6 and 7.

9 Test
======

9.1 Scan
--------

The design uses full scan with sixteen chains. After the floorplan, 26,384
flops are swapped for their scan twins. The 18 flops with an asynchronous reset
stay out of the chains: the eight flops of the four reset synchronizers, and the
TAP's state register, instruction register, MBIST start flop and ``tdo`` flop.
The chains are stitched by clock domain and location after the first global
placement, and no chain mixes clock domains. The table gives the chains.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Chains
     - Clock
     - Length
     - Content
   * - 0 to 13
     - ``clk``
     - 1,875 or 1,876
     - Core flops
   * - 14
     - ``reg_clk``
     - 78
     - Register port handshake, its synchronizers and held data
   * - 15
     - ``tck``
     - 53
     - The TAP's 51 shift-register flops, which carry no reset, and the two
       flops of the done synchronizer

Within each core chain the flops behind one clock gate or one of its copies
(section 10.4) lie together, in a serpentine of their own, and the gates
follow one another by location. Links
between flops of different gates, whose clock arrivals differ by about 30 ps,
would otherwise each need hold buffers. The core chains are balanced to within
one flop. A synchronizer's second stage follows its first in the chain.
ASAP7's scan flop has only an inverting output, so every stage inverts, and a
chain of odd length ends in an inverter before its ``scan_out``. Each
``scan_out`` then repeats its ``scan_in``. In RTL ``scan_out`` is tied low and
``scan_in`` is read by nothing. Scan shift runs at 100 MHz.

9.2 Clock gates
---------------

Clock gates sit behind the project's wrapper on an ASAP7 integrated clock-gate
cell, with the test enable on ``scan_en``. There is one for each tag line, each
wait-store entry, each group of eight quad-tag slots and each wide pipeline data
register. Every enable includes its domain's reset. Where a gate's registers
spread, the layout adds copies of the gate (section 10.4).

9.3 Memory BIST
---------------

The MBIST controller runs on ``clk`` at 1 GHz and tests all twelve macros
through multiplexers in each SRAM wrapper that ``mbist_mode`` selects. Each
macro has a comparator and a sticky fail flag. The controller issues one
operation per cycle on one address, which all macros share. March C- runs on
the 256 bank addresses, and the reorder macros take part at addresses 0 to 127
of every element. A mask test on the reorder macros follows, which catches a
write-mask bit stuck in either state. The table gives the elements and their
cycle counts, with all-0 and all-1 words.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Element
     - Macros
     - Cycles
   * - up(w0)
     - All
     - 256
   * - up(r0, w1)
     - All
     - 512
   * - up(r1, w0)
     - All
     - 512
   * - down(r0, w1)
     - All
     - 512
   * - down(r1, w0)
     - All
     - 512
   * - up(r0)
     - All
     - 256
   * - up(mask test)
     - Reorder
     - 1,152
   * - Total
     - 
     - 3,712

The mask test runs nine operations on each row. It writes all-0, writes all-1
under the mask 0x5555..., reads expecting 0x5555..., writes all-0 under the same
mask and reads expecting 0, and then repeats the last four operations with the
mask 0xAAAA.... A mask bit stuck write-enabled then changes a bit that the mask
protects, and a bit stuck disabled already fails March C-. Read data is compared
two cycles after the read is issued, and ``done`` rises two cycles after the
last compare, once the fail flags are settled. The TAP instructions that start
the run and read its status, and the outcome at the ports, are given in the
Adamant-TL1 Interface Specification, section 9.

9.4 Test access port
--------------------

The TAP follows IEEE 1149.1 on ``tck``, at 100 MHz at most. It has a 4-bit
instruction register and the instructions BYPASS, IDCODE, MBIST_CTRL and
MBIST_STATUS. The block has no boundary register. The instruction register and
the start level are updated on the falling edge of ``tck``, and ``tdo`` leaves a
falling-edge flop. Start crosses from ``tck`` to ``clk`` as a synchronized
level. Done is the only status bit synchronized into ``tck``, and the fail
flags are held data that done qualifies. Done reads 0 while start is 0, because
the controller clears the flags while the synchronized done may still be high.

10 Floorplan
============

10.1 Outline
------------

The outline is a 1.5:1 rectangle, long side south. Its area is the synthesized
cell area, with every plain flop counted at the area of its scan twin, plus the
macros, at 46% utilization. The core height steps by 2.16 um, the common
multiple of the row height and the M4 pitch, so that macros flush with the north
edge keep their pins on track. It is at least 140.4 um, so that the banks clear
the reorder row (84 um of bank, 33.6 um of reorder macro, the row's 15.12 um
above the south edge and 7.56 um of rows between).

The outline is fixed at RTL freeze from the synthesized netlist of the frozen
RTL, as the table gives, and stays fixed from then on.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Four banks, 16.72 x 84.0 um each
     - 5,618 um2
   * - Eight reorder macros, 8.36 x 33.6 um each
     - 2,247 um2
   * - Macros
     - 7,865.1 um2
   * - Standard cells, synthesized, 77,445 cells
     - 13,231.8 um2
   * - Scan twins over plain flops
     - 1,923.5 um2
   * - Core at 46% utilization, 23,020.4 / 0.46
     - 50,044 um2
   * - Core at 1.5:1, on the 2.16 um height step
     - 272.592 x 183.600 um, 50,048 um2
   * - Die, with 2.16 um margins
     - 276.912 x 187.920 um, 52,037 um2

10.2 Pins
---------

All four wide ports sit on the south edge in the neighbours' order from west
to east, and the register port, clocks, resets and test pins sit on the west
edge. The exact pin order is given in the Adamant-TL1 Integration Notes,
section 2. South-edge pins are evenly pitched over the core width, at W / 1008,
and alternate between M5 and M7. In the texel group ``tex_valid``, ``tex_ready``
and ``tex_tag`` lead at the west end. The table gives each group's span at the
last floorplan.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Group, west to east
     - Pins
     - Share
     - Span (approximate)
   * - Request
     - 178
     - 18%
     - x = 0 to 50 um
   * - Texel output, lanes 0 to 15
     - 530
     - 53%
     - x = 50 to 194 um
   * - Miss request
     - 42
     - 4%
     - x = 194 to 205 um
   * - Fill
     - 258
     - 26%
     - x = 205 to 275 um

10.3 Regions and macros
-----------------------

The regions follow the data flow, as the table gives. W is the core width.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - South-west, over the request pins
     - R, tag array, L, A and request queue
   * - Centre north, between the tag array and P
     - Wait store and its replay multiplexer, by data flow, without a fence
   * - South centre, over the texel pins
     - Reorder macros in one row, macro m above lanes 2m and 2m+1, in mirrored
       pairs facing a common pin channel, with the crossbar register and the
       output queue between them and the pins
   * - North-east, x from about 0.65 W to W
     - The four banks flush with the north edge, in two mirrored pairs facing a
       channel, with the fill register and beat pairing below them near the fill
       pins
   * - North centre, west of the banks
     - Pass planning and the crossbar, between the banks' west face and the
       reorder row
   * - Near the miss pins
     - The miss-request output register
   * - West edge, north
     - Register port and its crossing, TAP and MBIST controller

The reorder row stands 15.12 um above the core's south edge, centred on the
texel lanes. The channel between the two macros of a mirrored pair is what the
pitch of their four lanes leaves after the two macro widths, 17.9 um on the
frozen outline, and never less than 8 um. The backs of neighbouring pairs abut.
The banks hang from the north edge with 14.04 um channels, and the east bank's
back is flush with the east edge, so the bank block is 95 um wide. It is wider
than the 70 um of fill pins, so it also spans the miss pins and the east end of
the texel pins. Each macro has a keep-out of 1.08 um at its sides and 0.54 um
above and below. The macro grid's straps keep 1.08 um from each macro's pin
edge, and M5 is blocked over a strip just inside the pin edge, so that pin vias
land outside the macro, clear of its own M4 supply stripes.

The macros block M1 to M4 only, so crossbar and fill wires cross them on M5 to
M7. Macro pins lie on one vertical edge, so pairs are mirrored to face a
channel, and no macro is rotated. The floorplan, pin order, macro placement,
power grid and bump map are written as scripts that find objects by query.

Over a macro horizontal wires have M6 alone, since M5 and M7 run vertically.
Logic that global placement put in the channels between mirrored pairs drew
wide buses across the macros on that one layer: the crossbar's inputs across
the reorder row, and the banks' data out of the bank channels. During global
placement each of the six channels is therefore held to 35% density, so that
such logic stands outside the macro rows, and the blockages go again before
legalization, which would count the channels' tap cells against them. The
crossbar register's write data for reorder macro m, which stood partly beside
the macro's back with its wires crossing the macro to the pins, keeps to a
region in the channel that macro m's pins face. The placer swells cells where
its routes would fill more than 85% of the tracks, and counts one site of room
on each side of every cell during global placement only.

The wait store has no fence. Its entries' bits lie with their bit's read
multiplexer, so the store fills the centre-north band between A and P, about
110 um wide. A fence for its registers west of the bank block was tried: the
multiplexer's logic, which has no module name after flat synthesis, could not
follow the registers into it, and placement wire length nearly doubled (run
record r15). Each entry's registers spread across the store, and the entries'
clock gates are copied for it (section 10.4).

10.4 Clock tree
---------------

The tree of ``clk`` is built after placement with a bound of 40 ps on all skew
at the registers, so that the port registers stay within their share of the
ports' budgets around the mean arrival. Macros hang on the register tree.

A clock gate whose registers spread wider than 26 um, four placement bands in
x plus y, is copied after the first global placement: one copy for each tile
of 26 um square that holds some of its registers, a tile with more than 32 of
them cut into runs of at most 32 along its longer side, and each copy placed
at the centre of its registers. A copy has the gate's cell and the gate's
clock, enable and test enable, so it gates alike. Most of the 237 gates so
copied are the 128 wait-store entries, whose 126 registers each lay across the
store; the crossbar register's gate is another, since its write data stands in
the four reorder channels. Without copies an entry's gate drove a subtree over
about 125 x 90 um, the wait store's registers were the latest of the clock
(393 ps against 338 ps for the earliest), and the skew on the extracted layout
was 54.9 ps. The copies halve the tree's wire and bring the skew within the
bound (run record r15). The scan chains keep the registers of one gate or copy
together (section 9.1), so the chains no longer cross the store once for each
entry. The equivalence step checks each copy against its gate, following
clock, enable and test enable back through buffers, and merges it into the
gate before the proof.

The tree builder balances the branches behind gates only coarsely. Small
copies, whose own delay comes on top of a leaf level, lay up to 20 ps after
the mean arrival and lightly loaded leaves up to 17 ps before it, and the
extracted skew of the layout before this step was 42.7 ps (run record r34).
A whole level of the tree takes about 35 ps at SS, too much to move a group
by, so once the tree is built each group of registers that shares a leaf
driver is brought within 12 ps of the mean arrival on placement wires. The
driver of a group outside that window, or else the driver's parent, takes the
cell within two sizes of its own, in either threshold, that brings the
registers behind the next level up furthest in without moving any of them
further out. About 190 drivers change, most of them to SLVT. The placement
estimate foretells each register's extracted arrival to within a few
picoseconds, so the window leaves room for routing under the 40 ps bound
(run record r35).

11 Sizes and margins
====================

11.1 Use-count width
--------------------

A quad raises the count of a line at most once, and it holds the count from A
until its last pass. Every quad that holds a count also holds a reorder slot,
so a count never exceeds 128. Eight bits cover it. The five bits of the earlier
design covered only the quads of an eleven-entry miss queue and the stages from
A to B.

11.2 Victim supply
------------------

A line is pinned while its count is not zero or it is filling. Every waiting
quad can pin two lines, so the 128 slots can pin all 64 lines, and A can wait
for a victim. Such a wait ends. A pinned line is either filling, and every
filling line is already in the request or fill-order queue, which drain without
A, or it is named by an older quad. An older quad waits only for filling lines
or for P, and it releases its lines at its last pass. A quad held for a victim
counts as a miss-queue stall.

11.3 Request and fill-order queues
----------------------------------

A line stays in the request queue until it is sent, and in the fill-order queue
until its eighth beat is taken, so the fill-order queue holds every line that
the request queue holds. Its count is the number of lines outstanding, and the
room flags keep it at ``MISS_DEPTH``, 16, which both queues are sized for. In
the request queue the miss port register holds one line, so its store holds 15.
They take two pushes a cycle because one quad can allocate two lines at A.

11.4 Output queue
-----------------

The D decision in cycle t uses the registered count and cannot see whether
``tex_ready`` takes entry 0 in that cycle, because ``tex_ready`` loads flops
only. A read decided in cycle t reaches the queue at edge t + 2. In the steady
state at one quad per cycle the decision must therefore count the entry on the
port, the read decided one cycle earlier and its own read, which is three
entries. With two entries D could read only every other cycle.

The queue never holds a fourth entry. A read arrives only if at most two
entries were held or reserved, with the read in flight counted, when it was
decided. A merge opens only with at most two held and no read in flight, and
a merge and a read are never decided in the same cycle, because a merge needs
the head's first pass in the crossbar register and a read needs the head
complete. Later passes of a merge land in the entry that it reserved. Every
write therefore lands in one of the three entries.

11.5 Banks and conflict-free quads
----------------------------------

A bank row holds one aligned 2 x 2 block, so four banks give the sixteen texels
that one pass can deliver to sixteen lanes. Any 2 x 2 footprint touches at most
four aligned blocks that are neighbours in x and y. Neighbouring blocks differ
in x1 or y1, so the four lie in four different banks, one row each. A bilinear
quad at 1:1 covers a 3 x 3 texel region, which also lies within four aligned
blocks, so the whole quad is one pass. Line tiles are 8 x 8 texels, so x1 and
y1 keep their meaning across a line edge and the same holds for a quad that
names two lines. Four banks is the least number that makes these quads
conflict-free with single-port macros.

11.6 Fill rate and L2 latency
-----------------------------

A line is outstanding from its allocation at A to its eighth beat. The miss
port register loads it one edge after the allocation, L2 answers the handshake
after its latency, and the eight beats follow, so a line is outstanding for
about 108 cycles at an L2 latency of 100 cycles, from the miss handshake to the
first beat, with no wait in the request queue. To deliver one line per eight
cycles, 14 lines must be outstanding over that time. ``MISS_DEPTH`` of 16 lines
covers 128 cycles, which leaves 20 cycles for waits in the request queue and
for gaps between beats. The fill-rate target is measured at an L2 latency of
100 cycles.

A cold stream also costs the banks time. Each line takes four pair-write cycles,
in which P issues no pass, and each of its quads takes at least one read pass.
A cold texture at 1:1 has sixteen one-pass quads a line, so it needs twenty
bank cycles a line, and no design with single-port banks fills faster on it.
Its quads arrive one a cycle, so the request port alone would allow one line
every sixteen cycles. A cold texture read at 2:1 minification, with four quads
a line, asks for one line every four cycles, and the fill bus is then the limit
at eight cycles a line. Their bounds are twenty and eight cycles a line.

The testbench measures both in the steady state, over at least forty lines.
Back-pressure starts in the first cycle of the segment in which a quad is
offered and ``req_ready`` is low. The 2:1 stream never fills the reorder buffer
(about 73 of the 128 slots at most), so that cycle comes when the miss queue is
full, and its window holds the lines requested after it. For the cold stream
that cycle must show at least 128 quads taken and not returned with room in the
miss queue, so that the back-pressure is the full reorder buffer's, and the
steady state begins later, as follows.

Before the buffer fills, the request port asks for a line every sixteen cycles
(one line for sixteen quads taken one a cycle), and those lines return sixteen
cycles apart, so their pair writes leave the banks twelve read cycles in
sixteen. Once the buffer is full a slot frees only when its quad retires, so
the lines requested after the first full cycle follow the pace at which the
banks finish the quads of the lines requested before it. That pace is set by
the stream alone up to the last pair write of the last line requested before
the first full cycle, two edges after its eighth beat (section 5.4); from then
on every line in the banks was requested under back-pressure, and each costs the
banks its twenty cycles. The steady state therefore begins with the first line
requested after that pair write, and the window of the cold figure opens at its
completion. The rule names no latency or count of lines: it follows from the
stream and the fill protocol alone, and was set before the run that measured it.

In the bench's cold segment at an L2 latency of 100 cycles (run ``fills`` of
release 1.1, run record r33), the buffer first fills at cycle 4187 with six
lines owed; the last line requested before it has its last pair write at cycle
4281, and the window opens with the line requested at cycle 4294. Its 48 lines complete twenty cycles apart, 20.00 cycles a line.
The bench also prints the figure over the lines requested after the first full
cycle as the settling figure, with no bound: 20.11 cycles a line over 53 lines,
since the first lines requested after the buffer fills complete 22, 20, 22 and
22 cycles apart as the slower slots of the lines before it free. A trace of a
250-line copy of the stream shows the banks reading or writing in every cycle
from the first read to the last, with P never empty and never held by the full
flag, so the settling figure's excess over twenty is this one-time settling of
about six cycles, not idle cycles of P, and it is about 20 + 6/N over N lines.

The full flag stays registered. Reusing a slot in the cycle of its retire read
would let a merged quad's last pass, which sets the complete flag on that edge,
mark the new quad complete (section 6.3), and an assertion of the bench fails
on it at an L2 latency of 140. Bypassing the flag on retire reads alone, which
is safe, changed the rate by nothing at an L2 latency of 100 and by at most
0.004 cycles a line at 150 and 200.

11.7 Reorder-buffer depth
-------------------------

A quad holds its slot from A until it retires. A quad that waits for a line
that it allocated holds it for the line's round trip, about 108 cycles, plus
two cycles of pairing, two of replay, four from P to W and the retire, about
120 cycles in all. New quads keep taking slots at one a cycle meanwhile, so
128 slots cover the round trip at an L2 latency of 100 cycles. A longer L2
latency stalls A on a full buffer, and the counter ``STALL_ROB`` shows it.

11.8 Hit latency
----------------

The edges of section 3.2 give 7 for a single-pass hit and 10 for a four-pass
hit, against the bound of 10. The single-pass path from the bank read at edge 4
to the crossbar register at edge 5 holds the macro's read access of 218 ps,
taken from the kit's typical-only model, so its timing margin is an estimate.
The macros also need 50 ps of setup and hold on their inputs (estimate).

11.9 South-edge pin pitch
-------------------------

The 1,008 south-edge pins share the core width of 272.6 um, which is 0.270 um a
pin, or 0.541 um a pin on each of M5 and M7. That is eleven M5 tracks at 48 nm
or about eight M7 tracks at 64 nm for each pin.

11.10 Wait store and size
-------------------------

The wait store, not ``MISS_DEPTH``, now sets the size of the block.
``MISS_DEPTH`` counts lines outstanding, and section 11.6 sets it at 16, the
top of its accepted range. The earlier design counted it in quads, and trial
synthesis had set it at 11, where the block came to 46,870 cells. The wait
store holds 128 entries of 126 bits, which is 16,128 flops, and reads them
through a 128-to-1 replay multiplexer 126 bits wide. The synthesis of the
frozen RTL (commit 42d8d57, run record r12) gives 77,445 cells and 26,399
flops, against 47,748 cells and 11,292 flops before the change and the plan's
estimate of about 47,000 instances. The planned size is corrected to the frozen
count of 77,445 cells and 12 macros, which is within the ceiling of 94,000 that
sign-off applies to the synthesized netlist.

The fields of an entry are given below. The valid and wait bits of each entry
are plain flops outside these 126 bits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Field
     - Bits
     - Flops in 128 entries
   * - Sixteen selects
     - 112
     - 14,336
   * - Both line slots
     - 12
     - 1,536
   * - Named-line mask
     - 2
     - 256
   * - Entry
     - 126
     - 16,128

The selects are held in flops rather than in the slot's own row of the reorder
macros, although that row is unused while its quad waits and two of its eight
64-bit words would hold the 112 select bits. Each ``fakeregfile_128x64`` has
one read port and one write port, and the eight macros share the read address
at which D reads the head slot. A replay from the row would read its selects
through that port one cycle before P, so each replay would cost one read-port
cycle against retire reads. The waiting slot is never complete, so a D read
never names it, and the two reads cannot share a cycle. The line slots and the
named mask would stay in flops, because every entry compares its line slots
with each completing line.

The table gives the read-port cycles that one line would need, from the
streams of section 11.6. A quad that is merged at the head (section 6.3) needs
no retire read, and one that leaves through D needs one.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Stream
     - Replay reads a line
     - Retire reads a line
     - Read-port cycles a line
     - Bound
   * - Cold, 1:1
     - 16
     - 0 to 16
     - 16 to 32
     - 20, the banks
   * - Cold, 2:1 minified
     - 4
     - 0 to 4
     - 4 to 8
     - 8, the fill bus

On a cold 1:1 texture each of a line's sixteen quads waits and is replayed, so
16 of the line's 20 cycles would go to replay reads, and the rate would hold at
the banks' bound only while at most four of the sixteen quads leave through D.
A trace of bench run test=fills on the frozen RTL shows the other end. Once the
reorder buffer was full, every quad of the cold stream was replayed once and
left through D, and none was merged, so the read port would need 32 cycles a
line and would set the cold rate 60% over the bound of 20. In the minified
stream of the same trace every quad was merged, so 4 of the fill bus's 8
cycles a line would go to replay reads. A hit stream that retires through D at
one quad per cycle would lose one output cycle for each replay. The push would
also need the write port, which W takes for every pass, and a replay would
reach P one cycle later, which the wait of about 120 cycles (section 11.7)
hides.

Moving the selects would remove the 14,336 select flops and narrow the replay
multiplexer from 126 bits to 14. Besides its flops, the change to the wait
store added 14,590 cells net (29,697 more cells, of which 15,107 are flops),
most of them in that multiplexer. The saving is therefore about 14,000 flops
and the larger part of those 14,590 cells, an estimate that no synthesis of
the alternative has checked.

The store stands for this release. The 16 lines outstanding are within the
accepted range, the required fill rate of eight cycles a line is met, and the
size was an estimate, which the frozen count now replaces within the ceiling.
Moving the selects into the reorder rows is the first area and power recovery
to study after the release, with its own review, because it changes the replay
path and shares the read port with retire.

12 Power grid
=============

12.1 Grid
---------

The grid is designed at the floorplan and stays the same through final route.
It is not thinned to close timing. The table gives its layers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5, M6
     - Fine mesh
   * - M7
     - Straps on about a 10 um grid, also over the reorder row, carrying the
       via stacks up to M8 and M9
   * - M8, M9
     - Mesh of straps 1.6 to 2 um wide at a few um per rail pair
   * - Bumps
     - 50 um pitch, VDD and VSS in a checkerboard, landing on M9

Twenty-four bumps stand in four rows of six, twelve on each rail, with 16 um
pads. The last column lies 10 um from the die's east edge, where the banks
draw a third of the power, and the rows are centred. Every pad covers at least
two M9 straps of its rail, and the analysis takes five source points along each
strap under a pad. The via stacks from M9 are kept off the south pin band.

12.2 IR budget
--------------

The specification's limit is 3% static drop per rail at 1.25 times the peak
power. Static drop scales with current, so the limit is 2.4% at the simulated
peak power, which is the figure that sign-off checks. The 2.4% is divided by
layer as the table gives, in mV at 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the grid
     - Share
     - Drop
   * - M8 and M9, from the bumps
     - 1.0%
     - 6.3 mV
   * - M5 to M7 and the via stacks
     - 1.0%
     - 6.3 mV
   * - Rails and macro pins
     - 0.4%
     - 2.5 mV
   * - Total at simulated peak power
     - 2.4%
     - 15.1 mV

The peak load is a sustained all-hit quad stream with a fill in flight, with
activity taken from the testbench's workload run. Each bank is counted at 6 mW
and each reorder macro at 3 mW at 1 GHz, which are estimates. The kit's macro
timing views already carry clock energy (about 5.5 mW for a reorder macro at
1 GHz), so flow and sign-off read run-time copies of both macro views with power
zeroed and timing unchanged, and the specification's figures are added once.
The IR estimate at the last floorplan gave 2.21% on VDD and 2.17% on VSS at 1.25
times peak power, against 3%. It rests on the estimated macro powers, so it is
an estimate too.

13 Targets
==========

The targets below are the specification's. Those with a figure in the locked
limits are checked by sign-off, and the others by the project's own scripts or
the testbench. The measured results stand in the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Checked by
   * - ``clk`` period, ``func`` and ``mbist``, at SS 0.63 V 100 C
     - 1.0 ns
     - Sign-off timing
   * - ``clk`` period in ``shift``, ``reg_clk``, ``tck``
     - 10 ns
     - Sign-off timing
   * - Clock uncertainty, setup and hold
     - 30 ps and 8 ps
     - Sign-off timing
   * - Hold
     - Met at SS and FF
     - Sign-off timing
   * - On-chip variation derate
     - 5%
     - Sign-off timing
   * - ``req_*`` and ``tex_*`` budget outside the block
     - 400 ps
     - Sign-off timing
   * - ``miss_*`` and ``fill_*`` budget outside the block
     - 550 ps
     - Sign-off timing
   * - Register port budget outside the block
     - 5 ns
     - Sign-off timing
   * - Cells
     - 77,445 planned, from the synthesis of the frozen RTL, at most 94,000
     - Sign-off size
   * - SLVT share of instances
     - at most 25%
     - Own script
   * - Starting utilization, aspect ratio
     - 46%, 1.5:1
     - Own script
   * - Signal layers, supply layers
     - M1 to M7, M8 and M9
     - Sign-off routing
   * - Static IR drop per rail at simulated peak power
     - at most 2.4% (3% at 1.25 times peak)
     - Sign-off ir
   * - Macro power at 1 GHz, bank and reorder macro
     - 6 mW and 3 mW (estimates)
     - Sign-off power
   * - ``hit_quads_per_kcycle``
     - at least 1,000
     - Testbench, sign-off goals
   * - ``fill_cycles_per_line``
     - at most 8
     - Testbench, sign-off goals
   * - ``hit_latency_cycles``
     - at most 10
     - Testbench, sign-off goals
   * - Line and branch coverage over all runs
     - at least 90%
     - Sign-off coverage
   * - ``fill_cycles_per_line_minified`` (own goal)
     - at most 8
     - Testbench, sign-off goals
   * - ``fill_cycles_per_line_cold`` (own goal)
     - at most 20
     - Testbench, sign-off goals
   * - ``MISS_DEPTH``
     - 16 lines, within 4 to 16
     - Section 11.6

14 Model-checked rules
======================

The miss, fill, replay and retire rules were checked in two Murphi models,
one of the messages between the block and L2 and one of the pipeline cycle by
cycle. Rules R1 to R9 were checked before their RTL was written. Rules R10 to
R13, of the wait store and the miss queue counted in lines, were modelled at the
same time as their RTL. Neither found a counterexample against the
rules below, which the design keeps. Each model was also seen to fail with one
rule removed, and each such trace is a directed test, listed in the Adamant-TL1
Design Review, section 3. The models, their sizes and what they leave out are
described in the Adamant-TL1 protocol models. The table gives where each rule
stands.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Rule
     - Content
     - Stated in
   * - R1
     - The lookup correction compares only with the lines allocated at the
       last edge, once, and is written back
     - Section 4.2
   * - R2
     - Victim candidates come from the state of the cycle before and leave out
       the lines that the quad at A names or takes
     - Section 4.4
   * - R3
     - Stall decisions at A use start-of-cycle state, and a line completing
       while a quad sits at A sends it through the wait store
     - Sections 4.2 and 4.5
   * - R4
     - An entry pushed in the cycle of its line's completion has that wait bit
       clear
     - Section 7.1
   * - R5
     - P issues no pass into a fill-write cycle
     - Section 5.2
   * - R6
     - The head merge is decided once, at the first pass
     - Section 6.3
   * - R7
     - W writes on the edge of the merge, so a merged slot's last pass is
       written before the slot is allocated again
     - Section 6.3
   * - R8
     - D reads only an occupied, complete head that is not merged. The complete
       flag is cleared at allocation and the merge flag at the last merge
     - Sections 6.1 and 6.2
   * - R9
     - On a core reset both sides of the L2 ports go idle, the stub drops every
       owed line, and the two sides may leave reset in either order
     - Adamant-TL1 Interface Specification, section 8.1
   * - R10
     - A waiting quad is written into the entry of the slot that it takes,
       which is free
     - Section 7.1
   * - R11
     - The pick loads only when none is held or the held one is taken, from
       entries ready at the start of the cycle, and leaves out the entry taken
     - Section 7.2
   * - R12
     - A quad that allocates two lines needs room for two, and a quad that
       allocates none needs no room
     - Sections 4.5 and 7.3
   * - R13
     - A use count reaches the number of reorder slots without overflow
     - Section 11.1
