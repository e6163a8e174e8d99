==================================================
r23 Hand-off views of the release layout (r21)
==================================================

1 Run
=====

A fresh clone of commit 6509265 ran ``make views`` and then ``make
view-timers`` on a copy of the build folder of the record run r21, the flow
of the release commit 689495e with its sign-off run's report and
parasitics. The commits after 689495e change no file that the flow reads, so
every flow stage was kept. ``make views`` started at 19:12 UTC, beside the
release run r22, and ended after 2,942 s (49 minutes) with exit 2, from the
model comparison alone. ``make view-timers`` then ran the sign-off timer and
the place-and-route tool's timer side by side, one session a corner with one
thread each.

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

Every model comparison report (``model_arcs_slow.txt``, ``_typ``, ``_fast``)
equals r20's byte for byte, as the layout and the extraction are the same.

``make view-timers`` at SS, the arrival at the port of each failing arc in
the sign-off timer (A) and in the place-and-route tool's timer (B), against
the model's arc (ps)::

    tex_valid max rise: arrival A 626.40, B 624.13, B - A -2.27     model 624.33
    tex_valid max fall: arrival A 589.97, B 585.49, B - A -4.48     model 586.01
    fill_ready min rise: arrival A 381.63, B 384.26, B - A +2.63    model 384.04

and at TT ``tex_valid max fall: arrival A 430.74, B 427.56, B - A -3.18``
(model 428.11). The model stands within 0.6 ps of the timer that writes it.
The stages behind the differences, at SS::

    tex_valid max fall:
      rebuffer7649/Y   BUFx3_ASAP7_75t_L    18.97 fF  slew A 66.0 B 65.0    delay A 66.77 B 62.42 (-4.35)
      _099106_/Y       NAND2x1_ASAP7_75t_L   9.57 fF  slew A 112.3 B 83.4   delay A 44.96 B 44.96 (+0.01)
    tex_valid max rise:
      rebuffer7649/Y   BUFx3_ASAP7_75t_L    18.97 fF  slew A 86.2 B 85.7    delay A 69.58 B 67.28 (-2.30)
      _099106_/Y       NAND2x1_ASAP7_75t_L   9.57 fF  slew A 147.2 B 124.1  delay A 65.45 B 65.42 (-0.03)
    fill_ready min rise:
      output520/Y      BUFx2_ASAP7_75t_L     7.91 fF  slew A 54.0 B 54.4    delay A 48.73 B 51.40 (+2.66)
      _101748_/Y       AOI21x1_ASAP7_75t_L   6.37 fF  slew A 63.4 B 84.3    delay A 42.36 B 42.34 (-0.01)

The two timers agree on the delay of the x1 gate and read its output slew 20
to 30 ps apart; the stage that it drives then differs by 2.3 to 4.4 ps. The
NAND2x1 is the gate of ``tex_valid`` with the core reset, and drives a
resistive net to two buffers in series; the AOI21x1 drives
``fill_ready``'s output buffer. The place-and-route tool's timer offers only
its own delay calculator (Tools of the tl1 flow, section 2).

3 Not checked
=============

The views were not read into a chip-level design; the abstract and models
were read back alone. The models cover the functional mode only. The probe
compares the worst path of each arc; other paths to the two ports were not
set side by side.
