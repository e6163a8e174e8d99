=========================================================
r21 Record run of release 1.0, from the release commit
=========================================================

1 Run
=====

A fresh clone of commit 689495e, the release commit of release 1.0, with an
empty build folder (a link to ``/var/cache``, made by hand), ran
``make signoff SIGNOFF_ARGS=--record``: the flow from synthesis to GDS, then
``signoff run -j 8 signoff/tl1.toml --record``, then the project's own
checks. The commit has the design, constraints and flow of 9bbef97, the
commit of the closing run r18; it changes the sign-off target's thread count
from four to eight, the hand-off views' scripts, documents and records, none
of which the flow reads. The RTL is the frozen one of
42d8d57. The run started at 17:28 UTC and ended with exit 0 at 19:09:50 UTC,
after 102 minutes: about 6 minutes of flow and 96 minutes of the sign-off
command (5,743 s; its timing audits at SS ran side by side and ended together
at about 5,740 s), then the own checks. Single-threaded timing sessions of the
views' diagnosis (``make view-timers`` on the views of r20) and a testbench
helper's short Verilator runs shared the machine.

The layout repeated r18's: the final DEF and the final netlist equal r18's byte
for byte (SHA-256 ``bfcd205a8f697a7b...`` and ``2ebf41527df582be...``), and the
two GDS files have the same size and differ only in the date fields of their
library and structure records. The run wrote ``runs/signoff.csv`` in its
checkout, which then equalled the committed file (r18's figures), so
``git status`` stayed clean.

2 Result
========

The sign-off command's lines, as it printed them (the goals line cut)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  size         2 of 2 items passed, 122 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  structure    6 of 6 items passed, 151 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  crossings    14 of 14 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 1000 s
    PASS  bench        17 of 17 items passed, 1034 s
    PASS  coverage     3 of 3 items passed, 1299 s
    PASS  rtl          6 of 6 items passed, 1305 s
    PASS  macros       11 of 11 items passed, 1420 s
    PASS  electrical   19 of 19 items passed, 2167 s
    PASS  parasitics   3 of 3 items passed, 2175 s
    PASS  corners      14 of 14 items passed, 2184 s
    PASS  slack        72 of 72 items passed, 2189 s
    PASS  routing      6 of 6 items passed, 3100 s
    PASS  gatesim      24 of 24 items passed, 3282 s
    PASS  power        5 of 5 items passed, 3738 s
    PASS  drc          3 of 3 items passed, 4047 s
    PASS  ir           2 of 2 items passed, 4091 s
    PASS  mutants      2 of 2 items passed, 4218 s
    PASS  exceptions   3 of 3 items passed, 5737 s
    PASS  constrained  26 of 26 items passed, 5740 s
    PASS  clocks       33 of 33 items passed, 5740 s
    PASS  sdc          31 of 31 items passed, 5743 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_fill_cycles_per_line_cold: 20.11 (at most 20) [open: ...]
    SIGNOFF OPEN tl1 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal open is the one row of ``signoff/pending``, the cold 1:1 fill
figure (run record r14). Every figure that the command recorded equals r18's:

========================================  ==============
Figure (``runs/signoff.csv``)             r21
========================================  ==============
``setup_slack_ns``                        0.056109
``hold_slack_ns``                         0.005607
``power_mw``                              72.8932
``synth_cells``                           77,445
``cell_area_um2``                         17,535.6
``die_area_um2``                          52,037.3
``wire_length_um``                        947,618
``timed_endpoints``                       174,738
``bench_fill_cycles_per_line``            8
``bench_fill_cycles_per_line_cold``       20.11
``bench_hit_latency_cycles``              10
``bench_hit_quads_per_kcycle``            1000
========================================  ==============

The worst slack of each mode and corner is therefore r18's (run record r18,
section 2): setup +56.1 ps (func) and +60.5 ps (mbist) at SS, hold +5.6 ps at
FF, +12.4 ps at TT and +17.8 ps at SS.

3 Worst paths
=============

``make triage TRIAGE_SIGNOFF=1`` on this run's reports (run afterwards in a
copy of the build) gave the same five worst paths of each mode as r18's
(run record r18, section 3). The first lines of the functional mode::

    == func: setup at SS: 25 paths ==
      56.1 |  284.6    0.0   -54.3 |  84/0/16 | clk | port:miss_ready -> u_front.u_miss_port.count[3]$_SDFF_PP0_
      60.5 |  286.5    0.1   -50.4 |  85/0/15 | clk | port:fill_valid -> u_front.u_fill.order_count[4]$_SDFF_PP0_
      62.2 |  291.3    0.1   -50.4 |  85/0/15 | clk | port:fill_valid -> u_front.u_fill.room_two$_SDFF_PP1_
      65.4 |  280.7    0.0   -50.4 |  85/0/15 | clk | port:fill_valid -> u_front.u_fill.room_one$_SDFF_PP1_
      65.6 |  274.7    0.0   -54.7 |  83/0/17 | clk | port:miss_ready -> u_front.u_miss_port.count[2]$_SDFF_PP0_
    == func: hold at FF: 20 paths ==
       5.6 |   74.6    7.5   +28.6 |  67/7/26 | clk | u_front.u_fill.even_data[160]$_DFF_P_ -> u_bank1.u_macro
       6.3 |   69.6    3.3   +18.4 |  76/4/20 | clk | u_back.u_crossbar.x_data[100]$_DFF_P_ -> u_rob1.u_macro
       7.1 |   70.9    8.7   +24.7 |  68/8/24 | clk | u_front.u_fill.even_data[153]$_DFF_P_ -> u_bank1.u_macro
       7.2 |   28.0    0.1    +8.1 |  77/0/22 | reg_clk | port:reg_addr[4] -> u_reg_bridge.request_addr[4]$_DFFE_PP_
       7.8 |   72.0    2.8   +18.8 |  77/3/20 | clk | u_back.u_crossbar.x_data[85]$_DFF_P_ -> u_rob1.u_macro

4 Own checks
============

The project's checks ran after the sign-off command, in the same checkout,
and all passed::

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

5 Not checked
=============

As in r18: the DRC deck ran on 107 of the die's 532 windows, as the command
draws them; macro timing and power rest on typical-only views; the
output-queue depth check runs only in the script's bench; the capture cycle
of scan is neither simulated nor a sign-off mode. The clock checks at TT and
FF were not repeated, since the layout is r18's byte for byte.
