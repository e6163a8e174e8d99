=====================================================================
r25 Stronger drivers against the views' model differences (attempt 4)
=====================================================================

1 Run
=====

The hand-off views of the release layout fail their model comparison on
four arcs, because the place-and-route tool's timer, which writes the Liberty
models, and the sign-off timer read the output slew of two single-drive gates
on resistive nets 20 to 30 ps apart (run record r23). The release notes and
the integration notes named stronger drivers on those two nets as the remedy
for a later release. This run judged that remedy before any change to the
layout, on the release layout's own netlist, parasitics and constraints.

``make view-timers`` gained ``VIEW_RESIZE``, pairs of instance and cell that
both timers' sessions resize before timing, on the same parasitics; each
report names them, and the comparison stops when the two reports name
different lists. From commit cd1655b, which adds that setting, in the main checkout,
two runs read the views of r23 (the netlist, the SPEF of each corner and the
model constraints of ``make views`` on the build of the record run r21), one
session a corner and one thread each, side by side:

- ``make view-timers VIEWS=build/views_r25_base``: the layout as it is;
- ``make view-timers VIEWS=build/views_r25_resize VIEW_RESIZE='_099106_
  NAND2x2_ASAP7_75t_L _101748_ AOI21x1_ASAP7_75t_SL'``: the NAND2x1 that
  gates ``tex_valid`` with the core reset at twice its drive, and the AOI21x1
  ahead of ``fill_ready``'s output buffer in its faster threshold flavour
  (the library has no larger AOI21).

Each took 14 minutes. The first run's SS report equals r23's byte for byte.

2 Result
========

Arrival at the port in the router's timer less that in the sign-off timer
(ps), for the arcs that fail the comparison and their partners; a negative
figure on a late arc and a positive one on an early arc make the model easier
than the block:

==============================  =========  =========  =========  =========
Path                            SS as is   SS resized TT as is   TT resized
==============================  =========  =========  =========  =========
``tex_valid`` late, falling     -4.48      -5.64      -3.18      -2.80
``tex_valid`` late, rising      -2.27      -3.24      -1.07      -2.07
``fill_ready`` early, rising    +2.63      +2.38      +1.33      +1.25
``fill_ready`` late, falling    -1.60      -1.66      -1.11      -1.01
==============================  =========  =========  =========  =========

At FF every difference stays within 2.1 ps either way. At SS the NAND2x2
drives the same 9.57 fF net at 79.1 ps of slew in the sign-off timer and
52.8 ps in the router's timer (falling: 98.3 and 70.3 ps rising), against
112.3/83.4 and 147.2/124.1 ps for the NAND2x1: both slews fall, but the gap
between the timers stays at about 27 ps, and the buffer behind the gate is
now 5.47 ps faster in the router's timer, against 4.35 ps before. The
faster AOI21x1 narrows its gap from 20.9 to 17.4 ps of slew and the early
``fill_ready`` arc by 0.25 ps.

3 Diagnosis
===========

Stronger drivers do not bring the models within the 2 ps tolerance: the
largest difference at SS grows from 4.48 to 5.64 ps. The two timers disagree
on the slew of a gate into a resistive net, and the disagreement does not
shrink with the driver's resistance; the net of the NAND gate has 29
resistors of 1.50 kohm in all and a total capacitance of 6.70 fF in the
SPEF, with five buffers as its loads. So the
remedy named in the release notes was wrong, and the release layout is kept.
This is the fourth attempt on the item; the first three were the sign-off
extraction in the models, the sign-off timer's own model writer and the
sign-off timer's delay calculators in the router's timer (run record r23).
The item stays open with its best figure, 3.97 ps at SS on the late falling
``tex_valid`` arc, and its cause, the difference between the two timers.

A resize list that names an instance that the netlist lacks stops the
timers' script with ``timer paths: FAIL no instance``; it was seen to do so
once (``_no_such_cell_`` at SS in the sign-off timer).
