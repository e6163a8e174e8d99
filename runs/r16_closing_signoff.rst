==================================================
r16 Whole sign-off of the closing layout
==================================================

1 Run
=====

A fresh clone of commit 3f21a9f ran ``make signoff SIGNOFF_ARGS=--record``:
the flow from synthesis to GDS, then ``signoff run -j 4 signoff/tl1.toml
--record``, then the project's own checks. The RTL is the frozen one of
42d8d57. The flow took about 13 minutes. A first start of the same run
stopped 20 minutes into the sign-off command when the machine's disk filled
with trial layouts; the trials were removed and ``make signoff`` was started
again in the same checkout, which kept the flow's stages (their inputs had
not changed) and ran the sign-off command from the start.

2 Result
========

The run ended ``SIGNOFF FAIL tl1 (not signed off): 22 passed; failed: clocks,
electrical, sdc, constrained, exceptions; open: goals; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` after 177 minutes, and it wrote
its 19 figures to ``runs/signoff.csv``. Two causes:

* electrical failed on one item, ``port_buffers``: ``trst_n`` reached a
  register's reset pin with no buffer between (below);
* clocks, sdc, constrained and exceptions ended in ERROR: the functional
  mode's timing audit at SS "had not finished after 60 minutes". A second
  whole sign-off run (r17) shared the machine from its second hour, and the
  audits of r13 had taken about 45 minutes on their own. The command's
  ``patience`` setting multiplies its time-outs; it was left at 1.

The goals check is open on the cold 1:1 fill figure, 20.11, as listed in
``signoff/pending`` (run record r14); its other six goals passed, the die
area of 52,037.3 um2 among them.

============  ============================================================
Group         Result
============  ============================================================
project       lock passed; goals open on the cold fill figure (6 of 7 passed);
              nothing is frozen or rebuilt (not applicable)
function      design, bench (12 runs), gate-level simulation (24 runs),
              coverage and mutants passed
logic         size (77,445 cells), equivalence, RTL match, structure and
              crossings (14 entries) passed
layout        placement, macros, grid, routing (no violation), power (72.9 mW
              on the workload, an estimate) and IR (1.22% on VDD, 1.25% on
              VSS at the simulated power) passed; the kit has no antenna rules
decks         DRC and LVS passed
timing        corners, parasitics and slack (72 items) passed in all three
              modes; electrical failed 1 of 19 items (``port_buffers``:
              ``trst_n``); clocks, sdc, constrained and exceptions ended in
              ERROR on the audit's time-out
============  ============================================================

The electrical check failed on one item: ``trst_n`` reached the reset pin of
the TAP's ``tdo`` register directly, beside its two buffers. Timing repair
had split the port's load so, and the flow's own restore of port buffers
after the clock tree took a register's pin for a buffered load. Commit
737049a gives every input port whose net reaches a cell other than a buffer
a buffer in front of all its loads after the repairs of global routing; its
trial put one buffer on ``trst_n`` alone and changed nothing else. The whole
run of that commit is run record r17.

The worst slack of each mode and corner, read from the run's timing reports,
in ps over all path groups. Shift mode times ``clk`` at 100 MHz.

=====  =========  =========  =========  ========  ========  ========
Mode   Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
=====  =========  =========  =========  ========  ========  ========
func   +56.5      +160.5     +216.8     +17.6     +12.3     +5.8
shift  +843.7     +883.6     +905.9     +17.6     +12.3     +5.8
mbist  +60.8      +163.8     +219.1     +17.6     +12.3     +7.2
=====  =========  =========  =========  ========  ========  ========

No slew, capacitance or fanout limit is broken in any mode or corner.

3 Worst paths
=============

The project's triage script (``make triage TRIAGE_SIGNOFF=1``) on the run's
reports, before (r13, commit d09aba4) and after. Cell, wire and skew in ps;
skew is the capture clock's latency less the launch clock's. The sign-off
reports leave out the input pins, so "cell" holds the nets into each cell and
"wire" only the last net into the endpoint.

Setup at SS, functional mode, r13:

=====  =====  =====  =====  =========================================================
Slack  Cell   Wire   Skew   Start -> end
=====  =====  =====  =====  =========================================================
37.5   291.4  0.0    -67.8  ``fill_valid`` -> ``u_front.u_fill.room_one``
43.8   293.1  0.0    -67.8  ``fill_valid`` -> ``u_front.u_fill.order_count[4]``
49.0   286.2  0.1    -67.7  ``fill_valid`` -> ``u_front.u_fill.order_count[3]``
50.2   278.7  0.1    -67.8  ``fill_valid`` -> ``u_front.u_fill.room_two``
51.3   281.2  0.0    -65.0  ``fill_valid`` -> ``u_front.u_fill.owed[4]``
=====  =====  =====  =====  =========================================================

Setup at SS, functional mode, r16:

=====  =====  =====  =====  =========================================================
Slack  Cell   Wire   Skew   Start -> end
=====  =====  =====  =====  =========================================================
56.5   284.3  0.0    -54.1  ``miss_ready`` -> ``u_front.u_miss_port.count[3]``
60.8   286.2  0.1    -50.3  ``fill_valid`` -> ``u_front.u_fill.order_count[4]``
62.6   291.2  0.1    -50.3  ``fill_valid`` -> ``u_front.u_fill.room_two``
65.9   280.4  0.0    -50.1  ``fill_valid`` -> ``u_front.u_fill.room_one``
66.0   274.5  0.0    -54.5  ``miss_ready`` -> ``u_front.u_miss_port.count[2]``
=====  =====  =====  =====  =========================================================

The worst setup paths stay the input paths of the L2 handshake, whose
budgets count from the mean clock arrival. Their capturing registers now sit
50 to 54 ps before that mean, against 65 to 68 ps in r13, and the worst slack
gained 19 ps.

Hold at FF, functional mode, r13:

=====  =====  =====  =====  =========================================================
Slack  Cell   Wire   Skew   Start -> end
=====  =====  =====  =====  =========================================================
7.5    30.4   0.1    +30.0  wait store ``entry[68].data[74]`` -> ``entry[68].data[59]``
7.8    83.2   8.1    +31.1  ``u_back.u_pass_plan.pass_row[24]`` -> bank 3
8.5    32.9   0.3    +34.8  wait store ``entry[56].data[87]`` -> ``entry[56].data[86]``
8.6    31.7   0.2    +32.7  wait store ``entry[12].data[86]`` -> ``entry[12].data[87]``
8.6    33.1   0.2    +35.1  wait store ``entry[11].data[26]`` -> ``entry[11].data[22]``
=====  =====  =====  =====  =========================================================

Hold at FF, functional mode, r16:

=====  =====  =====  =====  =========================================================
Slack  Cell   Wire   Skew   Start -> end
=====  =====  =====  =====  =========================================================
5.8    69.2   3.3    +18.6  ``u_back.u_crossbar.x_data[100]`` -> reorder macro 1
5.8    80.5   1.0    +27.8  ``u_front.u_fill.even_data[220]`` -> bank 1
7.2    28.0   0.1    +8.0   ``reg_addr[4]`` -> ``u_reg_bridge.request_addr[4]``
7.4    71.6   3.0    +19.1  ``u_back.u_crossbar.x_data[85]`` -> reorder macro 1
7.7    73.9   10.1   +28.4  ``u_front.u_fill.even_data[160]`` -> bank 1
=====  =====  =====  =====  =========================================================

The scan links inside one wait-store entry, 30 to 35 ps apart on the one
gated subtree in r13, no longer bind: a copy's registers share a local
subtree. The worst hold paths now end at macro pins, whose clocks arrive 18 to
28 ps after the launching registers'. Shift mode's hold paths are the same as
the functional mode's; its worst setup paths are the TAP's ``tdo`` (843.7 ps)
and ``trst_n`` recovery (907.4 ps and more). BIST mode's are those of the
functional mode.

4 Own checks
============

The project's checks ran after the sign-off command, in the same checkout:

=======================================  ========================================
Check                                    Result
=======================================  ========================================
Scan shift, final netlist                PASS, 16 chains
Reset from an unknown state, RTL         PASS, every control output known
Reset from an unknown state, netlist     PASS, on the synthesized netlist
SLVT share, final netlist                PASS, 1.29% of 97,288 cells (limit 25%)
Clock trees, extracted parasitics, SS    PASS: clk 26,255 flops, insertion 277.2
                                         to 315.4 ps, skew 38.2 ps (limit 40);
                                         reg_clk 2.3 ps; tck 3.7 ps
=======================================  ========================================

The same clock check, run by hand one corner a session on the same layout,
read 29.8 ps of ``clk`` skew at TT (mean 221.8 ps) and 28.2 ps at FF (mean
180.0 ps). The global route of the run's flow ended with no overflow in every
pass, and detailed routing with no violation.

5 Before and after
==================

================================  ====================  ====================
Figure                            r13 (d09aba4)         r16 (3f21a9f)
================================  ====================  ====================
Setup, SS                         +37.5 ps              +56.5 ps
Hold, FF                          +7.5 ps               +5.8 ps
``clk`` skew, SS, extracted       54.9 ps               38.2 ps
``clk`` insertion, SS             338.4 to 393.3 ps     277.2 to 315.4 ps
Clock tree wire                   179 mm                93 mm
Global-route overflow, tracks     1,549                 0
Hold buffers (tree, route)        4,033 + 2,519         4,251 + 1,347 + 73
Power on the workload             68.1 mW               72.9 mW
IR drop VDD / VSS, simulated      1.24% / 1.51%         1.22% / 1.25%
Electrical check                  19 of 19              18 of 19
Sign-off verdict                  PASS                  FAIL (electrical;
                                                        audit time-outs)
================================  ====================  ====================

6 Not checked
=============

The DRC deck ran on a share of the die's windows, as the command draws them.
Macro timing and power rest on typical-only views. The output-queue depth
check runs only in the script's bench. The capture cycle of scan is neither
simulated nor a sign-off mode; the scan check shifts only.
