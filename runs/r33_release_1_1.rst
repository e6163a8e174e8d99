===========================================================
r33 Release 1.1: record run, release run, views, draws, CI
===========================================================

1 Runs
======

From clean clones of commit 6e3e91d, the candidate for release 1.1, each with
an empty build folder at its start, on the 15-core machine:

* **Record run**: ``make signoff SIGNOFF_ARGS=--record`` in a checkout beside
  the specification's limits (so the lock check compares them), 22:35 to 23:34 UTC.
* **Other draws**: ``signoff run -j 2 signoff/tl1.toml --only mutants --seed 2``
  and ``--seed 3``, each with its own ``--out``, in the same checkout, beside
  the record run from 22:35 to 22:42 UTC.
* **Release run**: ``signoff run -j 8 signoff/tl1.toml --release`` on the
  record run's build, 23:29 to 00:21 UTC.
* **Views**: ``make views VIEW_THREADS=6`` in a second clean clone of
  6e3e91d on a copy of the record run's build (flow and sign-off results),
  beside the release run, 23:29 to 23:50 UTC.
* **CI**: ``.ci/run`` from a clean clone with an empty HOME, 23:51 to 00:05 UTC.

2 Record run
============

``make signoff SIGNOFF_ARGS=--record`` from 22:35 to 23:34 UTC (59 minutes:
the flow, the sign-off command at eight checks at a time, then the own
checks). The command's lines (notes cut)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 689 s
    PASS  coverage     3 of 3 items passed, 1030 s
    PASS  gatesim      24 of 24 items passed, 1635 s
    PASS  mutants      2 of 2 items passed, 2257 s
            note: survivor 94 (control): rtl/tl1_out_queue.sv:142: 'write_shift && new_lanes[l]' stuck at 0 ...
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 316 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tl1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed as well (placement, size, structure, design, grid,
crossings, lvs, equiv, macros, rtl, parasitics, electrical, slack, corners,
power, ir, routing, drc, exceptions, clocks, constrained, sdc). The goals
check read ``bench_fill_cycles_per_line_cold 20 (at most 20)``. The own
checks all passed: scan shift, scan capture (8 patterns, 0 differ), reset
from an unknown state on the RTL and the synthesized netlist, SLVT 1.29% of
97,289 cells, the clock trees (``clk`` skew 38.3 ps at SS against 40), the
proof of mutant 100 and the proof of mutant 99 under the reset rule::

    proof: PROVED: pass_plan_quad_valid_reset.patch shows at no port, rst_n low for at least 4 clk cycles (lemma 612 registers, ports 27629 inputs and 319 registers; ...)

The final DEF and netlist equal those of r21, r26, r29 and r32 byte for byte
(SHA-256 ``bfcd205a8f697a7b...`` and ``2ebf41527df582be...``); the GDS
differs from r32's only in the date fields of its 196 library and structure
headers (1,176 bytes, all inside those fields). The recorded figures changed
from ``runs/signoff.csv`` of release 1.0 in six rows: the cold figure (20.11
to 20, its window), the new settling figure (20.11), and, from the power-up
that now keeps the interface's reset rule, ``bench_cycles`` 3348 to 3378,
``bench_workload_from_ns`` 358 to 388, ``bench_workload_to_ns`` 3018 to 3048
and ``power_mw`` 72.893 to 73.465 (the same workload, measured 30 ns later).

Slack from the report, worst over all paths of each mode, output ports
included:

=========  ===============  ===============  ===============
Mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       +56.1 / +17.8    +160.1 / +12.4   +216.6 / +5.6
shift      +843.9 / +17.8   +883.7 / +12.4   +906.0 / +5.6
mbist      +60.5 / +17.8    +163.6 / +12.4   +218.9 / +7.2
=========  ===============  ===============  ===============

(ps). Static IR drop 1.215% VDD and 1.251% VSS at the simulated power
(1.52% and 1.56% at 1.25 times), coverage 100% of lines and 99.76% of
branches, DRC 0 judged violations on the command's draw of 107 windows.

3 Other draws of the mutation check
===================================

On the release's sources, beside the record run::

    seed 2: PASS  mutants      2 of 2 items passed, 405 s
            all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 100 (control): rtl/tl1_mbist.sv:177: u_mbist.running stuck at 1 ...
    seed 3: PASS  mutants      2 of 2 items passed, 411 s
            all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 99 (control): rtl/tl1_pass_plan.sv:92: u_back.u_out_queue.core_rst_async_n stuck at 1 ...

Of the seven survivors of r31, mutants 19 (seed 2) and 9, 96, 98 and 109
(seed 3) are now caught by the bench. The two that survive are the two that
``make proofs`` proves unobservable: mutant 100 at every pin that the macros
or the TAP read, and mutant 99 at every port under the interface's reset rule
(the proof's bad input, a one-edge reset, fails its lemma in frame 3). The
command's own draw leaves the unreachable output-queue mutant 94, as before.

4 Views
=======

``make views VIEW_THREADS=6`` in a clean clone of 6e3e91d on a copy of the
record run's build, taken when its sign-off command had ended (23:29 UTC),
from 23:29 to 23:50 UTC, ended with exit 0; every flow stage was kept. The
margins written into the models, and the read-backs, as the run printed
them (long lines cut)::

    margins fast: 1127 arcs, 1127 tables, largest 1.5 ps, into build/views/tl1_fast.lib
    margins slow: 908 arcs, 908 tables, largest 3.8 ps, into build/views/tl1_slow.lib
    margins typ: 1142 arcs, 1142 tables, largest 2.5 ps, into build/views/tl1_typ.lib
    VIEW CHECK lef: 276.912 x 187.920 um, 1127 pins (1008 south, 117 west, VDD VSS), obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
    VIEW CHECK documents: doc/pin_order.csv doc/bump_map.txt as generated equal the committed ones
    VIEW CHECK gds: top tl1, 276.912 x 187.920 um, 1511414 instances of 196 cells, 259164 components of the layout placed, 1127 of 1127 pins labelled
    VIEW CHECK ir: VDD 1.519%, VSS 1.564% at 1.25 times peak power (limit 3.0%), IR PASS
    VIEW CHECK tl1_fast: 1125 pins, 0 ports missing, 0 pins not on the block
    VIEW CHECK tl1_slow: 1125 pins, 0 ports missing, 0 pins not on the block
    VIEW CHECK tl1_typ: 1125 pins, 0 ports missing, 0 pins not on the block
    Arcs easier than the flat block: 0
    MODEL fast: PASS
    Arcs easier than the flat block: 0
    MODEL slow: PASS
    Arcs easier than the flat block: 0
    MODEL typ: PASS
    VIEW CHECK spef: 98843 nets, 1125 ports, 0 drivers without parasitics, 1 without loads
    VIEW CHECK sdc func: read, clocks clk 1000, reg_clk 10000, tck 10000 ps, ..., 0 endpoints unconstrained ..., 0 lost or gained when written again
    VIEW CHECK sdc mbist: read, ..., mbist_mode 1, 0 endpoints unconstrained ..., 0 lost or gained when written again
    VIEW CHECK sdc shift: read, clocks clk 10000, ..., 44342 endpoints unconstrained by the timer's own count, ...
    VIEW CHECK spef corners: 3 files, one extraction (sha256 a8cde8282e926074) below each file's note, 144.678 pF and 39.6090 Mohm in all
    VIEW CHECK spef corners: equal to the sign-off extraction in build/signoff/tl1/parasitics/SS.spef, ... apart from its date

The comparison passes at SS, TT and FF with no arc easier than the block;
the hardest arcs are +8.78 ps (``tdi`` hold, SS), +7.20 ps (``tex_ready``
setup, SS), +6.86 and +6.21 ps at TT and +5.83 and +4.64 ps at FF, within the
10 ps bound, as in r32. The VSS figure of the IR report reads 1.564% against
r32's 1.563%: the sign-off run's VSS drop was 8.76 mV here against 8.75 mV in
r32, from the power of the workload window that the longer power-up moved
(73.465 mW against 72.893 mW).

5 CI
====

``.ci/run`` (``make ci``) from a clean clone of 6e3e91d with an empty build
folder, run under ``env -i`` with only PATH set and an empty HOME, from 23:51
UTC, beside the release run, passed in 813 s::

    flow          89 s  exit 0
    function     436 s  exit 0
    floorplan     33 s  exit 0
    early        514 s  exit 0
    equiv        235 s  exit 0
    proofs       813 s  exit 0

The proofs step (both proofs and their bad inputs, one thread) was the
longest. An earlier CI run from a clean clone of a2dd5f6, before the proof of
mutant 99 was merged, passed in 580 s.

6 Release run
=============

``signoff run -j 8 signoff/tl1.toml --release`` in the record run's checkout
(commit 6e3e91d, with the record run's ``runs/signoff.csv``) on its build,
from 23:29 to 00:21 UTC (52 minutes), beside the views and CI; the command's
lines (notes cut)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 548 s
    PASS  coverage     3 of 3 items passed, 1430 s
    PASS  gatesim      24 of 24 items passed, 2438 s
    PASS  drc          3 of 3 items passed, 2600 s
    PASS  mutants      2 of 2 items passed, 2750 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 353 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tl1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check that applies passed (lock, placement, size, structure, grid,
design, lvs, bench, crossings, equiv, parasitics, electrical, macros, slack,
corners, rtl, power, coverage, ir, routing, gatesim, drc, exceptions, clocks,
constrained, sdc, mutants, goals, faults, record). Release 1.1 is signed off.
The record run's ``runs/signoff.csv`` is committed after the release commit.

7 Checks of the release seen to fail
====================================

Each check that this release added was seen to fail on a bad input, in a
scratch copy of the project:

* the cold window's bound, set to 19: ``BENCH ERROR fills cycle 5407:
  fill_cycles_per_line_cold: 960 cycles for 48 lines, more than 19 a line``
  (r32);
* the margin writer, on a margin whose arc the model lacks (``make
  checks-bad``; r32);
* the proof of mutant 99, with a one-edge reset: its lemma fails in frame 3
  (``make proofs-bad``, in CI);
* the reset width check, with the older ``reg_rst_n`` of the run ``regport``
  and the older mid-test reset of ``mbist``: ``reg_rst_n low for 37.808 ns
  with 38 clk and 4 reg_clk edges, under 4 reg_clk cycles`` and ``rst_n low for
  5.000 ns with 5 clk and 0 reg_clk edges, under 4 reg_clk cycles``; the
  other lengthened resets were not tried short;
* the check that ``req_ready`` rises at the third or fourth edge after the
  release, on a one-stage core reset synchronizer with the old 1.4 ns reset:
  ``req_ready rose at edge 2 after rst_n rose, before the core left reset``;
* the check that the first quad after a release is taken at the first edge at
  which ``req_ready`` is high, on a bench whose source offers that quad five
  cycles after the release (after this record's runs, on the head):
  ``BENCH ERROR core_reset cycle 240: quad 1, offered from the first cycle
  after the release, taken at edge -1, expected 240``, and at two more
  releases;
* the tests of mutants 19 and 98, on scratch copies of the RTL with each
  written in (``miss request for line 00076e of quad 1330 (segment 10), which
  the victim rule holds resident`` for 19; three placements of 98 each
  failed the run ``directed``), and the sign-off command's draws of r33
  report both caught.

CI from a clean clone of 8bc578e (the release with its records and README),
empty HOME, passed in 679 s.
