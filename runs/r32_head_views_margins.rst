=====================================================================
r32 Head from a clean checkout, views, model margins, cold window
=====================================================================

1 Runs
======

On the replaced machine, with no build left from earlier sessions:

* ``make signoff`` (no ``--record``) from a clean clone of commit b301d57
  with an empty build folder, 20:08 to 21:02 UTC (the flow, then the
  sign-off command at eight checks at a time, then the own checks). The clone
  lay outside the project's parent folder, so the lock check had nothing to
  compare and reads not applicable.
* ``signoff run -j 4 signoff/tl1.toml --only bench,goals`` with its own
  ``--out``, on that build, with the bench of commit 6a32bc1 (the cold
  window of the Adamant-TL1 Specification, section 11.6) copied in.
* ``make views VIEW_THREADS=6`` on that build, 21:08 to 21:27 UTC, with the
  views' scripts of commit 85c0db3 and an empty margins table, then
  ``make view-margins``, then ``make view-models view-checks`` with the
  measured table (3 min 20 s).

2 Results
=========

The whole run ended as the release's runs did::

    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    PASS  faults       6 of 6 items passed, 284 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN tl1 (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels

The final DEF, netlist and GDS are the release layout's (SHA-256 of the DEF
``bfcd205a8f697a7b...`` and of the netlist ``2ebf41527df582be...``, as in
r21, r26 and r29). Setup slack +56.1 ps (func, SS), +60.5 ps (mbist, SS),
+843.9 ps (shift, SS, the ``tdo`` output); hold +5.6 ps (FF); every own check
passed, the proof of mutant 100 among them; ``clk`` skew 38.3 ps at SS. The
mutation check's own draw left the unreachable output-queue mutant alone.

With the new cold window, the partial run's goals check read::

    figures: ... bench_fill_cycles_per_line_cold_settling=20.11 bench_fill_cycles_per_line_cold=20 ...
    ERROR goals        5 of 6 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

so the cold goal passes at 20 (the die area is measured only by a whole
run). The bench's own lines for the window::

    fill_cycles_per_line_cold: line 489, the last requested before cycle 4157, had its last pair write in cycle 4251; line 495 is the first requested after it, in cycle 4264
    fill_cycles_per_line_cold: 48 lines (496 to 543 of the run, 15 before them in the segment) requested from cycle 4264, completed from cycle 4371 to 5331
    fill_cycles_per_line_cold: cycles between line completions, as cycles:lines, 20:48
    FIGURE fill_cycles_per_line_cold_settling 20.11
    FIGURE fill_cycles_per_line_cold 20.00

A scratch copy of the bench with the cold bound set to 19 failed the run
``fills``: ``BENCH ERROR fills cycle 5407: fill_cycles_per_line_cold: 960
cycles for 48 lines, more than 19 a line``.

The views as written repeated r23's and r30's read-backs and comparison line
for line (four arcs easier than the block by more than 2 ps, at SS and TT).
The comparison also counted the arcs easier than the block by any amount:
898 at SS, 1,140 at TT and 1,110 at FF, of 4,468 each. ``make view-margins``
wrote the margins table (``flow/views/model_margins.csv``): 908, 1,142 and
1,127 arcs at SS, TT and FF (those not harder than the block), the largest
3.8 ps (``tex_valid``, late falling output, SS), 2.6 ps (``fill_ready``,
early rising output, SS) and 2.5 ps (``tex_valid`` at TT). With the table,
the comparison's lines were::

    Arcs easier than the flat block: 0
    MODEL fast: PASS
    Arcs easier than the flat block: 0
    MODEL slow: PASS
    Arcs easier than the flat block: 0
    MODEL typ: PASS

and the hardest arcs stayed as before (+8.78 ps, ``tdi`` hold at SS). A first
table, rounded up to the next 0.1 ps step at or above each difference, left
one arc at SS and one at TT exactly equal to the block, which the comparison
counted as easier by 0.00 ps through floating-point rounding; the table in use
rounds to the step above. The margin writer's bad input (a margin on an arc
that the model lacks) failed with ``margins: FAIL
tests/cases/model_arcs_bad.lib: no late arc of tex_ready from clk rise (rise)
for its margin``.
