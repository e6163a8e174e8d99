=====================================================
r14 Fill figures in the steady state (review WS-1)
=====================================================

1 Change
========

The review of the wait-store change (Adamant-TL1 Design Review, section 5,
row WS-1) found that the cold 1:1 figure was averaged from the first line of
a twenty-line stream, before the reorder buffer was full. The fill-stream run
now measures ``fill_cycles_per_line_cold`` and
``fill_cycles_per_line_minified`` from the first cycle of their segment in
which a quad is offered and ``req_ready`` is low, over the lines requested
after that cycle, and stops with an error if fewer than 40 lines are measured.
For the cold segment that cycle must also show at least 128 quads taken and
not returned with fewer than ``MISS_DEPTH`` lines owed, so that the
back-pressure is the full reorder buffer's (the slots are taken and freed
inside the block, so the ports show the buffer full only this way). The 2:1
segment never fills the buffer (73 of the 128 slots at most), so its window
opens when the miss queue is full. The case generator's cold and minified
segments grew from 20 and 32 tiles to 64 each; the whole bench of 12 runs
then takes 16.9 s.

Each check of the window was seen to fail once on a scratch copy: a window
with nine lines ("only 9 lines measured after cycle 4157, fewer than 40"), a
cold segment replaced by a 2:1 stream ("req_ready fell at cycle 4073 with 67
quads outstanding and 16 lines owed, not for a full reorder buffer"), a
two-tile minified segment ("req_ready never fell") and the minified bound set
to 7 ("376 cycles for 47 lines, more than 7 a line").

2 Result
========

Bench run test=fills on the frozen RTL (build of this commit's bench, all 12
runs passed, 16.9 s):

==============================  ============================  =======  ======  =====
Figure                          Window                        Lines    Result  Bound
==============================  ============================  =======  ======  =====
fill_cycles_per_line            the stream less its first 40  at       8.00    8
                                and last 20 lines             least
                                                              200
fill_cycles_per_line_cold       from cycle 4157 (131 quads    53       20.11   20
                                outstanding, 6 lines owed)
fill_cycles_per_line_minified   from cycle 5475 (miss queue   47       8.00    8
                                full, 67 quads outstanding)
==============================  ============================  =======  ======  =====

The cold figure misses its bound of 20: 1,066 cycles for 53 lines. Fifty
lines complete 20 cycles after the line before, and three, the first lines
requested after the buffer fills (lines 491, 493 and 494 of the run), 22
cycles after. A 149-line copy of the stream, run once from a scratch case,
read 20.04 with the same three lines at 22.

3 Search for P's idle cycles
============================

The specification put the cycles over twenty on the registered full flag. A
per-cycle trace of P, the banks, the reorder buffer, A, the wait store, the
fill path and retire was added to a scratch copy of the bench and run on
250-line and 230-line copies of the cold stream at an L2 latency of 100:

* From the first bank read to the last the banks read or write in every
  cycle: 4,000 reads and 994 pair writes in the 250-line run, no idle cycle.
  From the first full cycle P issued in 3,977 cycles, was held by a fill
  write in 984 and was empty in one, the last.
* Every line from the fourteenth on completes 20 cycles after the one before.
  Lines 11 to 14 complete 22, 20, 22 and 22 cycles apart. The lines
  requested every 16 cycles before the buffer filled return 16 cycles apart,
  their pair writes leave the banks 12 reads in 16 cycles, slots free more
  slowly, and the requests after the buffer fills follow at that slower pace
  until the loop settles. A window opened at the first full cycle counts this
  settling, about six cycles, once.

Three changes were tried on a copy of the RTL:

1. No idle cycle of P was found to remove (the trace above).
2. The full flag bypassed in the retire cycle (a freed slot reused at once):
   line 11 came one cycle sooner and the steady state stayed at 20.000, and at
   an L2 latency of 140 the assertion "no pass of a slot lands in its
   allocation cycle" failed, because a merged quad's last pass sets the
   complete flag on the retire edge (Adamant-TL1 Specification, section 6.3).
   The change is wrong and was dropped.
3. The bypass on retire-stage reads alone, which keeps that rule: 20.000
   against 20.000 at an L2 latency of 100, 21.004 against 21.000 at 150 and
   27.336 against 27.332 at 200. No gain, and a new path from the head's
   complete flag into A's enables. Dropped.

The RTL is unchanged. The figure stays a miss: the sign-off goal on
``bench_fill_cycles_per_line_cold`` fails at 20.11 and stands on the pending
list with this cause. The specification's section 11.6 now gives the window,
the settling and the trace in place of the idle-cycle sentence, and states
that the figure over a window of N lines opened at the first full cycle is
about 20 + 6/N.

The fill-stream run prints the cold figure's miss as a line that starts with
``MISS`` and does not fail on it: a run that fails with no mutant in the RTL
stops the mutation and coverage checks, and the figure is judged by the
sign-off goal. The minified and fill-stream figures still fail the run when
they miss.

4 Trace for the review's size finding
=====================================

For row WS-2 (the selects in the reorder rows, Adamant-TL1 Specification,
section 11.10) a probe bound into a scratch copy of the bench counted, in the
fill-stream run on the frozen RTL, how the quads of the cold and minified
segments left the buffer once it was full: all 854 cold quads were replayed
once and left through D, and none merged at the head; all 189 minified quads
merged. The same probe gave the replacement-order cases of row WS-5 (a quad
alone in lookup puts the 65th line in slot 1, then 2, 3, 0, 5; a quad right
behind one that also hit slot 0 puts it in slot 4, then 1, 2, 3, 8) and the
case of row WS-4 (in test=directed a line allocated at edge 22,890 with
``miss_ready`` low, beat 7 of the last owed line taken at 22,891, and
``fill_ready`` falling with that line still outstanding). The probe is not
part of the bench.
