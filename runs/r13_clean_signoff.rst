==============================================
r13 Whole sign-off from a clean checkout
==============================================

1 Run
=====

A fresh clone of commit d09aba4, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: the flow from synthesis to GDS, then
``signoff run -j 4 signoff/tl1.toml --record``, then the project's own checks.
The RTL is the frozen one of 42d8d57. The flow took 7 minutes and the sign-off
command about 140, and the whole make 156 minutes. The run wrote its figures to ``runs/signoff.csv``.

An earlier clean run of commit d5aa38e was stopped after 40 minutes, because its
pending list still held the row of the cold-texture goal, which the design now
meets, and the sign-off command fails a row under which nothing fails.

2 Result
========

The run ended ``SIGNOFF PASS tl1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and the make ended with an error because the project's clock check failed (section 3).

============  ============================================================
Group         Result
============  ============================================================
project       lock passed; the goals passed (1,000 quads per 1,000 cycles,
              8.00, 18.62 and 8.00 cycles a line, latency 10); no view is
              rebuilt, no level is hardened, nothing is frozen and no fault
              is planted, so those checks had nothing to judge
function      design, bench (12 runs), gate-level simulation (24 runs),
              coverage (100% of lines, 99.76% of branches) and mutants (100% of
              30, 95% of 20 in control, one equivalent survivor) passed
logic         size (77,445 cells), equivalence, RTL match, structure and
              crossings (14 entries) passed
layout        placement, macros, grid, routing (no violation), power
              (68.1 mW on the workload, 49.2 mW of it macros, an
              estimate) and IR passed; the kit
              has no antenna rules
decks         DRC and LVS passed
timing        corners, parasitics, slack (72 items), clocks, electrical
              (19 items), sdc, constrained and exceptions passed in all three
              modes
============  ============================================================

The worst slack of each mode and corner, read from the run's timing reports,
is given below in ps, over all path groups. Shift mode times ``clk`` at 100 MHz.

=====  =========  =========  =========  ========  ========  ========
Mode   Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
=====  =========  =========  =========  ========  ========  ========
func   +37.5      +140.3     +194.0     +16.1     +11.2     +7.5
shift  +840.4     +881.5     +902.5     +16.1     +11.2     +7.5
mbist  +37.5      +140.3     +194.0     +16.1     +11.2     +7.5
=====  =========  =========  =========  ========  ========  ========

Static IR drop at the simulated power was 1.24% on VDD and 1.51% on VSS, which
is 1.55% and 1.89% at 1.25 times peak power, against 3%.

3 Own checks
============

The project's checks ran on the same layout, from the same checkout.

=======================================  ========================================
Check                                    Result
=======================================  ========================================
Scan shift, final netlist                16 chains, 26,385 flops, every flop in
                                         place and polarity
Reset from an unknown state, RTL         every control output known after reset
Reset from an unknown state, netlist     the same, on the synthesized netlist
SLVT share, final netlist                4.84% of 94,230 cells (limit 25%)
Clock trees, extracted parasitics, SS    clk 26,255 flops, insertion 338.4 to
                                         393.3 ps, skew 54.9 ps (limit 40),
                                         FAIL; reg_clk skew 4.0 ps; tck 6.1 ps
=======================================  ========================================

The clock check fails. The tree builder reported 24.3 ps of skew and expected
routing to add about 25. The earliest registers are those of one tag line, at
338 ps, and the latest the wait store's entries, 126 registers behind each
clock gate, at 393 ps; most groups of registers spread over 340 to 385 ps. The
sign-off command's clock checks, which hold the port registers to their window
against the mean arrival, passed. The row stands in ``signoff/pending`` as the
project's own.

4 Hand-off views
================

The steps of ``make views`` ran in the same checkout after the run (view-files,
view-abstract and view-models while it ran, view-ir and view-checks after it).
Every view was read back: the LEF abstract at 276.912 x 187.920 um with 1,127
pins (1,008 south, 117 west), the Liberty model of each corner with all 1,125
signal ports, the SPEF with every driven net, and the IR report, 1.556% on VDD
and 1.885% on VSS at 1.25 times peak power.

5 Not checked
=============

The DRC deck ran on a share of the die's windows, as the command draws them.
Macro timing and power rest on typical-only views. The output-queue depth
check runs only in the script's bench.
