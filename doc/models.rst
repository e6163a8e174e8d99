.. -----------------------------------------------------------------------------
.. models.rst    Murphi models of the miss and retire rules
.. -----------------------------------------------------------------------------

=======================================
Adamant-TL1 protocol models
=======================================

1 Purpose
=========

The miss, fill, replay and retire rules of the texture L1 are checked in two
Murphi models. ``model/tl1_l2_messages.m`` covers the messages between the
block and L2 across a core reset. ``model/tl1_pipeline.m`` follows the pipeline
cycle by cycle from L to the output queue, with the tag array, use counts, wait
store, replay pick, the count of lines outstanding, request and fill-order
queues,
fills, reorder slots and the head merge. Both are checked with Rumur at the
smallest size at which requests collide and every rule can bind.

Both models were first checked before the RTL was written, with a miss queue
that held whole quads. The wait store by reorder slot and the miss queue
counted in lines outstanding then changed the pipeline model. That change was written
at the same time as the RTL change, not before it.

2 Message model
===============

The block allocates lines into tag slots, sends each one on the miss port and
receives its beats in request order. The L2 return stub keeps the lines it owes
in a queue and returns them one at a time as non-interleaved beats. A core
reset clears the block and, because the stub shares ``rst_n``, drops every
line the stub owes, including a line whose beats are partly sent. The two leave
reset independently, in either order. A present line can be evicted at any
time, and a free slot can take any address not already held.

The sizes are listed below.

============================  =====
Parameter                     Value
============================  =====
Tag slots                     2
Line addresses                3
Beats per line                2
Lines the stub can owe        4
Core resets per run           2
============================  =====

The model checks the following:

* A beat lands only in the slot at the head of the fill-order queue, that slot
  has requested that line, and beats arrive in order.
* Every beat of a completed line belongs to that line, and no line is returned
  twice.
* Out of reset, the stub owes exactly the lines that the block has sent and not
  yet received, in the same order. A message the block does not expect
  violates this.
* No two valid tags are equal.
* From every reachable state, a state with no line outstanding is reachable
  (Rumur
  liveness), and no state is without a step.

The message model is unchanged by the miss queue counted in lines. The count of
lines outstanding only limits when A may allocate a line. The model already allocates
at any time into any free slot, so the design with the count shows a subset of
the behaviours checked. The fill-order queue frees a line at its last beat, as
before, and the reset rules are the same.

3 Pipeline model
================

One rule is one clock cycle. In each cycle the environment chooses whether a
quad arrives and which lines it names, whether ``miss_ready`` is high, whether
L2 delivers a beat and whether ``tex_ready`` is high. All stages are then
updated from the registered state of the cycle, as the RTL does.

The following is modelled as the Adamant-TL1 Specification states it in
sections 3 to 7:

* L compares both lines with the tags of its cycle. In a quad's first cycle
  at A, the quad is compared again with the lines allocated in the previous
  cycle, and the corrected result is written back.
* Present and filling are read afresh in every cycle at A. Use counts are
  raised at A for each named line, lowered at the last pass's bank read and
  sized to the number of reorder slots.
* Victim candidates are registered a cycle ahead. A drops candidates equal
  to its own hit slots, and a quad waits at A while too few remain.
* A line is outstanding from the edge at which A allocates it to the edge at
  which
  its last beat is taken. Flags for room for one and for two lines are
  registered from the count after each edge. A quad that allocates n lines
  completes only when the flag for n is set, and a quad that allocates none
  does not read them.
* A quad with any line missing or filling is written into the wait-store
  entry of the reorder slot that it takes, with a wait bit per line. The
  line-complete event clears wait bits, including those of an entry pushed in
  the same cycle.
* A registered pick names the entry offered to P. It loads at every edge at
  which no pick is held or the held one is taken, with the first ready entry
  from the head slot round, leaving out the entry taken at that edge. A held
  pick stays, and replays have priority over hits.
* The request and fill-order queues are followed by an L2 that returns lines
  in request order. A line leaves the fill-order queue at its last beat, and
  its slot travels with the paired beats. ``fill_write_next`` holds P for one
  cycle before each pair write.
* Reorder slots are taken at A. W writes one pass, and D reads the complete
  head slot into a three-entry output queue by registered count.
* The head merge follows the rule of the specification.

The sizes are chosen so that each rule of the miss path can bind. Four line
addresses on three tag lines let lines pinned by waiting quads leave a quad
without a victim. With two lines outstanding at most and three tag lines, a
quad can find two victims while one line is outstanding, which is where the flags for one and
two lines differ. Four quads a run on three reorder slots can fill every slot
with waiting quads and hold a fourth at A. The sizes are listed below.

==============================  ===================
Parameter                       Value
==============================  ===================
Line addresses                  4
Tag lines                       3
Reorder slots, wait entries     3
Outstanding (``MISS_DEPTH``)    2
Request, fill-order queues      2 lines
Lines L2 can owe                2
Use-count range                 0 to 3
Output-queue entries            3
Lines per quad                  1 or 2
Passes per quad                 1 or 2 (two-line quads 1)
Quads per run                   4
==============================  ===================

A run issues four quads and returns to its start state when all have left, so
that deadlock detection flags exactly the states in which no step changes the
state. A waiting quad that is never replayed keeps its slot, and the run can
then never drain, so the deadlock check also shows that every waiting quad is
replayed.

The model checks the following:

* Ownership: a victim has a use count of zero and no fill, and every use count
  equals the number of quads that hold the line (wait-store entries, P, and a
  last pass in B). No count overflows the range of the reorder slots or falls
  below zero.
* Lookup: in every cycle at A, the corrected hit bits and slots equal a full
  lookup of the current tags, and no two valid tags are equal.
* Data: each bank read finds the tag line present, holding the address the
  quad named, with that address's fill data in the bank. Each fill lands in
  the line that requested it.
* Order: quads leave the output queue in request order, each exactly once,
  with every pass present. D reads only slots whose passes are all written,
  and a merged slot retires only with all its passes in its output entry.
* Wait store: an entry is written only while it is free, and only the slot of
  a quad that owes all its passes holds one. The pick names only a valid entry
  with both wait bits clear, so no entry is replayed twice, and a replayed
  quad finds its lines present.
* Lines outstanding: no allocation takes the count past the depth, the count equals
  the lines in the request queue plus those that L2 owes, and the room flags
  follow it.
* Structure: no pass meets a pair write in B, at most one output-queue push
  per edge, and no queue overflows.
* Deadlock: no reachable state in which every step leaves the state
  unchanged.

Coverage is checked with Rumur cover properties. Each must be reached, or the
run fails. They include a victim candidate equal to the quad's own hit line, L
hits and misses on a line allocated one cycle earlier, a quad held at A for room
for its second line, for a victim, or only by a full reorder buffer, a line that
completes as its waiting quad is pushed, every slot waiting at once, a line
named by every slot, the depth of lines outstanding reached, a held pick younger than
a ready entry, a replay taken with another entry ready, a two-pass head slot
whose first pass went only to W, and a head slot's first pass in X while a D
read is in flight.

4 Results
=========

``make model`` generates each verifier, compiles it with ``-O2 -mcx16`` and
runs it on four threads. It then runs each fault of section 6, which must fail
with its expected message. The results below were measured on the project's
build host.

===============================  ============  ==========  ==========
Run                              States        Time (s)    Result
===============================  ============  ==========  ==========
Message model                    52            < 1         Pass
Pipeline model                   3,076,647     191         Pass
Pipeline model, AG EF liveness   3,076,647     2,045       Pass
===============================  ============  ==========  ==========

The host is shared, and an earlier run of the same pipeline model took 156 s.
The liveness run replaces deadlock detection with the property that from every
state a state with no quad in flight is reachable. It was run once and is not
part of ``make model``, because it exceeds five minutes. The same property was
seen to fail with fault 3 of section 6 at three quads a run (147,020 states,
138 s). The pipeline model with a miss queue of whole quads reached 1,988,122
states in 82 s at its own sizes (two addresses, five quads a run). Its chained
run, which started each run on the tags and queues that the previous one left,
was not repeated on the present model.

5 Rules adopted by the specification
====================================

No counterexample was found against the rules of the specification. The
models rely on the rules below. The Adamant-TL1 Specification adopts rules 1
to 9 in section 14, and states rules 10 to 13, which came with the wait store
and the miss queue counted in lines, in sections 4.5, 7.1 to 7.3 and 11.1. The
RTL must match them, because they are what was checked.

1. The lookup correction compares a quad only with the tag lines that A
   allocated in the previous cycle. It is made once, in the quad's first cycle
   at A, and written back. Nothing else allocates while the quad waits.
2. Victim candidates exclude lines that are counted, filling, allocated by A
   in the same cycle or named by the quad at A. They are computed from
   start-of-cycle counts, so a count lowered in the same cycle is seen one
   cycle later.
3. Stall decisions at A use start-of-cycle state. The buffer is full when the
   tail slot is occupied, and the room flags are those registered at the last
   edge, so a line whose last beat is taken at an edge frees its room from the
   next cycle. A line that completes while a quad sits at A sends that quad
   through the wait store, from which it replays at once.
4. An entry pushed into the wait store in the cycle of its line's last pair
   write has that line's wait bit clear.
5. P issues no pass in a cycle in which ``fill_write_next`` is high.
6. The head merge is decided once per slot, at its first pass's arrival in X,
   and kept in a per-slot merged flag. The first merged pass reserves an output
   entry, later passes fill the same entry, and the entry is offered only when
   complete.
7. W writes from the X register on the edge of the X-to-O merge, so the last
   pass of a merged slot is written on the slot's retire edge and never after
   the slot is allocated again.
8. D reads the head slot only when it is occupied, complete and not merged.
   The complete and merged flags are cleared when a slot retires or is
   allocated.
9. On a core reset, ``miss_valid`` and ``fill_ready`` fall on the block side
   and ``miss_ready`` and ``fill_valid`` on the stub side. The stub drops
   every owed line, and the two sides may leave reset on different cycles.
10. A waiting quad is written into the entry of the slot that it takes, at the
    edge at which it completes A. That entry is free, because the slot was.
11. The pick loads only at an edge at which no pick is held or the held one is
    taken, from flags read at the start of the cycle, and it leaves out the
    entry taken at that edge. A held pick that is not taken stays.
12. A quad that allocates two lines needs the flag for room for two, and a
    quad that allocates none ignores both flags.
13. A use count ranges up to the number of reorder slots, because every quad
    that holds a count also holds a slot.

6 Fault runs and directed tests
===============================

Each model has a constant ``FAULT`` that removes one rule. Each fault must
make the model fail, and each trace is covered by a directed case in the
testbench. The states explored before the error vary with thread timing, and
the table gives one run.

=============================  ==========================================  =========
Rule removed                   Check that fails                            States
=============================  ==========================================  =========
Stub keeps owed lines          Stub and block agree on owed lines          15
Own hit kept as victim         Pass reads a line slot given to another     33,426
                               address
Correction not written back    Lookup at A disagrees with the tag array    12,995
Same-cycle completion          Deadlock                                    7,450
missed at push
Merge decided per pass         Merged slot retires with a pass missing     146,456
Merge while D read in          Two output-queue pushes on one edge         341,385
flight
Taken entry not left out of    No entry replayed twice                     114,868
the pick
Two new lines on the flag      Lines outstanding exceed the depth          6,126
for one
Use count one short of the     Use count overflow                          224
slots
Full buffer ignored for a      Entry pushed while valid                    2,218
waiting quad
=============================  ==========================================  =========

The traces are as follows.

* Stub keeps owed lines. Line Y is allocated and requested, and ``rst_n`` is
  asserted. The block clears its queues while the stub still owes Y. The
  next miss would receive Y's beats.
* Own hit kept as victim. Line Y sits in a tag line with a zero count. A quad
  naming Y and X hits Y in that line and takes it as the victim for X. After
  the fill of X, the replay reads X for Y's texels.
* Correction not written back. Two quads on line X wait in slots 0 and 1. A
  quad on Y allocates a tag line and takes the last slot, and the next quad on
  Y is corrected to hit that line in its first cycle at A, then waits on the
  full reorder buffer. In its next cycle it holds L's stale miss again and
  would allocate Y twice.
* Same-cycle completion missed at push. A quad on two filling lines waits at
  A on the full reorder buffer and leaves it in the cycle of the last pair
  write of one of them. That wait bit is never cleared, and the block stops.
* Merge decided per pass. The first pass of a two-pass slot reaches X while
  an older slot is head and goes only to W. When the slot becomes head, its
  second pass is merged and the slot retires without the first pass's texels.
* Merge while D read in flight. D reads the complete head, and head advances
  to the next slot, whose first pass is in X. On the next edge the D data and
  the merge both enter the output queue.
* Taken entry not left out of the pick. Quads on X wait in entries 0, 1 and
  2. When X completes, entry 0 is picked. At the edge at which P takes it, the
  pick loads entry 0 again instead of entry 1, and the next cycle offers an
  entry that has left.
* Two new lines on the flag for one. A quad on X allocates a line, so one line
  is outstanding and only the flag for one line is set. A quad on Y and Z finds
  two victims, completes on that flag, and its second line is the third
  outstanding at a depth of two.
* Use count one short of the slots. Three quads on X wait in the three slots,
  and the third raises the count of X past the narrower range.
* Full buffer ignored for a waiting quad. Three quads on X wait in all three
  slots. A fourth quad on X completes A on the full buffer and is written into
  entry 0, which still holds the first.

7 Left out
==========

The models leave out the following:

* The request skid buffer and the bank output register between B and X.
* Texel selects, bank rows, lanes and bank conflicts. A pass reads every line
  its quad names, and the pass count is a request attribute. Two-line quads
  take one pass, because a second pass on them more than triples the state
  count, and one-line quads cover second passes.
* Rows 0 to 2 of a line's fill. A line is two beats and one pair write.
* The replacement policy's order. Victims are taken in tag-line order,
  because safety depends only on which lines are eligible.
* Reset in the pipeline model, and use counts in the message model.
* The request queue's split into the miss port register and a store of
  ``MISS_DEPTH`` - 1 lines. The model keeps one queue of ``MISS_DEPTH`` lines,
  from which the port takes the oldest.
* The RTL's push register, which holds a pushed quad for one cycle and counts
  it as its entry for the replay search and for line-complete events. The
  model writes the entry at the completing edge, as the specification states,
  and does not check that the two agree.
* The register port, counters, test logic and the latency figures.
