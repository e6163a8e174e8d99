=====================================
r20 Hand-off views of release 1.0
=====================================

1 Run
=====

A fresh clone of commit bd05b43, whose views' scripts equal those of the
repository's head at this record, ran ``make views`` on a copy of r18's build
folder (the flow of 9bbef97 and its sign-off run's report and parasitics).
Every flow stage found its inputs unchanged and was kept, since the commits
after 9bbef97 change no file that the flow reads. The run started at
16:16 UTC and ended after 2,659 s (44 minutes) with exit 2, from the model
comparison alone. The regenerated pin order and bump map left the checkout
unchanged. CI and a ``make checks-bad`` ran beside it for part of the time.

2 Result
========

The read-back lines, as the run printed them (long lines cut)::

    VIEW CHECK lef: 276.912 x 187.920 um, 1127 pins (1008 south, 117 west, VDD VSS), obstructions on ... M1 ... M9 ...
    VIEW CHECK documents: doc/pin_order.csv doc/bump_map.txt as generated equal the committed ones
    VIEW CHECK gds: top tl1, 276.912 x 187.920 um, 1511414 instances of 196 cells, 259164 components of the layout placed, 1127 of 1127 pins labelled
    VIEW CHECK ir: VDD 1.519%, VSS 1.563% at 1.25 times peak power (limit 3.0%), IR PASS
    VIEW CHECK tl1_slow: 1125 pins, 0 ports missing, 0 pins not on the block   (and tl1_typ, tl1_fast)
    VIEW CHECK spef: 98843 nets, 1125 ports, 0 drivers without parasitics, 1 without loads
    VIEW CHECK sdc func: read, clocks clk 1000, reg_clk 10000, tck 10000 ps, ..., 3406 distinct lines, 0 lost or gained ...
    VIEW CHECK sdc mbist: read, ..., mbist_mode 1, ..., 3406 distinct lines, 0 lost or gained ...
    VIEW CHECK sdc shift: read, clocks clk 10000, ..., 44342 endpoints unconstrained by the timer's own count, 3405 distinct lines, ...
    VIEW CHECK spef corners: 3 files, one extraction (sha256 a8cde8282e926074) below each file's note, 144.678 pF and 39.6090 Mohm in all
    VIEW CHECK spef corners: equal to the sign-off extraction in build/signoff/tl1/parasitics/{SS,TT,FF}.spef, apart from its date
    MODEL fast: PASS
    MODEL slow: FAIL
    MODEL typ: FAIL
    FAIL fill_ready: clock to output, early from clk rise (rise) is 384.04 ps in the model and 381.63 ps flat, 2.41 ps easier
    FAIL tex_valid: clock to output, late from clk rise (fall) is 586.01 ps in the model and 589.97 ps flat, 3.97 ps easier
    FAIL tex_valid: clock to output, late from clk rise (rise) is 624.33 ps in the model and 626.40 ps flat, 2.06 ps easier
    FAIL tex_valid: clock to output, late from clk rise (fall) is 428.11 ps in the model and 430.74 ps flat, 2.62 ps easier   (TT)

The largest differences of the models against the block's flat timing, in
ps, a positive one being a larger requirement or a later output in the model
(tolerance: 2 ps easier, 10 ps harder):

===========================  =====  =====  =====  =====================
Arcs                         SS     TT     FF     Port
===========================  =====  =====  =====  =====================
Setup (990)                  +7.20  +6.86  +5.83  ``tex_ready``
Hold (990)                   +8.78  +6.21  +4.64  ``tdi``
Clock to output, late        -3.97  -2.62  -1.54  ``tex_valid``
Clock to output, early       +2.41  +1.14  +0.85  ``fill_ready``
Result                       FAIL   FAIL   PASS
===========================  =====  =====  =====  =====================

The four failing arcs are the known miss of the views (Adamant-TL1
Integration Notes, section 8.1): the place-and-route tool's timer, which
writes the models, and the sign-off timer time the two reset-gated outputs
differently. Two attempts did not remove it: the sign-off extraction in
place of the router's (the differences stayed within 0.8 ps of what they
were), and the sign-off timer's own model writer, which writes no early
output arcs and leaves the derates out of its checks (4,444 arcs out of
tolerance at SS).

3 Not checked
=============

The views were not read into a chip-level design; the abstract and models
were read back alone. The models cover the functional mode only.
