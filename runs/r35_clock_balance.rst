=====================================================================
r35 Release 1.2: scan-mode bench rule, clock balancing, record run
=====================================================================

1 Change
========

Two items of run record r34 were open on commit d14c6be: the gate-level run
``core_reset`` of the final netlist failed from every start, and ``clk`` skew
was 42.7 ps against the flow's own bound of 40.

Gate-level ``core_reset``. The gate-level bench was rebuilt from the sign-off
command's own command lines with a probe bound into the bench. At the failing
cycle 24653 ``reg_ack`` was 1 with ``scan_mode`` and ``scan_en`` high,
``rst_n`` low and ``reg_rst_n`` high, and the bridge's acknowledge flop held
1. The scan session raises ``scan_mode`` and ``scan_en`` inside a core reset
and runs the shift clocks before ``rst_n`` rises, so in the stitched netlist
the bridge's flops were shifting chain data. The two ``reg_ack`` monitors were
gated by the bench's own shift flag, set only after ``rst_n`` rises. The
Adamant-TL1 Interface Specification, section 8.4, says that in ``scan_mode``
the register port's outputs carry scan data and are to be ignored. The bench
(commit ca9897a) now ignores ``reg_ack`` and ``reg_rdata`` exactly while
``scan_mode`` is high; the ``reg_rdata`` check, which skipped the whole
``reg_clk`` cycle in which ``scan_mode`` had been high, now judges the first
change after it falls. The RTL did not change. On the final netlist of d14c6be,
``core_reset`` then passed from seeds 1 to 3 and the all-ones start, and the
RTL bench passed all twelve runs. On copies of the RTL, a bridge that
completes an access during a core reset still failed ``core_reset`` (``reg_ack
rose 20.009 ns after rst_n fell, with rst_n still low``), and a bridge that
clears ``reg_rdata`` on a core reset failed the ``reg_rdata`` check in three
runs. The functional-port checks were left as they were: in ``scan_mode`` with
``rst_n`` low they check only the four handshakes, which the pin reset gates
(Adamant-TL1 Specification, section 2.3), and the resets in scan capture see
logic values, since no shift comes before them.

Clock skew. On the d14c6be layout the extracted arrivals spread from 296.3 to
339.0 ps. The late tail was small groups behind clock-gate copies, whose own
delay comes on top of a leaf level, up to 22.8 ps after the mean; the early
tail was lightly loaded leaves, up to 19.9 ps before it. The placement
estimate just after the tree (37.2 ps) foretold each register's extracted
arrival with a standard deviation of 2.2 ps about the mean. Three ways were
tried on that database:

==============================================  ==========================================
Attempt                                         Result
==============================================  ==========================================
The tool's own tree repair on the routed        round undone, 56.3 to 56.1 ps by its own
design, ``-max_skew 30``                        measure, which counts gate pins
Feeding a late driver from one level up, and    a level is 35 to 40 ps at SS: placement
a buffer in front of an early group             estimate from 37.2 to 50.1 ps
Sizing each leaf driver, or its parent, within  placement estimate from 37.2 to 26.3 ps
two sizes in either threshold                   in three rounds
==============================================  ==========================================

The third (flow/scripts/clock_balance.tcl, run after the tree in the clock
tree hook, commit 8625707) keeps, for each group of registers outside 12 ps of
the mean, the master that brings the registers behind the next level up
furthest in without moving any of them further out. Sizing down a lightly
loaded buffer made its group earlier, not later, so every candidate is timed.
It changed 191 drivers, 143 of them to SLVT. The sign-off command's first run
on the new layout (``signoff run -j 8`` in a work tree) then failed only the
gate-level run of the old bench and ``faults``: the clean copy of
``capture_inverted_gate`` failed ``make check-capture`` with ``no module ...
named ICGx1_ASAP7_75t_SL``, because the own scan checks modelled only
``ICGx1_ASAP7_75t_L``. tb/models/clock_gates.sv now models ICGx1 to ICGx4 in
both thresholds with the one behaviour (commits 3580f8c, e305981).

2 Layout
========

The flow from the d14c6be placement, four threads, under three minutes from
the clock tree to GDS; the record run's flow from an empty build folder gave
the same final DEF and netlist byte for byte. ``make check-clocks`` at each
corner, one session a corner:

=========  ==================  =========  ========  ==========
Clock      Corner              Insertion  Mean      Skew
=========  ==================  =========  ========  ==========
``clk``    SS                  299.3 to   314.9     32.5 ps
                               331.8
``clk``    TT                  217.7 to   230.1     26.9 ps
                               244.6
``clk``    FF                  171.0 to   182.7     26.8 ps
                               197.8
=========  ==================  =========  ========  ==========

The flow's final report read a setup slack of 60.4 ps (40.7 on d14c6be), and
the hold repair after detailed routing found no endpoint to buffer (one on
d14c6be).

3 Record run
============

From a clean clone of 46a98c9 with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record``. A first start at about 17:20 UTC built the flow from
synthesis to GDS and was stopped in the sign-off run's second minute, to try
the record and release bars in one run, which the command refuses (``CI and
releases compare figures with the record; write it in a run of your own``).
The same command then ran from 17:28 UTC with every stage kept, its sign-off
run ending at 18:41 beside ``make views`` and the two mutant draws::

    PASS  slack        72 of 72 items passed
    FAIL  gatesim      24 of 25 items passed
            fail pending/final/test=core_reset: nothing fails under the pending row
            tl1:gatesim:final/test=core_reset: remove the row
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    FAIL  faults       6 of 7 items passed
            fail pending/*: nothing fails under the pending row tl1:faults: remove the row
    SIGNOFF FAIL tl1 (not signed off): 27 passed; failed: gatesim, faults;
    not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed all its items. Both failures are the rows of
``signoff/pending`` that this run made stale; they were not removed before
the run. The figures went to ``runs/signoff.csv``: setup slack 64.6 ps, hold
slack 5.6 ps, cell area 17,479.5 um2, wire 968,769 um, power 74.41 mW,
77,512 synthesized cells. The own checks of ``make checks`` followed:
capture (8 patterns, 0 differ), scan shift, X-propagation on RTL and
netlist, Vt mix (SLVT 4.95% of 96,915 cells) and the clock trees (``clk``
32.5 ps at SS) passed, and both proofs of ``make proofs`` ended PROVED.

Commit 5c505d0 removes the pending list and adds the recorded figures and the
model margins of section 5.

4 Release run
=============

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 5c505d0 with an
empty build folder, 18:50 UTC; the flow to GDS ended at 18:55 with the same
final DEF and netlist as the record run, byte for byte, and the sign-off run
at 20:03 beside CI::

    PASS  gatesim      24 of 24 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS tl1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks of ``make checks`` that followed passed as in the record run
(capture, scan shift, X-propagation, Vt mix, clock trees, and both proofs
PROVED), and the make target exited 0. Release 1.2 is commit 5c505d0.

5 Views, draws and CI
=====================

``make views VIEW_THREADS=6`` in a work tree of 46a98c9 whose final DEF and
netlist equal the record run's byte for byte, with that tree's own sign-off
run (every check but the gate-level run of the old bench and ``faults``
passed) as the source of parasitics and IR. Every read-back passed: LEF,
documents, GDS, IR (VDD 1.508%, VSS 1.583% at 1.25 times peak power), the
three Liberty files' pins, SPEF, the SDC of each mode, and the SPEF corners
equal to the sign-off extraction. With release 1.1's margins the models
failed at all three corners. ``make view-margins`` measured them afresh
(flow/views/model_margins.csv: at most 6.93 ps, the late clock to output of
``fill_ready`` at SS), and ``make view-models view-checks`` then passed at TT
and FF and failed at SS on one arc::

    FAIL fill_valid: hold from clk rise (rise) is 135.26 ps in the model and 124.93 ps flat, 10.33 ps harder
    MODEL slow: FAIL

The tolerance is 2 ps easier or 10 ps harder. A harder hold arc only makes
the chip's hold at that port pessimistic; the cause is not yet known. It is
listed in the README and the release notes.

Mutant draws, ``signoff run -j 3 --only mutants --seed 2`` and ``--seed 3``
with their own output folders: 29 of 30 and 19 of 20 caught, survivors 23
(``u_core_reset_reg.stage1`` never reset, reasoned unobservable) and 100 (the
BIST operation count, proved by ``make proofs``); 30 of 30 and 19 of 20,
survivor 100 (the pass planner's quad valid flag without its reset, proved
under the reset rule).

CI, ``.ci/run`` from a clean clone of 5c505d0 with an empty build folder,
under ``env -i`` with only PATH and an empty HOME, beside the release run:
passed in 653 s (flow 84 s, function 426 s, floorplan 37 s, early 549 s,
equiv 226 s, proofs 653 s).
