==============================================
r12 Waiting quads by reorder slot, first layout
==============================================

1 Change
========

Case R2-1 of the design review was fixed at the cause. Each reorder slot now
has a wait-store entry for its quad's selects, replays come from a registered
pick that starts at the head slot, the miss queue is counted in 16 lines owed,
and use counts are eight bits wide (Adamant-TL1 Specification, sections 7 and
11). The RTL is commit 42d8d57, the testbench and its new cases commits
ef97f98, 4cb9ffb and 61d1864, and the pipeline model 42b04c3.

2 Testbench
===========

All twelve runs were made in the simulator on the RTL before the change
(5340f5d) and after it. The new figures and directed cases fail on the old RTL,
as they should.

=================================  ==========  ==========  ======
Figure, bench run test=fills       Before      After       Bound
=================================  ==========  ==========  ======
``fill_cycles_per_line``           8.00        8.00        8
``fill_cycles_per_line_cold``      69.50       18.62       20
``fill_cycles_per_line_minified``  38.00       8.00        8
=================================  ==========  ==========  ======

The cold 1:1 bound is the banks' twenty cycles a line: sixteen read passes and
four pair writes. A trace of the run shows P busy in 331 of 333 cycles once the
reorder buffer is full, and lines every 20 to 22 cycles then. A sixty-line copy
of the stream, made once outside the testbench's cases, averaged 19.61 cycles a
line. Hit rate (1,000 quads per 1,000 cycles) and latency (10) are unchanged.

3 Synthesis and first layout
============================

==========================  ==============  ==============
Figure                      Before (r07)    After
==========================  ==============  ==============
Cells, synthesized          47,748          77,445
Flops                       11,292          26,399
Standard-cell area          6,869 um2       13,231.8 um2
Core                        226.0 x 151.2   272.592 x 183.600 um
Scan flops, chains          11,278          26,385, 1,875 or 1,876 a core chain
Global-route overflow       30 tracks       2,333 tracks, all with free tracks
Detailed-route violations   0               0
==========================  ==============  ==============

The wait store's 16,128 data flops and its 128-to-1 replay multiplexer are
nearly all of the growth. Wire length doubled to 1,353 mm, and the global
router's overflow, which counts demand above the derated capacity, sits in a
band through the centre of the die, 1.2% of it above 100%. Detailed routing
finished without a violation.

The sign-off command ran by groups on this layout (``--only function``,
``--only layout,decks`` and ``--only timing``, each with its own output
folder). Function, layout and decks passed, and slack passed on all 72 items,
but the electrical check failed one item: timing repair after the clock tree had
folded the input buffer of ``fill_valid`` into an AND gate. The post-tree hook
now buffers every input port whose net reaches logic, clocks aside, and holds
the buffers with dont_touch (commit ab32f1a).

The project's clock check read 54.7 ps of skew on ``clk`` from the extracted
parasitics, over the tree's own bound of 40 ps, where the earlier layout read
36.2. The tree builder reports 24.3 ps and expects routing to add about 25. A
trial with the bound at 20 ps gave a tree skew of 21.2 ps, 70 ps more insertion
delay and the same expected routing share, and a trial with the clock wires
estimated at M5's resistance built the same tree, so neither was kept.

4 Mutants
=========

The mutant check (``--only function``) passed, 28 of 30 and 19 of 20 caught,
with three survivors: a node of the replay pick's search tree, the feedback of
the pseudo-random policy's LFSR, and a write to a fourth output-queue entry.
The first two got new directed cases in test=directed (commit ebb9482), each
seen to fail on a copy of the RTL with that mutation, and a mutant run with the
new cases (``--only mutants,bench,coverage``) caught both. The third cannot be
reached (Adamant-TL1 Specification, section 11.4), so no test can catch it. A
check that the queue never takes a fourth entry stands in the script's bench
(commit d5aa38e), seen to fail on a copy whose D read ignores the read in
flight. It binds into the RTL, which the sign-off command's bench does not
allow, so neither sign-off nor CI runs it.
