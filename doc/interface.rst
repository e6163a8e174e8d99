=====================================
Adamant-TL1 Interface Specification
=====================================

1 Ports
=======

Adamant-TL1 has four wide valid/ready ports on ``clk``, a register port on
``reg_clk``, a test access port on ``tck``, and pins for clocks, resets and
test modes. The budget of a port is the delay that the neighbour takes outside
the block, and a port's handshake signal in the other direction gets the same
budget. The tables give every pin of the top module ``tl1``.

The wide ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Signal
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - 400 ps
     - A quad is offered
   * - ``req_ready``
     - out
     - 1
     - 400 ps
     - The block takes a quad
   * - ``req_line0``
     - in
     - 24
     - 400 ps
     - Line address 0, bits 31:8 of the byte address
   * - ``req_line1``
     - in
     - 24
     - 400 ps
     - Line address 1
   * - ``req_select``
     - in
     - 112
     - 400 ps
     - Sixteen texel selects of 7 bits
   * - ``req_tag``
     - in
     - 16
     - 400 ps
     - Quad tag, returned with the texels
   * - ``tex_valid``
     - out
     - 1
     - 400 ps
     - Texels of a quad are offered
   * - ``tex_ready``
     - in
     - 1
     - 400 ps
     - The filter block takes them
   * - ``tex_tag``
     - out
     - 16
     - 400 ps
     - Quad tag of the request
   * - ``tex_data``
     - out
     - 512
     - 400 ps
     - Sixteen texels of 32 bits
   * - ``miss_valid``
     - out
     - 1
     - 550 ps
     - A line is requested from L2
   * - ``miss_ready``
     - in
     - 1
     - 550 ps
     - L2 takes the request
   * - ``miss_line``
     - out
     - 24
     - 550 ps
     - Line address
   * - ``miss_tag``
     - out
     - 16
     - 550 ps
     - Quad tag of the quad that allocated the line
   * - ``fill_valid``
     - in
     - 1
     - 550 ps
     - A fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - 550 ps
     - The block takes it
   * - ``fill_data``
     - in
     - 256
     - 550 ps
     - Eight texels of the returning line

The register port, clocks, resets and test pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Signal
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access requested, 5 ns budget
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done, 5 ns budget
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data
   * - ``clk``
     - in
     - 1
     - 
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - Register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - 
     - Register port reset, active low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, ``tdo`` out
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``trst_n``
     - in
     - 1
     - 
     - TAP reset, active low
   * - ``scan_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1 each
     - static
     - Mode pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - shift clock
     - Scan chains

2 Transfer rules
================

2.1 Valid/ready ports
---------------------

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both high. Once a source raises valid, it holds valid and the payload
unchanged until the transfer. A ready signal may rise and fall in any cycle. The
block never makes a valid output depend on the matching ready input, nor a
ready output on the matching valid input, and it drives ``req_ready``,
``tex_valid``, ``tex_tag``, ``tex_data``, ``miss_valid``, ``miss_line``,
``miss_tag`` and ``fill_ready`` from flops. The only exception is a core reset,
which pulls ``req_ready``, ``fill_ready``, ``tex_valid`` and ``miss_valid`` low
at once (section 8.1).

Edges in this document are rising edges of ``clk``. Where a rule counts edges
from a quad's request, edge 0 is the edge at which the quad is taken.

2.2 Request port
----------------

``req_ready`` is a flop output. It rises at the first edge after the core
leaves reset (section 8.1). A quad is taken into a main register, or into a
second register when the quad in the main register is held. ``req_ready`` falls
at the edge at which the second register is loaded, and rises again at the
edge at which the held quad moves on. With the pipeline empty, a quad taken at
edge 0 completes lookup at edge 2 at the earliest.

Every quad taken is answered by exactly one texel transfer, in the order of the
requests.

2.3 Texel output port
---------------------

Quads leave in request order, each with the tag it was requested with. The
output queue holds up to three quads, takes at most one quad at an edge and
gives at most one, and ``tex_ready`` reaches only flops inside the block.
``tex_tag`` and ``tex_data`` carry meaning only while ``tex_valid`` is high.
After a reset ``tex_tag`` reads 0, and ``tex_data`` is undefined, until the
first pass of the first quad enters the output queue, which for a quad of
several passes is before ``tex_valid`` rises. A four-state simulation therefore
shows ``tex_data`` unknown there.

2.4 Miss request port
---------------------

One miss request is made for each line that the block allocates, in allocation
order, and for no other line. Within a quad, line 0 is requested before line 1.
A line that no select of its quad names is never requested.

A quad that completes lookup at edge e queues its new lines at e, and
``miss_valid`` for the first of them rises at edge e + 1 at the earliest. With
the pipeline empty, a quad taken at edge 0 can therefore make its first miss
transfer at edge 4. At each miss transfer the next queued line, if there is
one, is offered from that same edge, so requests can leave at one per cycle.

A line is outstanding from the edge at which its quad completes lookup until
its beat 7 is taken. At most ``MISS_DEPTH`` lines, 16, are outstanding at once
(``CONFIG`` bits 7:0), and a quad that would allocate more waits at lookup and
counts in ``STALL_MISSQ``.

2.5 Fill port
-------------

L2 returns each requested line as eight beats, in the order of the miss
requests, and never interleaves the beats of two lines. Gaps between beats are
allowed. A line is owed from its miss transfer until its beat 7 is taken. L2
drops every line owed when ``rst_n`` is asserted (section 8.1).

``fill_ready`` is a flop output. It rises at the edge of a miss transfer, stays
high while at least one line is owed, and falls at the edge at which beat 7 of
the last owed line is taken, unless a miss transfer takes place at that same
edge. The block therefore takes one beat in every cycle while a line is owed.
L2 sends no beat while ``fill_ready`` is low.

``fill_ready`` follows the lines owed, not the lines outstanding (section 2.4).
A line whose quad has completed lookup and whose miss transfer has not yet taken
place is outstanding but not owed. Its miss transfer comes two edges after its
quad completes lookup at the earliest, and later while ``miss_ready`` is low.
When beat 7 of the last owed line is taken while such a line waits,
``fill_ready`` falls, and it rises again at the edge of that line's miss
transfer.

A line whose beat 7 is taken at edge e completes at edge e + 2. From that edge
it counts as present, and every quad that waited for it can be replayed from
the next cycle. Texels of a line are never read before it completes.

3 Payloads
==========

3.1 Request
-----------

A select names one texel of one of the two lines. Select i is
``req_select[7i+6:7i]`` and fills output lane i. Its fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of select i
     - Meaning
   * - 6
     - 0 for ``req_line0``, 1 for ``req_line1``
   * - 5:0
     - Texel index t within the 256-byte line, 64 texels of 32 bits at byte
       offset 4t

A line is named when at least one select picks it. A line that is not named is
not looked up, counted or fetched, and its address is ignored. When both lines
are named and ``req_line0`` equals ``req_line1``, they are one line.

3.2 Texel output
----------------

Lane i of ``tex_data``, bits 32i+31 to 32i, carries the 32-bit texel that
select i of the request named, as the line holds it in memory. ``tex_tag`` is
the request's ``req_tag``.

3.3 Miss request
----------------

``miss_line`` is the line address. ``miss_tag`` is the ``req_tag`` of the quad
whose lookup allocated the line. It serves L2's request trace and carries no
meaning for the fill.

3.4 Fill
--------

Beat b of a line, counted from 0, carries texels 8b to 8b+7. Texel 8b+k is in
``fill_data[32k+31:32k]``. The fill carries no address, and the block writes
each line into the line slot that it allocated for the oldest line still owed.

4 Ordering
==========

Texels leave in the order of the requests, whatever the order in which quads
hit, miss, replay or finish their passes. Miss requests leave in the order in
which the lines were allocated, and fills are taken in that order. The counters
count at lookup (section 6), so their values at a given moment depend on the
pipeline's timing, while their totals over a finished stream do not.

A named line is counted exactly once for each quad, either in ``LINE_HITS``
when it is found in the tag array, present or filling, or in ``LINE_MISSES``
when it is allocated. The sum of both counters therefore equals the number of
distinct named lines summed over the quads. Under the pseudo-random policy
only the sum is fixed by the stream alone. Its victims follow from the phase
of an LFSR that steps at every edge from the core's release, so the counters
are fixed for a given stream and timing from the release of ``rst_n``, as the
Adamant-TL1 Specification, section 4.4, gives.

Under round robin the victims follow the rule below, which fixes both counters
for a given stream and timing. The 64 line slots form four groups, and group g
holds the slots s with s modulo 4 equal to g. A line is pinned while a quad
that named it has not made its last bank read, or while the line is filling.
An invalid line is never pinned.

* Each group keeps a pointer, which a core reset sets to the group's lowest
  slot. The group order then starts at group 0.
* In every cycle each group offers one candidate. It is the first slot at or
  after the pointer, in steps of four and wrapping round, whose line was not
  pinned in the cycle before and was neither hit nor taken as a victim by the
  quad in lookup in the cycle before.
* A quad that allocates takes the candidates in group order, starting with the
  group after the one that gave the last victim, which is the group of line
  1's victim when the last quad took two. It passes over a candidate that is
  one of its own hit lines. Its first new line takes the first candidate that
  remains and its second new line the next, line 0 before line 1.
* A group that gives a victim moves its pointer to the slot four above the
  victim, modulo 64. A group whose candidate is passed over keeps its pointer.
* A group's pointer also moves to the slot four above each victim that it
  gives under the pseudo-random policy, and after a switch to round robin the
  group order of the first quad that allocates is free.

Until 64 distinct lines have been allocated since the core reset, every
candidate is an invalid line, none is passed over, and new lines take slots 0,
1, 2 and onward in order, so no valid line is replaced. On a stream that names
at most 64 distinct lines after a reset, a named line is therefore a miss
exactly when no earlier quad since the reset named it. After that, lines are
replaced in slot order with two kinds of skip. A line that is pinned, or that
the quad ahead hit, when its group gives a victim is stepped over by the
group's pointer and is not offered again until the pointer comes round. A
quad's own hit line that is still its group's candidate is passed over for
that quad only, and the group's pointer stays on it. The table gives the 65th
line after a reset, when the line in slot 0 is present and not pinned and a
quad hits it and allocates one new line. Each of the next four quads then
allocates one new line alone in the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Quad that hits slot 0
     - New line in
     - Next four new lines in
   * - Completes lookup in its first cycle there, and no quad that hit slot 0
       was in lookup in the cycle before
     - Slot 1
     - Slots 2, 3, 0 and 5
   * - Right behind a quad that also hit slot 0, or held in lookup for one
       cycle or more before it completes
     - Slot 4
     - Slots 1, 2, 3 and 8

5 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free. None of these cases changes the
texels delivered or their order. The rules inside the block that give these
outcomes were model-checked, as the Adamant-TL1 protocol models describe.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both lines of a quad are the same address and both are named
     - One line. It is counted once, takes one line slot and is requested at
       most once
   * - A quad names a line that is still filling
     - The line counts as a hit and is not requested again. The quad waits and
       takes its texels from the completed line
   * - Two quads in a row name the same new line
     - The first allocates and requests it. The second counts a hit on the
       filling line, so the line is requested once
   * - A quad names the line that the quad ahead has just replaced
     - The old contents are gone. The line counts as a miss and is requested
       again
   * - A line completes while a quad that names it is in lookup or is being
       queued to wait for it
     - The quad is replayed from the cycle after the completion. It never
       waits for a line that is already present
   * - The next victim is a line that the quad itself hits
     - Never chosen. The hit line keeps its contents, and the new line takes
       another line slot
   * - A line that a quad in flight still has to read
     - Never replaced, whatever the policy
   * - Several selects of a quad name the same texel
     - Read once and delivered in every lane that names it
   * - A quad's texels need two rows of one bank
     - The quad takes one more pass for each further row. A bilinear quad takes
       at most four passes. ``STALL_BANK`` counts each extra pass
   * - A fill write meets a bank read
     - The fill write goes first, and the pass waits one cycle, which
       ``STALL_BANK`` counts
   * - A replayed quad and a new hit are ready in the same cycle
     - The replay goes first. Output order is still request order
   * - A retired slot is taken by a new quad while its texels wait for
       ``tex_ready``
     - The tag travels with the texels, so ``tex_tag`` always belongs to
       ``tex_data``
   * - A quad finishes its passes while older quads are still to leave
     - It leaves after them, in request order, with all sixteen texels. At
       most one quad enters the output queue at an edge
   * - A register write and a counter increment at the same ``clk`` edge
     - The write wins. The counter holds the written value, and that edge's
       increment is lost
   * - A register read and a counter increment at the same ``clk`` edge
     - The read returns the value before that edge's increment
   * - A ``POLICY`` write while quads are in flight
     - The order is free. Victims chosen up to two cycles after the write may
       follow the old policy
   * - A register access and a core reset
     - An access not acknowledged when ``rst_n`` falls is performed after the
       reset ends and then acknowledged. One acknowledged before is complete
       (section 8.1)
   * - A register access and a register-port reset
     - The order is free. The access is performed once or not at all
       (section 8.2)

6 Registers
===========

The registers are 32 bits wide at word addresses ``reg_addr`` and live in the
``clk`` domain. ``POLICY`` and the counters are reset by ``rst_n`` only. The
table gives the map. Counters wrap at 2^32, and a write sets the value, so that
0 clears it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``POLICY``
     - RW
     - 0
     - Bit 0 selects the victim policy, 0 round robin, 1 pseudo-random. Other
       bits read 0 and ignore writes
   * - 0x01
     - ``LINE_HITS``
     - RW
     - 0
     - Distinct named lines found in the tag array, present or filling, counted
       when the quad completes lookup
   * - 0x02
     - ``LINE_MISSES``
     - RW
     - 0
     - Distinct named lines allocated, counted when the quad completes lookup
   * - 0x03
     - ``STALL_ROB``
     - RW
     - 0
     - Cycles in which a quad is held at lookup only because all 128 slots are
       in use
   * - 0x04
     - ``STALL_MISSQ``
     - RW
     - 0
     - Cycles in which a quad that names a line not present is held at lookup
       because the miss queue has no room for its new lines or no victim is
       free
   * - 0x05
     - ``STALL_BANK``
     - RW
     - 0
     - Cycles in which a second or later pass of a quad is issued to the
       banks, the cycle before its bank read, plus cycles in which a pass is
       held for a fill write
   * - 0x06
     - ``STALL_OUTPUT``
     - RW
     - 0
     - Cycles with ``tex_valid`` high and ``tex_ready`` low
   * - 0x07
     - ``CONFIG``
     - RO
     - constant
     - Bits 7:0 ``MISS_DEPTH``, bits 15:8 0x40 (64 lines), bits 23:16 0x80
       (128 slots), bits 31:24 0. It reads 0x0080_4010
   * - 0x08 to 0x3F
     - 
     - 
     - 
     - Read 0, writes ignored

A replayed quad is not counted again in ``LINE_HITS`` or ``LINE_MISSES``. A
quad held at lookup for both a full buffer and a full miss queue counts in
``STALL_MISSQ`` only. An n-pass quad with no fill write in its way adds n - 1
to ``STALL_BANK``.

Each event reaches its counter a fixed number of edges after the cycle it
describes. An event of the cycle that ends at edge e is added at edge e + 1 to
``STALL_BANK`` and ``STALL_OUTPUT``, and at edge e + 2 to ``LINE_HITS``,
``LINE_MISSES``, ``STALL_ROB`` and ``STALL_MISSQ``. A quad that completes lookup
at edge e is therefore counted at edge e + 2.

7 Register handshake
====================

The register port uses a four-phase handshake. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four
unchanged until it sees ``reg_ack`` high. It then lowers ``reg_req``, and it
raises the next request only after it has seen ``reg_ack`` low. Each request is
performed exactly once in the ``clk`` domain, apart from the reset cases of
section 8.

The table counts ``reg_clk`` rising edges from the edge at which the block first
samples ``reg_req`` high, which is edge 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 1
     - ``reg_req`` sampled high, with ``reg_write``, ``reg_addr`` and
       ``reg_wdata`` captured
   * - 2
     - Request level raised to the ``clk`` domain, where the register is read
       or written at the third ``clk`` edge after this edge (the fourth when a
       ``clk`` edge falls just after it) and the acknowledge level raised
   * - 3, 4
     - Acknowledge level synchronized into ``reg_clk``
   * - 5
     - ``reg_ack`` rises, and for a read ``reg_rdata`` is loaded. The request
       level is lowered, and the ``clk`` domain lowers its acknowledge level
   * - n
     - ``reg_req`` sampled low, and ``reg_ack`` falls

``reg_ack`` therefore rises at the fourth edge after the edge that samples
``reg_req`` high and falls at the edge that samples it low. The count holds
while ``clk`` runs at 1 GHz, because the ``clk`` domain's part takes less than
one ``reg_clk`` period. A new request waits before edge 2 until the previous
acknowledge level has been seen low, which a master that answers at the next
edge never meets. Such a master completes one access every eight ``reg_clk``
cycles.

``reg_rdata`` is loaded when ``reg_ack`` rises for a read, and holds that
value until the next read. While a core reset holds a read back (section 8.1),
it may also change before ``reg_ack`` rises. ``reg_rst_n`` clears it to 0.

8 Resets
========

``rst_n`` and ``reg_rst_n`` must each be held low for at least four
``reg_clk`` cycles, with ``clk`` and ``reg_clk`` running, so that both domains
see every reset. ``trst_n`` has no minimum and acts with ``tck`` stopped.
No port accepts a transfer while the logic behind it is in reset.

8.1 Core reset alone
--------------------

The address block, the filter block and the L2 return stub share ``rst_n`` with
the block. When ``rst_n`` falls, ``req_ready``, ``fill_ready``, ``tex_valid``
and ``miss_valid`` fall at once, in the same cycle, so no transfer takes place
at the next edge. At the next edge every ``clk``-domain register that carries a
reset is reset.
Quads taken and not yet delivered are dropped, the tag array is emptied, the
miss, request, fill-order and output queues are emptied, the reorder buffer is
freed, all counters and ``POLICY`` read 0, and the MBIST controller is idle.

L2 drops every line owed, including a line of which some beats were sent,
because the fill bus carries no identity that would tell a line owed from
before the reset. While the stub is in reset it holds ``miss_ready`` and
``fill_valid`` low. The stub and the block may leave reset in different
cycles, in either order.

A core reset takes ``reg_ack`` low at the first ``reg_clk`` edge after
``rst_n`` falls. If the reset arrives while ``reg_ack`` is high, ``reg_ack``
has been high for at least one cycle when it falls, the access is complete, and
the master lowers ``reg_req`` as usual. ``reg_ack`` stays low while the core
reset is in effect, and no access is acknowledged from the fall of ``rst_n``
until the reset has ended. An access that is not acknowledged when ``rst_n``
falls is performed after the reset ends and then acknowledged, so a write made
during the reset holds after it and a read returns a value counted after it.
The TAP's state and registers are not affected, and a status capture reads
done as 0 from the fall of ``rst_n`` (section 9.3).

The core leaves reset at the second edge after ``rst_n`` rises. ``req_ready``
rises at the third or fourth edge after ``rst_n`` rises, and a quad offered
from the first cycle after the release is taken at the first edge at which
``req_ready`` is high. That quad misses on every named line and is requested
in the normal way. ``tex_valid`` and ``miss_valid`` stay low, and
``fill_ready`` stays low until the first miss transfer. A register access made
in the first cycle after the release is acknowledged once the core reset has
been released in the ``reg_clk`` domain, at the second ``reg_clk`` edge after
``rst_n`` rises, and is performed once.

8.2 Register-port reset alone
-----------------------------

``reg_rst_n`` resets only the ``reg_clk`` side of the register port.
``reg_ack`` falls at once when ``reg_rst_n`` falls, without waiting for an
edge, so the register master must share ``reg_rst_n``. The request level to the
``clk`` domain falls at the next ``reg_clk`` edge. The ``clk`` domain keeps
every register, its traffic goes on, and its counters keep counting. ``clk``
must run during this reset. An access in progress is performed once if its
request level had already reached the ``clk`` domain, and not at all otherwise,
so its order against the reset is free and the master repeats it if it must
take effect.

The port leaves reset at the second ``reg_clk`` edge after ``reg_rst_n`` rises.
A request raised in the first cycle after the release is sampled at the third
``reg_clk`` edge after ``reg_rst_n`` rises (the fourth when ``reg_rst_n`` rises
just ahead of an edge), which counts as edge 1 of section 7, and is served
normally.

8.3 TAP reset alone
-------------------

``trst_n`` low puts the TAP state machine in Test-Logic-Reset at once, even
with ``tck`` stopped, selects IDCODE and clears the MBIST start level. A BIST
run in progress then stops, and the controller returns to idle and clears done
and the fail flags. The functional ports and the register port are not
affected. After ``trst_n`` rises, the first rising edge of ``tck`` already
samples ``tms``, so an IDCODE read may begin in the first ``tck`` cycle.

8.4 Mode changes
----------------

``scan_mode`` and ``mbist_mode`` change only while ``rst_n`` is low, and a
test session ends with ``rst_n`` and ``reg_rst_n`` both asserted before
functional use. In ``mbist_mode`` the macros belong to the MBIST controller,
and the functional ports are idle.
``tex_valid`` is gated by ``mbist_mode`` directly. ``req_ready`` and
``fill_ready`` are held low through their flops, so their hold starts at the
first edge after ``mbist_mode`` rises, and no miss request is loaded. Because
the mode rises during a core reset, all four are low from the reset on. The
register port works in ``mbist_mode``. In ``scan_mode`` the functional ports
and the register port's outputs carry scan data and are to be ignored by the
neighbours, and every functional and register input may take any value.

9 Test access port
==================

9.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. Data is shifted least significant bit first, from ``tdi`` into the
most significant bit. The instruction register and the MBIST start level are
updated on the falling edge of ``tck`` in Update-IR and Update-DR. ``tdo`` is
driven by a flop on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR. The table gives the instructions.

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
     - Bit 0 is the start level. Capture-DR loads its present value, and
       Update-DR sets it. Test-Logic-Reset, entered through ``trst_n`` or
       ``tms``, clears it
   * - MBIST_STATUS
     - 1001
     - 13
     - Bit 0 done, bits 12:1 fail flags, captured at Capture-DR. Update-DR has no
       effect
   * - BYPASS
     - 1111
     - 1
     - Captures 0. Every other code also selects BYPASS

The IDCODE fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Field
   * - 31:28
     - 0x1
     - Version
   * - 27:12
     - 0xA711
     - Part number
   * - 11:1
     - 0x000
     - Manufacturer, assigned at chip integration
   * - 0
     - 1
     - Fixed by IEEE 1149.1

9.2 MBIST status bits
---------------------

Fail flag i belongs to macro i. Macros 0 to 3 are banks 0 to 3 and macros 4 to
11 are reorder macros 0 to 7, so bank k is status bit k + 1 and reorder macro m
is status bit m + 5. Done reads 0 while the start level is 0, and the fail bits
read 0 while done reads 0.

9.3 MBIST run
-------------

A run needs ``mbist_mode`` high. It is started through the TAP as follows.

1. Load MBIST_CTRL and shift 1 into its data register. Update-DR raises the
   start level.
2. The start level reaches the ``clk`` domain through a synchronizer two or
   three ``clk`` edges later. The controller then runs March C- on all twelve
   macros and the mask test on the reorder macros, 3,712 operation cycles in
   all, and raises done 3,717 ``clk`` cycles after it saw the start level.
3. Load MBIST_STATUS and read its data register until done is 1. Done reaches
   the ``tck`` domain through a synchronizer two or three ``tck`` edges after
   it rises.
   The fail flags are then valid and stay so while start is 1 and ``rst_n``
   is high.
4. Shift 0 into MBIST_CTRL to return the controller to idle, which clears done
   and the fail flags. A new run starts with start set to 1 again.

With clean memories every fail flag reads 0. A stuck cell in any macro sets
that macro's flag, and so does a write-mask bit of a reorder macro stuck in
either state. A flag never sets without a fault. With ``mbist_mode`` low the
start level has no effect and done stays 0. A core reset clears the
controller, done and the fail flags, and a run starts again from its beginning
once the reset ends if start is still 1. From the fall of ``rst_n`` a status
capture reads done as 0 until a run raises done again. A capture within 2 ns
of the fall of ``rst_n`` is not ordered against the clearing of the flags and
may show done with some flags cleared, so a tester that resets the core while
it reads the status takes done only from two successive captures that
agree.

10 Performance
==============

The figures below hold at the ports. The testbench measures each, and the
Adamant-TL1 Specification, section 11, derives them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Conditions
   * - ``hit_quads_per_kcycle``
     - at least 1,000
     - Conflict-free all-hit stream, ``tex_ready`` high, steady state
   * - ``fill_cycles_per_line``
     - at most 8
     - Fill stream in which every quad brings two new lines, L2 latency of
       100 ``clk`` cycles from the miss transfer to the first beat, beats at
       one per cycle
   * - ``fill_cycles_per_line_minified``
     - at most 8
     - Cold texture read at 2:1 minification, four quads a line, L2 latency
       of 100 cycles
   * - ``fill_cycles_per_line_cold``
     - at most 20
     - Cold texture at 1:1, sixteen quads a line, L2 latency of 100 cycles.
       Each line costs the banks sixteen read passes and four pair writes,
       so no design fills faster than one line every twenty cycles on it
   * - ``hit_latency_cycles``
     - at most 10
     - Hits of one to four passes with an empty buffer, ``tex_ready`` high and
       no fill in progress

With an empty buffer, ``tex_ready`` high and no fill in progress, an n-pass hit
taken at edge 0 makes its texel transfer at edge 6 + n, for n from 1 to 4. Each
cycle in which a pass is held for a fill write adds one edge. After the output
has been held, a stream of hits can leave through the reorder buffer instead,
still at one quad per cycle. A single-pass hit then makes its texel transfer
at edge 9, until the request stream pauses for a cycle.
