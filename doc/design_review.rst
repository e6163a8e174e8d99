=========================
Adamant-TL1 Design Review
=========================

1 Method
========

The plan of Adamant-TL1 was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
looked for one kind of failure across the whole design: ordinary operation,
limits with errors and mode changes, and budgets. They worked concrete cases
through the plan step by step, recomputed its budgets and reported only faults
that they could show with a failing case. Each finding was checked against the
plan and the ASAP7 views, and the plan was then corrected without easing any
requirement. A second review, also made from the requirements and the plan
alone, found four more cases. Their rows are R2-1 to R2-4, and each was worked
through the design and settled in the specification. The counterexamples of
the protocol models, each found with one rule of the design removed, are listed
in section 3 with the test that each became. The fix of R2-1 changed the
architecture, and the review that it was given, rows WS-1 to WS-5, is in
section 5.

2 Findings
==========

The table gives each finding with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
by their ``test`` argument, and a case within a run by the name that the
testbench gives it. Serious findings change function, a target or test
coverage, and minor ones cost margin or need a rule written down.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A victim chosen a cycle ahead from the old counts is the line that the
       quad at A hits, so its hit texels are read from the new line
     - Serious
     - Four candidates a cycle ahead, leaving out lines that the quad at A
       names or allocates. A drops candidates equal to its hit slots.
       Assertions on victim count and unique tags
     - Bench run test=directed, cases "Victim candidate on the quad's own hit
       line" and "Own hit line as the next victim, from reset"
   * - DR-02
     - A quad corrected at A for the quad ahead loses the correction while it
       stalls, allocates the same line a second time and requests it twice
     - Serious
     - A writes the corrected slots back into its register and reads present
       and filling afresh in every cycle it waits
     - Bench run test=directed, case "Two quads on one new line with the
       miss queue one line short of full"
   * - DR-03
     - Unpaired fill beats keep two banks busy in every cycle of a burst, so a
       four-bank pass waits for the whole burst and fills slow to about 12
       cycles a line
     - Serious
     - Beats 2j and 2j+1 written together as one four-bank row write, every
       other cycle left free, P plans around the fill-write cycle, counts
       lowered at B
     - Bench runs test=fills and test=workload
   * - DR-04
     - A four-pass hit leaves at edge 12, beyond the 10-cycle bound
     - Serious
     - Passes of the head slot merged from X into the output queue, which gives
       edges 7 and 10
     - Bench run test=latency
   * - DR-05
     - A toggle handshake on the register port loses step when one domain is
       reset alone, repeating an access or hanging the port
     - Serious
     - Four-phase level handshake, ``reg_ack`` low during a core reset, an
       overlapping access performed after the reset
     - Bench run test=regport, cases "Core reset alone after an odd count of
       accesses", "Core reset alone after an even count of accesses", "Write
       during a core reset, performed after it" and "reg_rst_n in mid-access"
   * - DR-06
     - Fills owed from before a core reset are written into a line allocated
       after it, and every later fill stays one line off
     - Serious
     - The L2 return stub shares ``rst_n`` and drops owed lines, and the
       testbench's L2 model does the same
     - Bench run test=core_reset, case "Mid-line with two lines owed, then the
       same lines first after reset"
   * - DR-07
     - ``trst_n`` through a reset synchronizer holds Test-Logic-Reset for two
       edges and does nothing with ``tck`` stopped
     - Serious
     - ``trst_n`` resets the TAP directly in both directions, with its release
       timed as a recovery check
     - Bench run test=tap, cases "IDCODE right after trst_n release" and
       "trst_n pulsed with tck stopped"
   * - DR-08
     - A gated register misses the synchronous reset, so a line stays filling
       after reset and the next quad on it hangs
     - Serious
     - Every clock-gate enable includes its domain's reset
     - Bench run test=core_reset, case "Mid-line with two lines owed, then the
       same lines first after reset", and sign-off gatesim from all ones
   * - DR-09
     - Sign-off adds the specification's macro power on top of the clock energy
       in the kit's macro views, so a reorder macro counts 8.5 mW instead of 3
     - Serious
     - Flow and sign-off read run-time copies of the macro views with power
       zeroed, and the figures are marked as estimates
     - Sign-off power and ir (r09 layout): 64.1 mW on the workload, of which
       49.6 mW is counted in the macros, holding the specification's 48 mW
   * - DR-10
     - With seven bumps a rail on the core, the macros alone take about 2.2%
       static drop against 2.4%
     - Serious
     - Grid sized at the floorplan, 2.4% divided by layer, IR run before the
       grid is fixed
     - IR estimate at the floorplan (2.21% at 1.25 times peak), sign-off ir
       (r09 layout): 1.59% on VDD and 1.52% on VSS against 2.4%
   * - DR-11
     - With one output register ``tex_ready`` drives the read enable of all
       eight reorder macros, which become port registers outside the skew
       window
     - Serious
     - Three-entry output queue with a registered read decision, so
       ``tex_ready`` loads flops only
     - Sign-off clocks (r09 layout, 14 ps of port-register skew), bench runs
       test=hits with ``tex_ready`` toggling and test=random
   * - DR-12
     - Four banks, about 90 um with channels, do not fit over the 55 um of
       fill pins
     - Minor
     - Bank block from about 0.57 W to W, with wires crossing the macros on
       M5 to M7
     - Floorplan check in CI, global route
   * - DR-13
     - Each queued quad can own two new lines while ``miss_ready`` is low, so
       request and fill-order queues of ``MISS_DEPTH`` overflow
     - Minor
     - Both queues take two pushes a cycle. Since the fix of R2-1 the miss
       queue is counted in lines outstanding, and A allocates only when room
       flags registered from the fill-order queue's count allow one or two
       more lines
     - Bench run test=directed, cases "Two-line misses against a held miss
       port", "room with every line owed", "room for two lines" and "room for
       one line only", and test=fills
   * - DR-14
     - A slot freed at its read is taken again while its texels wait, and a tag
       read later from the flops is the new quad's
     - Minor
     - The tag is read with the texels and carried with them
     - Bench run test=directed, case "Full buffer with the output held", and
       test=random
   * - DR-15
     - A quad that never selects line 1 waits for an absent line 1
     - Minor
     - A line that no select names is not looked up, counted or fetched
     - Bench run test=directed, case "Lines that no select names"
   * - DR-16
     - A reset arriving mid-cycle leaves ``req_ready`` high at the next edge
       while the skid buffer clears, so a quad or a fill beat is lost
     - Minor
     - Handshake outputs gated by the asynchronously asserted internal reset
     - Bench run test=core_reset, cases "Random traffic cut between edges" and
       "Asserted just ahead of an edge, released early in a cycle"
   * - DR-17
     - MBIST status bits synchronized one by one can show done without the
       last fail flag
     - Minor
     - Done rises two cycles after the last compare and is the only bit
       synchronized, the fail flags held data that it qualifies
     - Bench run test=mbist +mem_fault=u_bank3:255:127:1
       +mask_fault=u_rob0:0, a stuck cell in the last element of bank 3
   * - R2-1
     - On a cold 1:1 texture with an L2 latency of 100, quads waiting on one
       filling line take every miss-queue entry, so the next line is requested
       only when the first returns and fills run at L2 latency
     - Serious
     - Each reorder slot has a wait-store entry for its quad's selects, and
       replays come from a registered pick that starts at the head slot. The
       miss queue is counted in lines outstanding, 16 of them. Use counts widen
       to eight bits. The cold 1:1 stream needs sixteen read passes and four
       pair writes of the banks a line, so its bound is twenty cycles a line,
       and a 2:1 minified stream is held to the fill bus's eight
     - Bench run test=fills, ``fill_cycles_per_line_cold`` 69.5 before and
       18.62 after, averaged from the stream's start (see WS-1),
       ``fill_cycles_per_line_minified`` 38.0 before and 8.00 after, at an
       L2 latency of 100; test=directed, cases "all slots
       waiting", "replay burst", "replays of two lines among hits" and
       "victims short"
   * - R2-2
     - After a full output queue, a two-pass slot's first pass goes only to
       the reorder buffer, its second is merged, and the merged entry lacks the
       first pass's texels and meets an older slot's read on one edge
     - Serious
     - The merge is decided once, at the first pass. A slot is merged only if
       it is then the head, no read is in flight and an output entry can be
       reserved, and otherwise all its passes leave through the reorder buffer
     - Bench run test=directed, cases "Head merge after a full output queue,
       for slots of two to four passes" and "Head merge against a read in
       flight"
   * - R2-3
     - A core reset alone drops ``reg_ack``, ``req_ready`` and ``tex_valid``
       asynchronously into neighbours that keep running, inside their setup
       window
     - Serious
     - ``reg_ack`` from a ``reg_clk`` flop, with the core reset brought into
       ``reg_clk`` by a reset synchronizer of its own. The address block, filter block and L2 return stub
       share ``rst_n``, as the Adamant-TL1 Integration Notes, section 3,
       require
     - Bench runs test=regport and test=core_reset
   * - R2-4
     - A reorder macro with a write-mask bit stuck enabled passes March C-, and
       texels of a two-pass quad are overwritten in use
     - Serious
     - A mask test on the reorder macros after March C-, with each mask
       pattern and its inverse
     - Bench run test=mbist +mem_fault=u_bank3:255:127:1
       +mask_fault=u_rob0:0, a write-mask bit of reorder macro 0 stuck
       enabled

3 Protocol model counterexamples
================================

The miss, fill, replay and retire rules were model-checked, and neither model
found a counterexample against the rules that the design keeps. Each check was
then seen to fail with one rule removed. The table gives each such trace, the
rule of the Adamant-TL1 Specification, section 14, that prevents it, and the
directed case that the trace became. The traces themselves are given in the
Adamant-TL1 protocol models.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case, with the rule removed
     - Severity
     - Rule kept
     - Covered by
   * - M-1
     - The L2 return stub keeps its owed lines through a core reset, so the
       first line requested after it receives an old line's beats
     - Serious
     - R9. The stub shares ``rst_n`` and drops every owed line
     - Bench run test=core_reset, case "Mid-line with two lines owed, then the
       same lines first after reset"
   * - M-2
     - A keeps a victim candidate equal to its own hit line, and the replay
       reads the new line for the hit texels
     - Serious
     - R2. Candidates equal to the quad's own hit slots are dropped at A
     - Bench run test=directed, cases "Victim candidate on the quad's own hit
       line" and "Own hit line as the next victim, from reset"
   * - M-3
     - A quad corrected at A and then held on a full miss queue falls back to
       the stale lookup and would allocate its line twice
     - Serious
     - R1. The corrected lookup is written back into A's register
     - Bench run test=directed, case "Two quads on one new line with the
       miss queue one line short of full"
   * - M-4
     - A quad pushed into the miss queue in the cycle its line completes waits
       for ever, and the block stops
     - Serious
     - R4. The push computes its wait bits with the completion applied, now
       in the wait store
     - Bench run test=directed, case "Wait-store push in the cycle its line
       completes"
   * - M-5
     - The merge is decided at each pass, so a two-pass slot whose first pass
       went only to the reorder buffer retires without it
     - Serious
     - R6. The merge is decided once, at the first pass
     - Bench run test=directed, case "Head merge after a full output queue,
       for slots of two to four passes"
   * - M-6
     - A merge opens while a read is in flight, and two quads enter the output
       queue on one edge
     - Serious
     - R6. No merge opens while a read is in flight
     - Bench run test=directed, case "Head merge against a read in flight"
   * - M-7
     - The replay pick does not leave out the entry that P takes, so one
       waiting quad is replayed twice
     - Serious
     - R11. The next pick leaves out the entry taken at that edge
     - Bench run test=directed, case "replay burst"
   * - M-8
     - A quad with two new lines completes A on the flag for one, and more
       lines are outstanding than the queues hold
     - Serious
     - R12. Two new lines need the flag for two
     - Bench run test=directed, cases "room for two lines" and "room for one
       line only"
   * - M-9
     - Use counts one short of the reorder slots overflow when every slot
       names one line
     - Serious
     - R13. Use counts reach the number of slots
     - Bench run test=directed, case "all slots waiting"
   * - M-10
     - A waiting quad is pushed with the reorder buffer full, into an entry
       still in use
     - Serious
     - R10. A quad takes a free slot, whose entry is free
     - Bench run test=directed, case "all slots waiting"

4 Found sound
=============

The first review also recomputed the items below and found them sound: the macro
area of 7,865 um2 and the outline at 46% utilization, the bank, lane and row map
and the fill-beat map, conflict-free bilinear quads at 1:1 including those
across a line edge, the single-pass latency against the macros' read access,
the victim supply at a miss-queue depth of 16, freedom from deadlock between
the miss queue, the reorder buffer, fills and retirement, the south-edge pin
pitch on M5 and M7, the port budgets, and the compare-and-encode stage at SS.
The fix of R2-1 changed two of them. Victims can now run short, because
waiting quads can pin every line, and the specification shows that such a wait
ends. The outline grew with the wait store. The derivations stand in the
Adamant-TL1 Specification, section 11.

5 Review of the wait-store change
=================================

The fix of R2-1 parks waiting quads by reorder slot and counts the miss queue
in lines. It changed the architecture and was reviewed in the same way as the
plan, from the requirements and the specification as built. The ordinary,
limit and reset cases of the specification's sections 4, 6 and 7 were worked
through, and none gave wrong texels, a lost or duplicated quad, lost order or
deadlock. The table gives the two serious and three minor findings, in the form
of section 2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WS-1
     - The cold 1:1 figure is averaged from the first line of a twenty-line
       stream, in which lines complete every sixteen cycles until the 128
       slots are full. The run reads 18.62 against the banks' bound of twenty,
       while the steady state is about 20.1 (18.62 over 20 lines and 19.61
       over 60 leave 804.2 cycles for the last 40 lines), and the own goal's
       pending row was removed on that figure
     - Serious
     - ``fill_cycles_per_line_cold`` and ``fill_cycles_per_line_minified``
       measured in the steady state, from the cycle at which the reorder
       buffer is first full, over at least 40 lines. If the cold figure then
       misses twenty, its pending row returns with the figure, and P's idle
       cycles on the registered full flag (Adamant-TL1 Specification,
       section 11.6) are removed at the cause. A bound other than twenty
       stands only with its derivation written into the specification before
       the run
     - Bench run test=fills with the steady-state window.
       Result: see run record r14
   * - WS-2
     - The wait store's 128 entries of 126 bits (16,128 flops) and its
       128-to-1 replay multiplexer take the block from 47,748 to 77,445 cells
       against the plan's estimate of about 47,000, double the wire length,
       raise global-route overflow from 30 to 2,333 tracks, and hold the
       latest clock arrivals behind the failing clock-skew check. The required
       fill rate of eight cycles a line was met before and after, and the gain
       is on the cold 1:1 and 2:1 figures
     - Serious
     - None in this release. The 16 lines outstanding are within the accepted
       range of 4 to 16 and the size was an estimate, so the store stands and
       the planned size is corrected to the frozen count, within the ceiling
       of 94,000 that sign-off applies to the synthesized netlist. The
       specification says that the store sets the size and why the selects
       are not held in the slot's own reorder row. There each replay would
       cost a read-port cycle against retire reads, 16 of the banks' 20 cycles
       a line on a cold 1:1 texture, and 32 cycles a line where the quads
       also retire through D, as the cold quads of the fill-stream run do. It
       would save 14,336 select flops and most of the wide multiplexer. That move is the first area and power recovery to study
       after the release, with its own review (Adamant-TL1 Specification,
       section 11.10 Wait store and size, with section 1.1 Sizes and section
       13 Targets)
     - Synthesis of the frozen RTL, 77,445 cells (run record r12), and the
       sign-off size check against 94,000 on it (run record r13)
   * - WS-3
     - The wait store's cell area with scan, about 7,500 um2, needs about
       16,000 um2 of core at 46%, nearly twice the west strip that the
       floorplan gives it together with R, the tag array, A, the register port
       and the TAP, so it spreads over the reorder row into the congested
       centre band
     - Minor
     - The floorplan table gives the wait store the centre-north band
       between A and P, where its data flow puts it, without a fence. A fence
       for its registers west of the bank block was judged at global route and
       dropped: the replay multiplexer's logic, unnamed after flat synthesis,
       stayed outside and placement wire nearly doubled. The congestion over
       the store came from its spread clock gates and the chains through
       them, which copies of the gates remove (Adamant-TL1 Specification,
       sections 10.3 and 10.4)
     - Run record r15: global-route overflow 1,780 tracks before and 0 after,
       with the fence trial
   * - WS-4
     - "Owed" counted a line from its allocation in the specification's miss
       queue, and from its miss transfer at the interface's fill port and in
       the specification's fill path. With a line allocated but not yet sent
       (``miss_ready`` low, or within two edges of its allocation) when beat
       7 of the last sent line is taken, a
       checker written from the miss-queue rule expects ``fill_ready`` high,
       and the design lowers it
     - Minor
     - Two names with one meaning each, as the RTL counts them. A line is
       outstanding from its allocation to its eighth beat, which
       ``MISS_DEPTH`` and the room flags bound, and owed from its miss
       transfer to its eighth beat, which ``fill_ready`` follows
       (Adamant-TL1 Specification, sections 1.1 Sizes, 4.1 Line state,
       4.3 Use counts, 7.3 Miss queue, 7.4 Request and fill-order queues,
       7.5 Fill path, 7.6 Fill rate, 11.3 Request and fill-order queues,
       11.6 Fill rate and L2 latency and 11.10 Wait store and size, and
       Adamant-TL1 Interface Specification, sections 2.4 Miss request port,
       2.5 Fill port and 5 Where requests meet)
     - The testbench's check in every run that ``fill_ready`` is high exactly
       while a line is owed from its miss transfer. Bench run test=directed,
       cases "Wait-store push in the cycle its line completes", takes beat 7
       of the last owed line one edge after a new line is allocated
   * - WS-5
     - The interface said that under round robin lines are replaced in slot
       order after 64 allocations, but pinned lines, lines that the quad
       ahead hit and the quad's own hit line are skipped. After 64
       allocations from reset, a quad that hits slot 0 and allocates one line
       puts it in slot 1, or in slot 4 when the quad ahead also hit slot 0.
       With quads pinning lines for about 120 cycles, a model written from
       that sentence mispredicts the hit and miss counters
     - Minor
     - The skip rule stated from the RTL: four groups of slots by slot modulo
       4, a pointer for each, candidates that leave out pinned lines and the
       lines that the quad in lookup hit or took in the cycle before, and a
       quad's own hit line passed over with its group's pointer left in place
       (Adamant-TL1 Interface Specification, section 4 Ordering, and
       Adamant-TL1 Specification, section 4.4 Victim choice)
     - Bench run test=directed, case "Own hit line as the next victim, from
       reset", which counts one hit and one miss for the quad on slot 0. No
       case checks the slot order itself

The rows stood so at the closing run r18, ``make signoff`` from a clean
checkout of commit 9bbef97, which is the layout of release 1.0:

- WS-1: the cold 1:1 figure in the steady state is 20.11 cycles a line over
  53 lines (bound 20), and the minified figure 8.00 over 47 lines. The miss
  stays in the pending list: the banks read or write in every cycle and P is
  never idle, and neither bypass of the full flag gained (run record r14).
  The sign-off run ended SIGNOFF OPEN on that goal alone, and the release run
  r19 fails on it.
- WS-2: 77,445 synthesized cells, within the ceiling of 94,000 (sign-off size
  check, r18).
- WS-3: no global-route overflow at the end of global routing, against 1,780
  tracks in r13, and ``clk`` skew 38.3 ps at SS against 54.9 (r18).
- WS-4 and WS-5: the documents as corrected; the bench's 17 runs passed
  (r18).

After release 1.0 the bench gained a case that checks the slot order itself
at the ports (row WS-5): a reference of the rule of Adamant-TL1 Interface
Specification, section 4 Ordering, predicts which lines each of 634 quads,
sent one at a time from reset, must request from L2, and the bench checks
every miss request against it, in order, with ``LINE_HITS`` and
``LINE_MISSES``; both rows of that section's table are directed cases. It
runs at the end of the run ``directed``, which passed with it on the RTL and
on the release's synthesized and final netlists (run record r24); as a run of
its own it failed on four mutations of the victim
choice made in a scratch copy of the RTL. No sign-off run of release 1.0
includes it: the record run r21 and the release run r22 ran from the release
commit, before it. The whole run r26 of commit 4242cdc, with the release's
design, passed with it, and the sign-off command's faults check plants one
of those mutations, the pointer left on the victim's slot, which the run
``directed`` catches (run records r28 and r29).

For release 1.1 the outcome of row WS-1 is settled. The finding estimated the
steady state at about 20.1 cycles a line; the trace of run record r14 showed
that it is exactly twenty, the banks' bound, and that a window opened at the
first full cycle also counts about six cycles of bank work left by the lines
requested before that cycle. That window was the finding's error, not the
design's. Adamant-TL1 Specification, section 11.6 now derives from the stream
and the fill protocol alone where the steady state begins, with the first line
requested after the last pair write of the last line requested before the
first full cycle, and the window of ``fill_cycles_per_line_cold`` opens there.
The run ``fills`` reads 20.00 over 48 lines, every line twenty cycles after
the one before, and prints the figure from the first full cycle, 20.11 over 53
lines, as the settling figure with no bound. With the bound set to 19 in a
scratch copy of the bench, the run fails ("960 cycles for 48 lines, more than
19 a line"). The bound of twenty stays, and the pending row is removed with
the record run of release 1.1 (Adamant-TL1 Release Notes, part B).

6 Review of the core reset copies
=================================

The core reset reaches ``reg_clk`` and ``tck`` through reset synchronizers of
its own, which ``rst_n`` asserts at once (Adamant-TL1 Specification, sections
2.3 and 2.4). The change was reviewed from the requirements, the
specification and the RTL of the register bridge and the TAP, with
simulations of the bridge and the register file against a master that answers
5 ns after each edge. A core reset at every phase of a register access, a core
reset overlapping a register-port reset in either order, an ``rst_n`` edge
split between the bridge's flops, a status capture with ``tck`` running,
stopped or slow, and scan mode gave no lost, repeated or wrongly acknowledged
access and no hang. The table gives the three minor findings, in the form of
section 2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - The TAP blocks done as soon as ``rst_n`` falls, and the controller
       clears the fail flags at the next ``clk`` edge. No constraint orders
       the two paths, and a capture edge within about a nanosecond of the
       fall can split across the 13 capture flops. A capture can then show
       done 1 with a flag cleared, which reads as a pass for that macro
     - Minor
     - None in the RTL: any blocking that acts at once on an asynchronous
       reset leaves such a window. The window shrank from two or three
       ``tck`` cycles to the paths' delays, and the tester takes done only
       from two successive captures that agree when ``rst_n`` may fall
       during the reads (Adamant-TL1 Interface Specification, section 9.3)
     - Bench run test=mbist with planted faults, 20 resets from 0.5 to 19.5
       ns ahead of a capture (the window itself is below the bench's
       resolution)
   * - RC-2
     - While a core reset holds a read back, an acknowledge already in the
       synchronizer loads ``reg_rdata`` although ``reg_ack`` stays low, which
       the interface did not allow
     - Minor
     - The load is left without the core reset, so that a read taken at an
       ``rst_n`` edge has all its bits, and the interface says that
       ``reg_rdata`` may change before ``reg_ack`` rises while a core reset
       holds a read back (section 7)
     - Bench run test=core_reset, reads cut by ``rst_n`` at 31 points, each
       checked when ``reg_ack`` rises
   * - RC-3
     - The specification said that ``reg_ack`` comes from one flop and that
       the rest of the bridge follows the flop that takes the acknowledge,
       but the request level decides on the reset by itself and can disagree
       for one edge
     - Minor
     - The documents as corrected: two flops drive ``reg_ack``, and the
       request level may disagree for one edge inside the reset, where the
       core does not read it
     - No committed test. The review's own simulation split the two flops
       by 0.3 ns over 5,202 resets without a lost, repeated or wrongly
       acknowledged access
