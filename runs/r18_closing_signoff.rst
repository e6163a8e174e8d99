=====================================================
r18 Closing sign-off with the port buffers restored
=====================================================

1 Run
=====

A fresh clone of commit 9bbef97, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: the flow from synthesis to GDS, then
``signoff run -j 4 signoff/tl1.toml --record``, then the project's own checks.
The commit has the design of 737049a (that of r17, which a shutdown cut off),
with the sign-off command's time-outs doubled (``patience = 2``). The RTL is
the frozen one of 42d8d57. The run started at 11:29 UTC and ended with exit 0
after 11,188 s (186 minutes): about 6 minutes of flow, the rest the sign-off
command, whose three timing audits at SS took 55 to 70 minutes each. CI, on a
clean clone of ef7f7c1, ran beside it for 17 minutes of its first half hour;
nothing else heavy did.

Every worst slack and worst path below equals r17's, so the flow repeated
that layout.

2 Result
========

The run ended ``SIGNOFF OPEN tl1 (not signed off): 27 passed; open: goals;
not applicable: frozen, antenna, rebuilt, levels, faults, record`` and wrote
its 23 figures to ``runs/signoff.csv``. The goals check passed 6 of 7 items;
the seventh is the cold 1:1 fill figure, listed in ``signoff/pending`` (run
record r14)::

    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    SIGNOFF OPEN tl1 (not signed off): 27 passed; open: goals; ...

============  ============================================================
Group         Result
============  ============================================================
project       lock passed; goals open on the cold fill figure (6 of 7 passed,
              the die area of 52,037.3 um2 among them); nothing is frozen or
              rebuilt and no fault is listed (not applicable)
function      design (14 items), bench (17), gate-level simulation (24),
              coverage (3) and mutants (2) passed; one mutant of the output
              queue survives, as before
logic         size (77,445 cells), equivalence, RTL match, structure and
              crossings (14 entries) passed
layout        placement, macros (11), grid (7), routing (6, no violation),
              power (72.9 mW on the workload, an estimate) and IR passed; the
              kit has no antenna rules
decks         DRC (on 107 of the die's 532 windows) and LVS passed
timing        corners (14), parasitics (3), slack (72), clocks (33),
              electrical (19), sdc (31), constrained (26) and exceptions (3)
              passed
============  ============================================================

The worst setup and hold slack of each mode and corner, from the slack
check's items, in ps. Shift mode times ``clk`` at 100 MHz; its output and
recovery paths are items of their own (``tdo`` +843.9 ps, ``trst_n``
recovery +883.0 ps). In the functional mode the worst output setup is
+187.7 ps and the worst output hold +86.8 ps at SS.

=====  =========  =========  =========  ========  ========  ========
Mode   Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
=====  =========  =========  =========  ========  ========  ========
func   +56.1      +160.1     +216.6     +17.8     +12.4     +5.6
shift  +4567.7    +4689.8    +4760.1    +17.8     +12.4     +5.6
mbist  +60.5      +163.6     +218.9     +17.8     +12.4     +7.2
=====  =========  =========  =========  ========  ========  ========

Static IR drop at the simulated power (72.9 mW, of which 48.9 mW is the
specification's macro power) was 1.2149% on VDD (8.5 mV) and 1.2506% on VSS
(8.75 mV), so 1.52% and 1.56% at 1.25 times peak power, against 3%. The
sign-off clock check's port-register skew of ``clk`` was 13.0 ps at SS,
against 50 ps.

The flow's global route: the first routes overflowed by 5,186 tracks, the
router's congestion iterations took that to 80, 8, 2 and then none, and the
final congestion report shows no overflow on any layer (24.97% of the
resources in use). Repair after global routing added 4 buffers and 1,347 hold
buffers, then 73, on incremental routes. Detailed routing ended with no
violation.

3 Worst paths
=============

The project's triage script on the run's reports (``make triage
TRIAGE_SIGNOFF=1``), the five worst paths of each mode. Cell, wire and skew in ps; the reports leave out the
input pins, so "cell" holds the nets into each cell.

=====  ====================  =====  =====  =====  ===================================================
Mode   Check                 Slack  Cell   Skew   Start -> end
=====  ====================  =====  =====  =====  ===================================================
func   setup SS              56.1   284.6  -54.3  ``miss_ready`` -> ``u_front.u_miss_port.count[3]``
func   setup SS              60.5   286.5  -50.4  ``fill_valid`` -> ``u_front.u_fill.order_count[4]``
func   setup SS              62.2   291.3  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_two``
func   setup SS              65.4   280.7  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_one``
func   setup SS              65.6   274.7  -54.7  ``miss_ready`` -> ``u_front.u_miss_port.count[2]``
func   hold FF               5.6    74.6   +28.6  ``u_front.u_fill.even_data[160]`` -> bank 1
func   hold FF               6.3    69.6   +18.4  ``u_back.u_crossbar.x_data[100]`` -> reorder macro 1
func   hold FF               7.1    70.9   +24.7  ``u_front.u_fill.even_data[153]`` -> bank 1
func   hold FF               7.2    28.0   +8.1   ``reg_addr[4]`` -> ``u_reg_bridge.request_addr[4]``
func   hold FF               7.8    72.0   +18.8  ``u_back.u_crossbar.x_data[85]`` -> reorder macro 1
shift  setup SS              843.9  119.3  -1.0   ``u_tap.tdo`` -> ``tdo``
shift  setup SS              883.0  67.1   -16.4  ``trst_n`` -> ``u_tap.instruction[0]`` (recovery)
shift  setup SS              897.0  67.1   -16.3  ``trst_n`` -> ``u_tap.instruction[2]`` (recovery)
shift  setup SS              897.1  67.1   -16.1  ``trst_n`` -> ``u_tap.instruction[3]`` (recovery)
shift  setup SS              897.1  67.1   -16.1  ``trst_n`` -> ``u_tap.mbist_start`` (recovery)
mbist  setup SS              60.5   286.5  -50.4  ``fill_valid`` -> ``u_front.u_fill.order_count[4]``
mbist  setup SS              62.2   291.3  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_two``
mbist  setup SS              65.4   280.7  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_one``
mbist  setup SS              65.8   282.8  -55.7  ``miss_ready`` -> ``u_front.u_fill.owed[4]``
mbist  setup SS              67.6   274.2  -55.6  ``miss_ready`` -> ``u_front.u_fill.owed[3]``
mbist  hold FF               7.2    28.0   +8.1   ``reg_addr[4]`` -> ``u_reg_bridge.request_addr[4]``
mbist  hold FF               7.9    32.0   +28.6  ``u_front.u_fill.odd_data[78]`` -> ``even_data[177]``
mbist  hold FF               8.2    28.5   +7.6   ``reg_wdata[2]`` -> ``u_reg_bridge.request_wdata[2]``
mbist  hold FF               8.5    29.3   +8.1   ``reg_addr[3]`` -> ``u_reg_bridge.request_addr[3]``
mbist  hold FF               8.9    32.7   +31.2  wait store ``entry[39].data[8]`` -> ``entry[17].data[48]``
=====  ====================  =====  =====  =====  ===================================================

The worst setup paths stay the input paths of the L2 handshake
(``miss_ready``, ``fill_valid``), whose budgets count from the mean clock
arrival and whose capturing registers sit 50 to 56 ps before it. The worst
hold paths end at macro pins, whose clock arrives 18 to 29 ps after the
launching registers'. The shift mode's hold paths are those of the
functional mode.

4 Own checks
============

The project's checks ran after the sign-off command, in the same checkout,
and all passed:

=======================================  ========================================
Check                                    Result
=======================================  ========================================
Scan shift, final netlist                PASS, 16 chains (14 of 1,875 or 1,876
                                         flops on ``clk``, 79 on ``reg_clk``, 53
                                         on ``tck``), 1,908 shifts
Reset from an unknown state, RTL         PASS, every control output known
Reset from an unknown state, netlist     PASS, on the synthesized netlist
SLVT share, final netlist                PASS, 1.29% of 97,289 cells (limit 25%)
Clock trees, extracted parasitics, SS    PASS: clk 26,255 flops, insertion 277.6
                                         to 315.9 ps (mean 296.6), skew 38.3 ps
                                         (limit 40); 12 macros 284.7 to 295.5 ps;
                                         reg_clk 2.1 ps; tck 3.8 ps
=======================================  ========================================

The same clock check, run afterwards one corner a session on the same layout
(``CLOCK_CORNER=TT`` and ``FF``), read on ``clk`` 204.4 to 234.0 ps (mean
222.0, skew 29.7 ps) at TT and 162.4 to 190.5 ps (mean 180.2, skew 28.1 ps) at
FF; ``reg_clk`` 1.4 and 1.9 ps, ``tck`` 3.9 and 4.2 ps.

The check reads the flow's own extraction of the final layout. Run once more
at SS with the sign-off command's extraction of the same layout
(``CLOCK_SPEF`` set to its SS parasitics), it read ``clk`` 278.7 to 315.8 ps
(mean 297.5), skew 37.1 ps; ``reg_clk`` 2.4 ps, ``tck`` 3.2 ps. The flow's
extraction holds about 10% more capacitance than the sign-off command's
(Adamant-TL1 Integration Notes, section 8).

5 Before and after
==================

================================  ====================  ====================
Figure                            r13 (d09aba4)         r18 (9bbef97)
================================  ====================  ====================
Setup, SS                         +37.5 ps              +56.1 ps
Hold, FF                          +7.5 ps               +5.6 ps
``clk`` skew, SS, extracted       54.9 ps               38.3 ps
``clk`` insertion, SS             338.4 to 393.3 ps     277.6 to 315.9 ps
Clock tree wire                   179 mm                93 mm
Global-route overflow at the end  1,549 tracks          0
Hold buffers (tree, route)        4,033 + 2,519         4,251 + 1,347 + 73
Power on the workload             68.1 mW               72.9 mW
IR drop VDD / VSS, simulated      1.24% / 1.51%         1.21% / 1.25%
Electrical check                  19 of 19              19 of 19
Cold 1:1 fill figure              18.62 (from the       20.11 (steady state,
                                  stream's start)       pending)
Own checks                        clock tree failed     all pass
Sign-off verdict                  PASS                  OPEN (the cold fill
                                                        goal alone)
================================  ====================  ====================

6 Not checked
=============

The DRC deck ran on 107 of the die's 532 windows, as the command draws them.
Macro timing and power rest on typical-only views. The output-queue depth
check runs only in the script's bench. The capture cycle of scan is neither
simulated nor a sign-off mode; the scan check shifts only. The clock skew of
38.3 ps leaves 1.7 ps under the project's bound.
