=========================================
r19 Release run of release 1.0
=========================================

1 Run
=====

A fresh clone of commit e40500b, the release commit, ran
``signoff run -j 8 signoff/tl1.toml --release --out
build/signoff/tl1_release`` on the build of r18: its build folder was a link
to r18's, whose flow had been built by ``make signoff`` from a clean checkout
of commit 9bbef97. The two commits differ in the README, the layout picture
and ``runs/`` alone; the flow reads none of them, and the sign-off command
reads ``runs/signoff.csv``, which e40500b brings with r18's figures. The run
wrote to its own output folder, so r18's reports stayed. It started at
14:45 UTC and ended after 6,444 s (107 minutes), with exit 1. Until 16:15 it
had the machine to itself, apart from single OpenROAD sessions of the
hand-off views (three threads at most); from then on the views' whole build
ran beside it.

2 Result
========

The run ended::

    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL tl1 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the one row of
``signoff/pending``, the cold 1:1 fill figure of 20.11 cycles a line against
the own bound of 20 (run record r14), fails the goals check and the run. It
is the only failure. Every other check passed, with the same items as in r18:
design (14), bench (17), coverage (3), mutants (2, one unreachable survivor
of the output queue), gate-level simulation (24), size, equivalence, RTL
match, structure, crossings (14), placement, macros (11), grid (7), routing
(6), power, IR, DRC (107 of 532 windows), LVS (7), corners (14), parasitics
(3), slack (72), clocks (33), electrical (19), sdc (31), constrained (26) and
exceptions (3). The record check compared the run's 25 figures with
``runs/signoff.csv`` and passed.

The figures equal r18's: setup slack +56.1 ps at SS, hold +5.6 ps at FF,
72.9 mW on the workload, IR drop 1.2149% on VDD and 1.2506% on VSS at the
simulated power, 77,445 synthesized cells. The worst slack of each mode and
corner, in ps:

=====  =========  =========  =========  ========  ========  ========
Mode   Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
=====  =========  =========  =========  ========  ========  ========
func   +56.1      +160.1     +216.6     +17.8     +12.4     +5.6
shift  +4567.7    +4689.8    +4760.1    +17.8     +12.4     +5.6
mbist  +60.5      +163.6     +218.9     +17.8     +12.4     +7.2
=====  =========  =========  =========  ========  ========  ========

The five worst paths of each mode are those of r18 (section 3 of its record),
the layout being the same.

3 Not checked
=============

As in r18: the DRC deck ran on a share of the windows, macro timing and power
rest on typical-only views, and the capture cycle of scan is not simulated.
The project's own checks were not run again for this run; r18 ran them on the
same build.
