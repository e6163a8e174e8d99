=======================================================
r27 Scan capture check and own checks on r26's build
=======================================================

1 Run
=====

The project gained a scan capture check after the release (commits 2944550
and eb41f3f; ``make check-capture``, part of ``make checks``). It loads a
random state through the sixteen chains of the final netlist with
``scan_mode`` and ``scan_en`` high, captures once on one clock with
``scan_en`` low and the other inputs at random values, and unloads the
chains at ``scan_out``, honouring each position's polarity. The reference is
the synthesized netlist, before scan insertion and layout, with the same
state deposited into its flops and the same inputs. The 14 flops outside the
chains and the read-data registers of the twelve macros take the same random
values in both. Every flop is compared after each capture; an unknown
reference value counts against a bound of 0%, since the benches set every
state element. Eight patterns: three on ``clk``, one on ``clk`` with
``rst_n`` low, one on ``reg_clk`` and one with ``reg_rst_n`` low, one on
``tck`` and one with ``trst_n`` low; the other resets stay high, as in
shift.

A fresh clone of commit 68dca0d, with a build folder whose ``flow`` held the
flow of the record run r26 (the release layout), ran ``make checks`` and
then ``make checks-bad``, from 00:27 to 00:36 UTC.

2 Result
========

``make checks`` passed in 5 min 54 s; its capture lines::

    capture: benches for 26385 chain flops, 14 flops outside the chains, 12 macros with random read data, 8 pattern(s) of 1876 shifts
    [two lines: the simulator ended with exit 0 on the reference bench in 6 s and on the final
     bench in 306 s; quoted as printed in Tools of the tl1 flow, section 7]
    capture: pattern 0 (seed 1, clk): 26385 chain flops compared, 0 excluded, 0 differ, 855 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 1 (seed 2, clk): 26385 chain flops compared, 0 excluded, 0 differ, 891 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 2 (seed 3, clk): 26385 chain flops compared, 0 excluded, 0 differ, 319 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 3 (seed 4, clk, rst_n low): 26385 chain flops compared, 0 excluded, 0 differ, 11538 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 4 (seed 5, reg_clk): 26385 chain flops compared, 0 excluded, 0 differ, 5 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 5 (seed 6, reg_clk, reg_rst_n low): 26385 chain flops compared, 0 excluded, 0 differ, 19 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 6 (seed 7, tck): 26385 chain flops compared, 0 excluded, 0 differ, 2 changed by the capture; 14 outside the chains, 0 differ
    capture: pattern 7 (seed 8, tck, trst_n low): 26385 chain flops compared, 0 excluded, 0 differ, 0 changed by the capture; 14 outside the chains, 0 differ
    capture: PASS (8 pattern(s), 211080 chain flops compared, 0 excluded, 112 flops outside the chains compared, 0 excluded, 0.00% excluded in all, 0 differ, 319 s)

The scan shift, reset, Vt and clock-tree checks printed the same lines as in
r26. ``make checks-bad`` passed in 2 min 51 s: every check failed on its bad
input, the capture check among them on a copy of the final netlist in which
the AND2x2 ``_122751_`` ahead of the ungated flop
``u_front.u_miss_port.count[0]$_SDFF_PP0_`` is a NAND2x2::

    capture: FAIL, 1 of 26399 compared flops differ
    capture MISMATCH pattern 0 chain 4 position 767 u_front.u_miss_port.count[0]$_SDFF_PP0_: netlist 1, reference 0

3 Limits of the check
=====================

- Zero-delay simulation, one capture pulse at shift speed: no at-speed or
  launch-on-capture test, and no capture that pulses two clocks.
- The patterns are random, not generated test patterns, and fault coverage
  is not measured. Most core flops sit behind clock gates that a random
  state leaves closed, so they show only that they hold their value: a
  capture on ``clk`` changed 319 to 891 flops, and 11,538 with ``rst_n`` low.
  The ``tck`` capture with ``trst_n`` low changed no chain flop, so the check
  asks for a change on each clock, not in each pattern.
- The reference comes from the same synthesis run, so an error that both
  netlists share is not seen; equivalence with the RTL is the sign-off
  command's equivalence check.
- The flops outside the chains and the macros' read registers are set by
  deposit; the macros' own read at the capture edge and their arrays are not
  exercised.
- The bad input shows that one inverted gate is found, not how sensitive the
  check is in general.
