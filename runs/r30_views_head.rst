==========================================================
r30 Hand-off views from the head, on r29's build
==========================================================

1 Run
=====

In the checkout of the record run r29 (a clean clone of commit 7caeaf2, whose
views' scripts are those of the head), ``make views`` and then ``make
view-timers`` ran on r29's own build, with its flow and sign-off run of the
release layout: ``make views`` from 04:04 to 04:50 UTC (46 minutes, three
threads), beside the CI run of 7caeaf2 for its first 20 minutes, then ``make
view-timers`` to 05:01 UTC. Every flow stage was kept. It is the first build
of the views on the replaced machine, and the first from a clean clone since
r23 (commit 6509265).

2 Result
========

``make views`` ended with exit 2, from the model comparison alone, as in r23;
``make view-timers`` ended with exit 0. The lines, as the run printed them
(long lines cut)::

    VIEW CHECK lef: 276.912 x 187.920 um, 1127 pins (1008 south, 117 west, VDD VSS), obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
    VIEW CHECK documents: doc/pin_order.csv doc/bump_map.txt as generated equal the committed ones
    VIEW CHECK gds: top tl1, 276.912 x 187.920 um, 1511414 instances of 196 cells, 259164 components of the layout placed, 1127 of 1127 pins labelled
    VIEW CHECK ir: VDD 1.519%, VSS 1.563% at 1.25 times peak power (limit 3.0%), IR PASS
    VIEW CHECK tl1_fast: 1125 pins, 0 ports missing, 0 pins not on the block
    VIEW CHECK tl1_slow: 1125 pins, 0 ports missing, 0 pins not on the block
    VIEW CHECK tl1_typ: 1125 pins, 0 ports missing, 0 pins not on the block
    MODEL fast: PASS
    MODEL slow: FAIL
    MODEL typ: FAIL
    VIEW CHECK spef: 98843 nets, 1125 ports, 0 drivers without parasitics, 1 without loads
    VIEW CHECK sdc func: read, clocks clk 1000, reg_clk 10000, tck 10000 ps, mode pins scan_mode 0 scan_en 0 mbist_mode 0, 0 endpoints unconstrained ..., 3406 distinct lines, 0 lost or gained when written again
    VIEW CHECK sdc mbist: read, ..., mbist_mode 1, 0 endpoints unconstrained ..., 3406 distinct lines, 0 lost or gained when written again
    VIEW CHECK sdc shift: read, clocks clk 10000, ..., 44342 endpoints unconstrained by the timer's own count, 3405 distinct lines, ...
    VIEW CHECK spef corners: 3 files, one extraction (sha256 a8cde8282e926074) below each file's note, 144.678 pF and 39.6090 Mohm in all
    VIEW CHECK spef corners: equal to the sign-off extraction in build/signoff/tl1/parasitics/SS.spef, ... apart from its date

The model comparison's misses, from ``build/views/model_arcs_slow.txt`` and
``model_arcs_typ.txt``::

    FAIL fill_ready: clock to output, early from clk rise (rise) is 384.04 ps in the model and 381.63 ps flat, 2.41 ps easier
    FAIL tex_valid: clock to output, late from clk rise (fall) is 586.01 ps in the model and 589.97 ps flat, 3.97 ps easier
    FAIL tex_valid: clock to output, late from clk rise (rise) is 624.33 ps in the model and 626.40 ps flat, 2.06 ps easier
    FAIL tex_valid: clock to output, late from clk rise (fall) is 428.11 ps in the model and 430.74 ps flat, 2.62 ps easier   (TT)

Every line equals r23's: the views of the release layout build and read back
from the head on the replaced machine, and the model comparison stays open on
the same four arcs, for the cause that r23 found (the two timers' output slew
of two x1 gates on resistive nets; attempts in r23 and r25).
