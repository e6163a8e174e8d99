=========================================================================
r34 Core reset copies in reg_clk and tck: layouts, hold repair, record run
=========================================================================

1 Change
========

The register bridge took an acknowledge that was already in its
synchronizer before the two-flop copy of the core reset reached ``reg_clk``,
so an access cut by a core reset could be acknowledged during the reset and
lost; the TAP captured done with cleared fail flags for two or three ``tck``
edges after a core reset; and the bridge's protocol assertions stopped a
master that answers within a cycle and fired in scan shift. The mended RTL
(commit 5c2210c) gives ``rst_n`` a reset synchronizer in ``reg_clk`` and one in
``tck``, asserted at once and released at the second edge; only the bridge's
acknowledge flop decides on the ``reg_clk`` copy, and a second flop hides
``reg_ack`` during the reset. The bench gained a test for each defect (a
sweep of ``rst_n`` across a write and a read, a master answering 5 ns after
each edge, a scan session with random inputs, core resets around a status
capture with planted faults) and a ``reg_rdata`` stability check. Each new
test failed on the RTL before the mend (commit e1c1fc0)::

    core_reset: BENCH ERROR core_reset cycle 15295: reg_ack rose 18.709 ns after rst_n fell, with rst_n still low
                (15 of 31 points failing; then tl1_reg_bridge.sv:166 stopped the scan session)
    regport:    %Error: tl1_reg_bridge.sv:174: Assertion failed ... reg_ack raised without a request
    mbist, faulted: MBIST_STATUS 0001 captured with rst_n falling 1.5 ns ahead, expected 0031 or 0 (19 of 20 points)

and the ``reg_rdata`` check failed on a copy of the RTL with the read-data
load inverted (11 of 12 runs, ``reg_rdata changed from 00000000 to 000007d6
... with no read acknowledged``). On the mended RTL all twelve runs pass in
18.9 s.

2 Layouts
=========

All from the same flow settings apart from the fixes below, four threads,
about seven minutes from synthesis to GDS on this machine.

==========  ========================================  ==========================================
Layout      Change                                    Sign-off result
==========  ========================================  ==========================================
A (423cef2) mended RTL                                ``electrical`` FAIL: ``port_buffers: 1 ports meet
                                                      logic with no buffer or pad between:
                                                      scan_out[2]``; every other check through
                                                      ``mutants`` passed; run stopped
B (e95da76) chain of even length ends in a buffer     ``slack`` FAIL: hold -1.93 ps at FF,
                                                      ``req_select[64]`` to
                                                      ``u_front.u_req_skid.skid_select[64]``
C (trial)   ``HOLD_SLACK_MARGIN`` 20 instead of 10    not judged: 24,180 hold buffers against 5,312
D (a48e2b9) hold repair after detailed routing        ``slack`` 72 of 72; record run: every
                                                      check passed but ``goals``:
                                                      ``die_area_um2/max: 52058 (at most 52038)``
E (d14c6be) core kept at the frozen outline           record run of this record, section 3
==========  ========================================  ==========================================

Layout A: chain 2 has 1,876 flops, an even count, so the stitch connected
``scan_out[2]`` to the last flop's QN net, which also drives an inverter and an
OA332. The release layout had the same rule and passed only because its chain
ends drove buffers. The stitch now ends every chain in a cell of its own, an
inverter for an odd chain and a buffer for an even one.

Layout B: the flow's own final report gave that path +0.63 ps at FF; the
10 ps that hold repair keeps after global routing did not survive detailed
routing. The input delay counts from a register near the mean clock arrival
(161.3 ps) and the skid register is clocked 29.3 ps later behind its clock
gate, so the path needs about 40 ps of its own. Raising the margin to 20 ps
(layout C) padded thousands of paths for three. The hook after detailed
routing (``flow/hooks/post_detail_route.tcl``) extracts the routed wires and
buffers the endpoints that hold less than 5 ps at FF::

    hold repair: u_front.u_req_skid.skid_select[64]$_DFF_P_/D holds 0.58 ps, setup 402.86 ps
    hold repair: u_front.u_req_skid.skid_select[68]$_DFF_P_/D holds 4.10 ps, setup 389.68 ps
    hold repair: u_front.u_req_skid.skid_select[7]$_DFF_P_/D holds 4.70 ps, setup 397.01 ps
    hold repair: 3 buffers on the routed wires

Layout D's record run (clean clone of a48e2b9, 09:31 to 10:33 UTC) failed the
die goal: the netlist (77,512 cells) sized the core one 0.108 um step wider
than the outline fixed at the freeze. The outline script now keeps the frozen
core (272.592 x 183.600 um, 46.00% with this netlist). The same run's own
checks also failed the clock-tree bound: ``clock clk: FAIL, skew 44.4 ps over
40 ps``.

3 Record run of d14c6be
=======================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of d14c6be with an
empty build folder, 11:54 to about 12:45 UTC::

    FAIL  gatesim      23 of 24 items passed, 2142 s
            fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL core_reset: 2 errors
    SIGNOFF FAIL tl1 (not signed off): 27 passed; failed: gatesim, faults; not applicable: frozen, antenna, rebuilt, levels, record

The run's log on the final netlist::

    BENCH ERROR core_reset cycle 24653: reg_ack rose 62.509 ns after rst_n fell, with rst_n still low
    BENCH ERROR core_reset cycle 24653: reg_ack is 1 while a reset is in effect

The same run passes on the RTL (``bench``) and on the synthesized netlist; the
cause on the final netlist is not yet diagnosed. ``faults`` fails because its
clean copy runs the own checks, of which the clock-tree check fails::

    clock clk       26255 flops  insertion min  296.3  mean  316.2  max  339.0 ps  skew  42.7 ps (limit 40)

Every other check passed, among them slack (72 of 72), clocks, goals (7 of 7,
the die at 52,037 um2), crossings, equiv, rtl, drc, lvs, ir and mutants
(survivor 94 only). The own checks passed apart from the clock tree: scan
shift, scan capture (8 patterns, 0 differ), reset from an unknown state on the
RTL and the synthesized netlist, SLVT 6.49% of 97,127 cells, the proofs. The
run wrote ``runs/signoff.csv``.

The draw ``--seed 2`` on the head's bench (``signoff run --only mutants``)
passed with survivors 23 (``u_core_reset_reg.stage1`` without its reset) and
100 (the BIST operation count, proved by ``make proofs``); mutant 21 of the
earlier run of that draw is caught by the ``reg_rdata`` check. Not run on this
head: ``--release``, ``make views`` and the draw ``--seed 3`` on the final
bench.

4 CI
====

``.ci/run`` from a clean clone of 8b6b554 with an empty build folder, under
``env -i`` with only PATH and an empty HOME, passed in 548 s (flow 58 s,
function 340 s, floorplan 30 s, proofs 405 s, early 424 s, equiv 208 s).
