=================================================
r22 Release run of release 1.0, on r21's build
=================================================

1 Run
=====

The clean checkout of commit 689495e, the release commit, in which the record
run r21 had run and which ``git status`` still showed unchanged, ran
``signoff run -j 8 signoff/tl1.toml --release --out
build/signoff/tl1_release`` on r21's build. The run wrote to its own output
folder, so r21's reports stayed. It started at 19:11 UTC and ended after
6,590 s (110 minutes) with exit 1. The hand-off views of r23 (three threads at
most), then the bench and gate-level runs of r24 (four threads) and, for its
last ten minutes, CI ran beside it; its last timing audit, of the shift mode
at SS, took 65 minutes, within the command's doubled time-outs.

2 Result
========

The run ended::

    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL tl1 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the one row of
``signoff/pending``, the cold 1:1 fill figure of 20.11 cycles a line against
the own bound of 20 (run record r14), fails the goals check and the run. It is
the only failure. Every other check passed: lock, design (14), size,
placement, structure, grid, crossings (14), equiv, lvs (7), rtl, coverage
(3), macros (11), bench (17), parasitics (3), electrical (19), corners (14),
slack (72), power, gatesim (24), ir, routing (6), drc, mutants (2, one
unreachable survivor of the output queue), exceptions (3), clocks (33),
constrained (26) and sdc (31). The record check compared the run's 25
figures with ``runs/signoff.csv`` (r21's, which equal r18's) and passed, for
example ``bench_cycles: 3348, recorded as 3348``.

Apart from the record check, which r21 did not run, every item of the
report reads as in r21's report, word for word once the output folder's name
is set aside: setup slack +56.1 ps at SS (``miss_ready`` to the miss port's
count), hold +5.6 ps at FF (``u_front.u_fill.even_data[160]`` to bank 1),
72.9 mW on the workload, IR drop 1.2506% on the worse rail at the simulated
power, 77,445 synthesized cells. The worst slack of each mode and corner is
r21's and r18's (run record r18, section 2), and so are the five worst paths
of each mode (section 3 of that record).

3 Not checked
=============

As in r21: the DRC deck ran on 107 of the die's 532 windows, as the command
draws them; macro timing and power rest on typical-only views; the capture
cycle of scan is not simulated. The project's own checks were not run again
for this run; r21 ran them on the same build. The bench's run
``replacement``, added after the release, is not part of this run (run
record r24 ran it on the same build).
