==============================================================
r31 Other draws of the DRC windows and the mutants, two tests
==============================================================

1 Runs
======

The sign-off command samples: its DRC deck runs on 107 of the die's 532
windows, and its mutation check plants 30 mutants and 20 in control logic,
drawn from the seed of the run. ``--seed`` draws others, for a review. In the
checkout and on the build of the record run r29 (commit 7caeaf2), each with
its own ``--out``, four threads each:

- ``signoff run -j 4 signoff/tl1.toml --only drc --seed 2`` and ``--seed 3``,
  side by side, 04:24 to 04:57 UTC;
- ``signoff run signoff/tl1.toml --only mutants --seed 2`` (two threads,
  04:24 to 04:40) and ``--seed 3`` (05:01 to 05:13).

Then, after the bench gained two tests (section 3, commit 133c3ae), on the
same build with that commit checked out:

- ``signoff run -j 6 signoff/tl1.toml --only design,bench,coverage,mutants,gatesim``
  with the command's own draw, from 06:23 UTC;
- ``--only mutants --seed 2`` and ``--seed 3`` again, four threads each,
  side by side with it.

2 First draws
=============

DRC, the command's lines::

    seed 2: PASS  drc          3 of 3 items passed
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
            note: 107284 markers lie in 16 rules that stock blocks break too, and are not judged
            figures: drc_violations=0 drc_stock_markers=1.0728e+05
    seed 3: PASS  drc          3 of 3 items passed
            note: 102051 markers lie in 14 rules that stock blocks break too, and are not judged
            figures: drc_violations=0 drc_stock_markers=1.0205e+05

With r29's own draw, three draws of 107 windows found no judged violation.
How far the draws overlap was not measured, so the share of the die that the
deck has seen is not known beyond 107 windows.

Mutants, on the bench of 7caeaf2 (the command's lines, cut)::

    seed 2: PASS  mutants      2 of 2 items passed, 993 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 10 (all): rtl/tl1_alloc.sv:281: bit 1 of 'group_start + 2'(k)' inverted, in the logic of u_front.u_alloc.first_group
            note: survivor 19 (all): rtl/tl1_victim.sv:151: u_front.u_tag_array.u_victim.lfsr[2] inverted (Yosys's $dff, pin Q, bit 2 of 20)
            note: survivor 28 (all): rtl/tl1_pass_plan.sv:120: u_back.u_pass_plan.quad_same_line_slot stuck at 0 in '(texel_select[i][6] == texel_select[j][6]) || quad_same_line_slot', in the logic of u_back.u_pass_plan.same_row
            note: survivor 100 (control): rtl/tl1_mbist.sv:177: u_mbist.running stuck at 1 as the condition of 'if (operation != last_operation) begin', in the logic of u_mbist.operation
    seed 3: PASS  mutants      2 of 2 items passed, 720 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
            note: survivor 9 (all): rtl/tl1_reset_sync.sv:34: u_core_reset.reset_n inverted in 'scan_mode && reset_n', in the logic of u_core_reset.reset_async_n
            note: survivor 96 (control): rtl/tl1_tap.sv:149: 'state == SHIFT_DR' stuck at 1 as the condition of 'end else if (state == SHIFT_DR) begin', in the logic of u_tap.bypass_shift
            note: survivor 98 (control): rtl/tl1_alloc.sv:286: u_front.u_alloc.group[1] inverted as the condition of 'usable[group]', in the logic of u_front.u_alloc.first_found
            note: survivor 99 (control): rtl/tl1_pass_plan.sv:92: u_back.u_out_queue.core_rst_async_n stuck at 1 in 'if (core_rst) begin', in the logic of u_back.u_pass_plan.quad_valid
            note: survivor 109 (control): rtl/tl1_miss_port.sv:72: 'push_count != 2'd0' stuck at 1, in the logic of u_front.u_miss_port.entry[8].first_write

Both draws pass the bars, but nine mutants survive them, against one (the
unreachable output-queue mutant) in the command's own draw. Each is a
weakness of the bench until a test catches it or it is shown unreachable.

3 Two tests
===========

The mutated netlist of seed 2 showed where two of its survivors act:

* **Mutant 28** removes the one-slot term from one lane pair's row compare,
  lanes 5 and 7. A quad whose two lines are one address then reads lane 7
  in a pass of its own when lane 5 leads its bank and the two name one row
  through different line selects. The run ``regport``'s multi-pass segment
  checks ``STALL_BANK`` against the model's passes, but its 17 random
  one-line quads rarely meet that pair. The case now adds, for every one of
  the 120 lane pairs, a one-line quad in which the pair shares a row of bank
  0 through both selects and every other lane reads one row of bank 1: one
  pass each.
* **Mutant 10** makes the third group in order the first again, so a quad
  that needs two victims while the group after the start has no free line
  takes one slot twice, and one victim skips a group. No case pinned a whole
  group. The replacement case, which the run ``directed`` plays at its end,
  now ends with two segments: 64 lines from reset, then sixteen quads, three
  idle cycles apart, that each hit one line of group 0 and wait on one shared
  new line, with fills 300 cycles late; six quads with two new lines while
  the group is pinned, the third of them starting at group 3; then probes
  one quad at a time of every line of the segment. Every quad carries the
  round-robin rule's misses, with the pinned lines passed over.

Each was seen to catch its mutant on a scratch copy of the RTL with the
mutant written in and the RTL's assertions compiled out (as in the
command's mutated netlist), in the script's bench:

    BENCH ERROR regport cycle 11453: STALL_BANK of multi-pass hits: register 05 expected 000002cf seen 000002d0
    BENCH ERROR directed cycle 91904: miss request for line 000621 of quad 1103 (segment 7), which the round-robin rule holds resident

The unchanged RTL passed all twelve runs of the script's bench in 24.1 s.

4 Results with the two tests
============================

With commit 133c3ae checked out on r29's build, the command's lines (cut)::

    PASS  design       14 of 14 items passed, 87 s
    PASS  bench        17 of 17 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 980 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: survivor 94 (control): rtl/tl1_out_queue.sv:142: 'write_shift && new_lanes[l]' stuck at 0 ...
    PASS  gatesim      24 of 24 items passed, 2354 s
    SIGNOFF PARTIAL tl1 (not signed off): 5 passed; not run: ...

    seed 2: PASS  mutants      2 of 2 items passed, 622 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 19 (all): rtl/tl1_victim.sv:151: u_front.u_tag_array.u_victim.lfsr[2] inverted ...
            note: survivor 100 (control): rtl/tl1_mbist.sv:177: u_mbist.running stuck at 1 ...
    seed 3: PASS  mutants      2 of 2 items passed, 761 s
            (the same five survivors as before: 9, 96, 98, 99 and 109)

The bench with the two tests passes the command's bench, coverage and
gate-level checks (the twelve runs on the synthesized and final netlists of
r29), and the command's own draw still leaves only the unreachable
output-queue mutant. Mutants 10 and 28 of the second draw are now caught.
No whole sign-off run includes the two tests yet: the layout is unchanged,
and the checks that read the bench ran here. CI passed from a clean clone of
133c3ae in 18 min 54 s, beside the gate-level check.

5 Open
======

Seven survivors of the other draws have no test that catches them:

* seed 2, **mutant 19**: one bit of the pseudo-random policy's LFSR inverted.
  The sequence stays a pseudo-random one, and the bench checks only the
  statistics of the policy's victims (at most 8 evictions of one line in 32
  rounds), not the sequence; a test would need the LFSR's phase at each
  lookup, which the specification defines (section 4.4) but no bench case
  predicts.
* seed 2, **mutant 100**: the BIST sequencer's operation count keeps running
  after the run has finished. By reading the RTL, not by proof: the macro
  enables, the compare flags, the fail flags and ``done`` are all gated by
  ``running`` or follow from it, so only the write data of disabled macros
  changes; it appears unobservable at the ports.
* seed 3, **mutants 9, 96, 98, 99 and 109** (the scan-mode reset path of the
  core reset synchroniser, the TAP's bypass register outside Shift-DR, the
  group index of the first usable victim candidate, the pass planner's quad
  flag without its reset, and one miss-port entry's first-write flag) were
  not analysed in this session. The pinned-group segment did not catch
  mutant 98.
