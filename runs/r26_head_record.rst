==============================================================
r26 Record run of commit 4242cdc, with the replacement case
==============================================================

1 Run
=====

A fresh clone of commit 4242cdc with an empty build folder (a link to
``/var/cache``, made by hand) ran ``make signoff SIGNOFF_ARGS=--record``: the
flow from synthesis to GDS, ``signoff run -j 8 signoff/tl1.toml --record``,
then the project's own checks. The commit has the design, constraints and
flow of the release commit 689495e; after it the bench gained the case that
checks the round-robin replacement order (review row WS-5), at the end of the
run ``directed``, and the hand-off views' diagnosis gained its scripts. No
whole sign-off run had included that case before (run record r24).

The run started at 22:33 UTC and ended with exit 0 at 00:26 UTC, after 113
minutes: about 6 minutes of flow, 106 minutes of the sign-off command
(6,354 s) and the own checks. The stored-view timer runs of r25 and a
helper's gate-level capture simulations shared the machine for most of it,
so the command took ten minutes longer than in r21.

The layout repeated the release's: the final DEF and the final netlist equal
r21's byte for byte (SHA-256 ``bfcd205a8f697a7b...`` and
``2ebf41527df582be...``). The run wrote ``runs/signoff.csv`` in its checkout,
which then equalled the committed file, so ``git status`` stayed clean.

2 Result
========

The sign-off command's lines, as it printed them (the goals line cut)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  placement    4 of 4 items passed, 146 s
    PASS  structure    6 of 6 items passed, 150 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  crossings    14 of 14 items passed, 593 s
    PASS  coverage     3 of 3 items passed, 783 s
    PASS  equiv        6 of 6 items passed, 791 s
    PASS  bench        17 of 17 items passed, 904 s
    PASS  lvs          7 of 7 items passed, 1077 s
    PASS  rtl          6 of 6 items passed, 1760 s
    PASS  electrical   19 of 19 items passed, 1849 s
    PASS  parasitics   3 of 3 items passed, 1854 s
    PASS  corners      14 of 14 items passed, 1870 s
    PASS  slack        72 of 72 items passed, 1877 s
    PASS  macros       11 of 11 items passed, 2195 s
    PASS  power        5 of 5 items passed, 3018 s
    PASS  ir           2 of 2 items passed, 3916 s
    PASS  gatesim      24 of 24 items passed, 4592 s
    PASS  routing      6 of 6 items passed, 5062 s
    PASS  drc          3 of 3 items passed, 5567 s
    PASS  mutants      2 of 2 items passed, 5742 s
    PASS  exceptions   3 of 3 items passed, 6347 s
    PASS  constrained  26 of 26 items passed, 6350 s
    PASS  clocks       33 of 33 items passed, 6351 s
    PASS  sdc          31 of 31 items passed, 6354 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    SIGNOFF OPEN tl1 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal open is the one row of ``signoff/pending``, the cold 1:1 fill
figure (run record r14). Every figure that the command recorded equals r21's,
among them setup +56.1 ps at SS and hold +5.6 ps at FF, 77,445 cells, 72.89 mW,
947,618 um of wire and 174,738 timed endpoints.

The bench's run ``directed`` printed ``case replacement: 1043 quads in 6
segments`` and ``BENCH PASS``, and the gate-level check ran it on the
synthesized and final netlists among its 24 items; so the replacement-order
case has now passed inside a whole sign-off run.

3 Own checks
============

The project's checks of commit 4242cdc ran after the sign-off command, in the
same checkout, and all passed::

    scan: bench for 26385 flops, 1908 shifts
    scan: PASS (build/checks/scan/scan.log)
    xprop: PASS, control outputs known after reset (build/checks/xprop/xprop.log)
    xprop: PASS, control outputs known after reset (build/checks/xprop_netlist/xprop.log)
    vt: PASS, SLVT 1.29% of 97289 cells, limit 25%
    clock clk       26255 flops  insertion min  277.6  mean  296.6  max  315.9 ps  skew  38.3 ps (limit 40)
    clock clk          12 macros insertion min  284.7  mean  290.0  max  295.5 ps
    clock reg_clk      81 flops  insertion min   89.4  mean   90.8  max   91.5 ps  skew   2.1 ps (limit 40)
    clock tck          63 flops  insertion min  119.9  mean  122.8  max  123.6 ps  skew   3.8 ps (limit 40)
    clocks: PASS

The scan capture check came after 4242cdc; it ran on this run's build in
run record r27.

4 Not checked
=============

As in r21: the DRC deck ran on 107 of the die's 532 windows, as the command
draws them; macro timing and power rest on typical-only views; the
output-queue depth check runs only in the script's bench. No release run
(``--release``) was made of this commit, since its design is the release's
and r22 gave that verdict.
