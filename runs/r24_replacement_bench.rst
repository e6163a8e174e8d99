=============================================================
r24 Bench and gate-level runs with the replacement-order case
=============================================================

1 Run
=====

After release 1.0 the bench gained the run ``replacement`` (commit 0ba7380),
which checks the round-robin replacement order at the ports (Adamant-TL1
Design Review, row WS-5). A clone of 0ba7380 ran ``signoff run -j 4
signoff/tl1.toml --only bench,gatesim --out build/signoff/tl1_post`` on a copy
of the build of the record run r21, whose final netlist is the release's.
It started at 20:24 UTC, beside the release run r22, and ended with exit 0
after 1,673 s.

2 Result
========

The command's lines::

    PASS  bench        18 of 18 items passed, 177 s
    PASS  gatesim      26 of 26 items passed, 1668 s
    figures: bench_hit_quads_per_kcycle=1000 bench_cycles=3348 bench_fill_cycles_per_line=8 bench_fill_cycles_per_line_cold=20.11 ...
    SIGNOFF PARTIAL tl1 (not signed off): 2 passed; not run: lock, design, coverage, mutants, ...

The bench check counts one item more than in r21 (18 against 17) and the
gate-level check two more (26 against 24): the new run passed on the RTL, on
the synthesized netlist and on the final netlist of the release. The bench's
figures are unchanged, since they come from the other runs.

Before it, the testbench's own script (``tb/run_bench.sh``, Verilator) ran
all 13 runs, the new one included, and each passed (16.8 s in all, 2.8 s for
``replacement``); four mutations of the victim choice in a scratch copy of
the RTL each failed the new run: the pointer moved to the victim's slot, the
group order started at the victim's group, candidates kept the lines of the
quad in lookup, and a passed-over candidate moved its group's pointer.

3 Not checked
=============

The coverage and mutant checks were not run here with the new run; CI runs
them. The case does not cover victims in back-to-back traffic beyond the
second row of the interface's table, pinned lines in the drained stream, or
a ``POLICY`` write while quads are in flight.

4 After the run
===============

The bench may hold twelve runs at most, and the thirteenth made the sign-off
command's design check fail in CI on a clean clone of f8d5aff (``fail
bench/runs: 13 runs (at most 12)``), which r24, run with ``--only
bench,gatesim``, did not include. The case was therefore moved to the end of
the run ``directed``, as a power-up of its own with its own case file; the
run list and the bench's plusargs are back to twelve runs. The testbench's
script then ran ``directed`` alone on the RTL and it passed in 6.66 s (5.57 s
before the case). With the victim-choice mutations 1 (pointer at the victim's
slot) and 3 (candidates that keep the quad in lookup's lines) in scratch
copies of the RTL, ``directed`` failed, in its earlier victim cases and on an
RTL assertion respectively, before it reached the new case. The same clone,
brought to commit c1f85a7, then ran ``signoff run -j 4 signoff/tl1.toml
--only design,bench,gatesim --out build/signoff/tl1_post2`` on the same
build, beside CI, and ended with exit 0 after 1,642 s::

    PASS  design       14 of 14 items passed, 60 s
    PASS  bench        17 of 17 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 1636 s

so the run ``directed`` with the case passed on the RTL and on the release's
synthesized and final netlists.
