==============================================================
r29 Record run of commit 7caeaf2, with the faults and capture
==============================================================

1 Run
=====

A fresh clone of commit 7caeaf2 with an empty build folder (a link to
``/var/cache``, made by hand) ran ``make signoff SIGNOFF_ARGS=--record``: the
flow from synthesis to GDS, ``signoff run -j 8 signoff/tl1.toml --record``,
then the project's own checks. The commit has the design, constraints and
flow of the release commit 689495e. After the release it gained the
replacement-order case in the run ``directed`` (r24, first in a whole run in
r26), the scan capture check among the own checks (r27) and six faults of
this design in the sign-off configuration (r28). It is the first whole run
with the last two: r27 and r28 ran them on a copy of r26's build.

A first start of this run, from commit 3754f85 (the same files as 7caeaf2 but
for three documents), was cut off when its machine was replaced and has no
verdict. This run went on a fresh machine of the same kind, whose synthesis,
place-and-route, simulation and equivalence tools, sign-off command (1.6d),
OpenROAD, Yosys, Verilator and KLayout print the versions of the release's
record.

The run started at 01:58 UTC and ended with exit 0 at 04:00 UTC, after 122
minutes, with nothing else running on the machine: 7 minutes of flow (to
02:05 UTC), 111 minutes of the sign-off command (5,927 s for the checks up to
``sdc``, then 716 s for the faults check) and 4 minutes of own checks.

The layout repeated the release's: the final DEF and the final netlist equal
r21's and r26's byte for byte (SHA-256 ``bfcd205a8f697a7b...`` and
``2ebf41527df582be...``). The run wrote ``runs/signoff.csv`` in its checkout,
which then equalled the committed file, so ``git status`` stayed clean.

2 Result
========

The sign-off command's lines, as it printed them (the goals and mutants notes
cut, the notes of the other checks left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 91 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  structure    6 of 6 items passed, 117 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  crossings    14 of 14 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 933 s
    PASS  equiv        6 of 6 items passed, 1234 s
    PASS  bench        17 of 17 items passed, 1314 s
    PASS  macros       11 of 11 items passed, 1585 s
    PASS  rtl          6 of 6 items passed, 1604 s
    PASS  parasitics   3 of 3 items passed, 1990 s
    PASS  electrical   19 of 19 items passed, 1991 s
    PASS  corners      14 of 14 items passed, 2006 s
    PASS  slack        72 of 72 items passed, 2010 s
    PASS  coverage     3 of 3 items passed, 3098 s
    PASS  routing      6 of 6 items passed, 3779 s
    PASS  gatesim      24 of 24 items passed, 3905 s
    PASS  power        5 of 5 items passed, 3944 s
    PASS  ir           2 of 2 items passed, 4515 s
    PASS  drc          3 of 3 items passed, 4577 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4753 s
            note: survivor 94 (control): rtl/tl1_out_queue.sv:142: 'write_shift && new_lanes[l]' stuck at 0 ...
    PASS  exceptions   3 of 3 items passed, 5921 s
    PASS  clocks       33 of 33 items passed, 5924 s
    PASS  constrained  26 of 26 items passed, 5924 s
    PASS  sdc          31 of 31 items passed, 5927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    PASS  faults       6 of 6 items passed, 716 s
            note: the project is over 3 GB, so its copies lack 57 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tl1 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Against r26, the faults check moved from not applicable to passed (28 checks
passed against 27). The goal open is the one row of ``signoff/pending``, the
cold 1:1 fill figure (run record r14). Every figure that the command recorded
equals r21's and r26's, among them setup +56.1 ps at SS, hold +5.6 ps at FF,
77,445 synthesized cells and 97,289 placed instances.

The faults check's items, from the run's report (the victim's text cut)::

    pass vt_over_limit: the command exited with 2 and printed 'vt: FAIL'
    pass xprop_lost_reset: the command exited with 2 and printed 'fill_ready is unknown'
    pass clock_net_resistance: the command exited with 2 and printed 'FAIL, skew'
    pass scan_flops_swapped: the command exited with 2 and printed 'SCAN FAIL'
    pass victim_pointer_stays: caught by bench:run/test=directed: BENCH FAIL directed: 200 errors, stopped at cycle 72384, after: BENCH ERROR directed cycle 37587: victims short: 6 lines requested with every line pinned, expected the two filling lines; ...
    pass capture_inverted_gate: the command exited with 2 and printed 'compared flops differ'

They read as in r28. The command's copies of the project left out 57 built
files over 1 MB (87 in r28); each fault names under ``needs`` the files its
check reads, and every clean copy passed before its fault was judged.

3 Own checks
============

The project's checks ran after the sign-off command, in the same checkout,
and all passed::

    scan: bench for 26385 flops, 1908 shifts
    scan: PASS (build/checks/scan/scan.log)
    capture: benches for 26385 chain flops, 14 flops outside the chains, 12 macros with random read data, 8 pattern(s) of 1876 shifts
    capture: pattern 3 (seed 4, clk, rst_n low): 26385 chain flops compared, 0 excluded, 0 differ, 11538 changed by the capture; 14 outside the chains, 0 differ
    capture: PASS (8 pattern(s), 211080 chain flops compared, 0 excluded, 112 flops outside the chains compared, 0 excluded, 0.00% excluded in all, 0 differ, 217 s)
    xprop: PASS, control outputs known after reset (build/checks/xprop/xprop.log)
    xprop: PASS, control outputs known after reset (build/checks/xprop_netlist/xprop.log)
    vt: PASS, SLVT 1.29% of 97289 cells, limit 25%
    clock clk       26255 flops  insertion min  277.6  mean  296.6  max  315.9 ps  skew  38.3 ps (limit 40)
    clock clk          12 macros insertion min  284.7  mean  290.0  max  295.5 ps
    clock reg_clk      81 flops  insertion min   89.4  mean   90.8  max   91.5 ps  skew   2.1 ps (limit 40)
    clock tck          63 flops  insertion min  119.9  mean  122.8  max  123.6 ps  skew   3.8 ps (limit 40)
    clocks: PASS

The capture check's eight patterns changed 855, 891, 319, 11,538, 5, 19, 2
and 0 flops, as in r27; the final netlist's bench ran 208 s.

4 Not checked
=============

As in r21 and r26: the DRC deck ran on 107 of the die's 532 windows, as the
command draws them; macro timing and power rest on typical-only views; the
output-queue depth check runs only in the script's bench. No release run
(``--release``) was made of this commit, since its design is the release's
and r22 gave that verdict; the release bars would fail on the same goal.
