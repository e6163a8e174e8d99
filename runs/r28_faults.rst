=============================================
r28 The sign-off command's faults check
=============================================

1 Run
=====

The sign-off configuration gained six faults of this design (commit
0244831), which the command's faults check plants, each
in a copy of the project and its build, and which must each turn a passing
item into a failing one: the clean copy runs the same command first and must
pass. Until then the check had nothing to judge (not applicable in every
whole run). The faults:

=========================  ==============================================  =======================
Fault                      Planted                                         Must fail
=========================  ==============================================  =======================
``victim_pointer_stays``   the round-robin pointer stays on the victim's   the bench
                           slot (a patch to the RTL)
``capture_inverted_gate``  the gate ahead of an ungated core flop swapped  ``make check-capture``
                           for its complement in the final netlist
``scan_flops_swapped``     two flops of chain 9 trade places in the final  ``make check-scan``
                           netlist
``xprop_lost_reset``       the owed-line count left without its reset      ``make check-xprop``
                           (a patch to the RTL)
``vt_over_limit``          a netlist with 30% SLVT cells in place of the   ``make check-vt``
                           final one
``clock_net_resistance``   the resistances of the clock leaf net with the  ``make check-clocks``
                           most loads (40 flops behind a clock gate) a
                           hundred times larger in the final SPEF
=========================  ==============================================  =======================

A fresh clone of commit 68dca0d with these files copied in (the commit that
holds them differs from it in these files and in records and documents), with a build folder that held a copy
of the flow of the record run r26 and the checks of r27, ran ``signoff run
-j 8 signoff/tl1.toml --only faults --out build/signoff/tl1_faults -v`` from
00:39 to 00:50 UTC (10 min 48 s).

2 Result
========

The command's lines, as it printed them (the bench line cut)::

    PASS  faults       6 of 6 items passed, 647 s
            pass vt_over_limit: the command exited with 2 and printed 'vt: FAIL'
            pass xprop_lost_reset: the command exited with 2 and printed 'fill_ready is unknown'
            pass clock_net_resistance: the command exited with 2 and printed 'FAIL, skew'
            pass scan_flops_swapped: the command exited with 2 and printed 'SCAN FAIL'
            pass victim_pointer_stays: caught by bench:run/test=directed: BENCH FAIL directed: 200 errors, stopped at cycle 72384, after: BENCH ERROR directed cycle 37587: victims short: ...
            pass capture_inverted_gate: the command exited with 2 and printed 'compared flops differ'
            note: the project is over 3 GB, so its copies lack 87 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF PARTIAL tl1 (not signed off): 1 passed; not run: lock, design, ...

The faulted copies' own lines: the clock check read 247.0 ps of skew on
``clk`` against 40 (``clknet_0__027424_``, 107 resistors); the capture check
found ``u_front.u_miss_port.count[0]$_SDFF_PP0_`` wrong after each of the
four captures on ``clk`` (4 of 211,192 values); the scan check found chain 9's positions 300 and 302 out of
place. The pointer fault was caught by the run ``directed`` in one of its
earlier victim cases, at cycle 37,587, before it reached the replacement
case at its end.

3 Not checked
=============

The run judged the faults check alone (SIGNOFF PARTIAL). No whole sign-off
run has yet included it; each whole run now takes about eleven minutes more
for it. The faults list no fault of the fill-rate goals or of the views'
scripts, whose bad inputs stand in ``make checks-bad`` only.
