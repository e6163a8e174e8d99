=====================================================================
r36 Release 1.2 rebuilt: proofs for CI, mutant 23, hand-off models
=====================================================================

1 Change
========

CI of the closing submission of release 1.2 failed in ``make proofs`` (exit
2 after 810 s in all): the port step of the reset-rule proof of mutant 100
(``--seed 3``) ended ``proof: ERROR: no verdict on the ports`` at its 600 s
limit, beside the other CI steps. On an idle machine its search alone took
435 s. The port step now merges the nodes that SAT shows equal after the
registers that induction shows equal (465,251 and nodes down to 69,309, 139
registers); the search ends in about 6 s and the whole proof took 1 min 52 s,
against 8 min 51 s, with the same verdict, PROVED (commit f966e5d). The port
step had no bad input of its own; ``pass_plan_stall_term_dropped.patch``
drops one term of the pass planner's bank stall event and leaves every kept
register alone, and ``make proofs-bad`` requires the port step to find it
(FAIL at a port in frame 6).

Mutant 23 of ``--seed 2`` (the first stage of ``u_core_reset_reg`` without
its reset) was reasoned unobservable. ``make proofs`` now proves it
(``tests/proofs/prove_register_path.py``, merged at e700316): both copies of
the register path (the four reset synchronizers, the register bridge and the
register file, with every other instance cut into shared inputs and compared
pins) run on free ``clk`` and ``reg_clk`` edges under these rules: a ``clk``
edge in each ``reg_clk`` period (Adamant-TL1 Specification, section 2.1);
``rst_n`` low from the start and each time for at least three ``reg_clk``
edges, which four ``reg_clk`` cycles hold (Adamant-TL1 Interface
Specification, section 8); ``scan_mode`` changing only while ``rst_n`` is low
(section 8.4). Every register starts at any value, the same in both copies
except the mutated stage. ABC's reachability proved the 226 compared outputs
equal in every step (about 10 s). ``make proofs-bad`` requires it to fail on
the same mutant with a reset of two ``reg_clk`` edges (at ``reg_ack``, frame
5) and on a ``reg_clk`` copy of the core reset that releases one edge late
(frame 12). With each rule taken out in turn, in an edited copy that is not
part of ``make``, the proof failed (frames 5, 2 and 6). The
proof covers RTL with ideal edges: metastability is modelled only as either
order of two events at one edge, and in scan shift the rule rests on the
chip's test clock controller driving both clocks at 100 MHz.

The SS timing model's ``fill_valid`` hold arc was 10.33 ps harder than the
block (own tolerance 10). ``report_checks`` and ``report_dcalc`` in both
timers on the views' netlist, parasitics and constraints showed the cause:
the worst early path from ``fill_valid`` reaches ``u_front.u_fill.beat[2]``
through OA332x1 ``_114820_``, whose inputs B1 and C2 both follow the port.
The place-and-route tool's timer takes such inputs as switching together by
default, and gave the gate's falling B1 arc 12.74 ps against OpenSTA's
33.14 ps, so its worst hold path was the falling one (requirement 135.26 ps)
where OpenSTA's was the rising one (124.93 ps). No condition of the cell's
Liberty arcs from B1 comes near 13 ps. The models are now written with each
input of a gate timed alone (commits 48dbf7f and 61ecc88), as OpenSTA and the
block's own sign-off time it.

2 Rebuild
=========

The machine was new and its build folder empty. ``make final`` rebuilt the
layout from the committed files in about 4.5 minutes (synthesis to the
final stage). A second ``make final``, after ``tools/flow.mk`` changed and the stages
ran again, wrote the same files byte for byte:

============================  ================================================================
File                          sha256
============================  ================================================================
``tl1_final.def``             ce4036507030aa1efa41422a735d62ef22587eda5d3526e546e6c5d5101702c8
``tl1_final.v``               cdc5ed5d969ad39ccbb25f6d2865e61137ae4cac6d14602f7395d2189602a82e
``6_final.gds``               942455df1336d37034fec21729e0d46a7b9b102bb8fe853228f2f1612662a85c
============================  ================================================================

``make signoff`` on that build, in the work tree of f966e5d (its ``make
checks`` ran after the merge of e700316), about 21:32 to 22:28 UTC, its
``make checks`` to about 22:40::

    SIGNOFF PASS tl1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed 26 of 26 against the figures of r35, and the
figures equal r35's: setup +64.6 ps (SS), hold +5.6 ps (FF), 96,915 placed
cells, 17,479.5 um2 of cell area, 968,769 um of wire, 74.41 mW. ``make
checks`` then passed: scan shift, capture (8 patterns, 211,072 chain flops
compared, 0 differ), X-propagation on RTL and netlist, Vt mix (SLVT 4.95%),
clock trees (``clk`` skew 32.5 ps, ``reg_clk`` 1.2 ps, ``tck`` 3.7 ps) and
the three proofs, each PROVED. ``make checks-bad`` on the same build, at
e700316, ended ``checks-bad: every check failed on its bad input``, the three
new bad inputs of the proofs among them (port step FAIL in frame 6; register
path FAIL at ``reg_ack`` in frames 5 and 12).

3 Views
=======

``make view-files view-abstract view-models view-timing``, then the models
with each input timed alone, ``make view-margins`` (the margins table,
``flow/views/model_margins.csv``, measured afresh: 1,115, 973 and 1,184 arcs
at SS, TT and FF, at most 6.6 ps on the late falling output of
``fill_ready`` at SS), and ``make view-documents view-constraints view-ir
view-models view-checks`` on the build of section 2. Every read-back passed
and the delivered models compare with the block at every corner::

    VIEW CHECK ir: VDD 1.508%, VSS 1.583% at 1.25 times peak power (limit 3.0%), IR PASS
    MODEL fast: PASS
    MODEL slow: PASS
    MODEL typ: PASS
    VIEW CHECK spef corners: equal to the sign-off extraction in build/signoff/tl1/parasitics/SS.spef, ...

As written, the models differ from the block by at most 6.93 ps easier (the
late falling output of ``fill_ready`` at SS, which its margin covers) and at
most 0.94 ps harder, with 4,460, 4,462 and 4,463 of 4,468 arcs within 1 ps at
SS, TT and FF.

4 CI
====

``.ci/run`` from a clean clone of f966e5d under ``env -i`` with an empty
HOME passed in 650 s (flow 77 s, proofs 293 s, function 424 s, floorplan
31 s, early 498 s, equiv 226 s), and from a clean clone of e8495a7, which
holds the models' change, the register-path proof and the documents, in
639 s (flow 68 s, proofs 302 s, function 413 s, floorplan 34 s, early 480 s,
equiv 226 s).
