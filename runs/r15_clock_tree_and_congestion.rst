==================================================
r15 Clock tree and global-route congestion
==================================================

1 Starting point
================

The layout of commit d09aba4 (run record r13) signed off, but the project's
clock check read 54.9 ps of skew on ``clk`` with extracted parasitics,
against the tree's bound of 40 ps, and global routing ended 1,549 tracks over
capacity. Each trial below is a git worktree of the commit named, whose
``build/flow`` started as a copy of r13's clean build, so a trial reran only
the stages whose inputs it changed (the stage stamps go by content). All
trials ran with 4 threads. Skew and insertion delay after routing come from
the project's clock check on the extracted layout; "tree" figures are the
tree builder's own report; hold buffers are those of timing repair after the
tree and after global routing; setup is the flow's final report (its
estimate, not the sign-off figure).

2 Causes
========

Arrivals at every register of the r13 layout, traced back through the tree
with extracted parasitics, put the latest registers in the wait store and
the earliest in a tag line. An entry's clock gate fed a buffer, a second level
and the leaves: one second-level net of entry 54 carried 212 um of wire for
eight loads, 15.8 ps of wire delay and a 53 ps leaf buffer behind it. An
entry's 126 registers lay across the store (their spread, 10% to 90%, was
125 um by 92 um), because each bit of all 128 entries lies with that bit's
read multiplexer (a bit's spread was 12 um by 19 um). So every entry's gated
subtree spanned the store.

The nets in the overflowing gcells of r13's global route, counted by what
they connect: 54% touched wait-store registers, 20% were clock nets and 19%
joined unnamed logic alone. Of the wait-store nets, most joined one
register's output to the next register's scan input. The chain stitcher kept
the registers of one clock gate together, so each chain crossed the store
once for every entry: the scan links of the wait store's registers summed to
231 mm of Manhattan length, against 1,356 mm for all wires.

3 Trials
========

=========  ===========================================  =========  ============  ===========  ==============  ========
Trial      Change                                       GR over    Tree skew     Skew routed  Hold buffers    Setup
=========  ===========================================  =========  ============  ===========  ==============  ========
r13        (d09aba4)                                    1,780      24.3          54.9         4,033 + 2,519   +50.8
clone      tree builder's ``-clone_clock_gates``        1,780      24.3          54.9         4,033 + 2,519   --
dens50     placement density 0.5 in place of 0.6        1,901      34.7          --           4,060 + 1,876   --
scan       stitch spread gates' registers by location   98         26.2          --           18,703 + 12,845 --
clones     gate copies by tile, scan as in "scan"       121        24.9          38.2         11,996 + 2,742  +24.3
clones2    gate copies by tile, scan by gate or copy    147        24.2          31.6         4,295 + 1,280   +68.2
chan35     clones2, channels at 35% during placement    7          27.4          38.3         4,163 + 1,067   +36.8
chan20     clones2, channels at 20%                     21         33.1          --           4,008 + 1,563   --
xreg       chan35, crossbar write data in its channel   12         24.9          --           3,923 + 1,557   --
bank35     xreg, bank channels at 35% as well           6          30.6          --           4,141 + 2,171   --
band60     bank35, 60% under the bank block             17         28.1          --           4,124 + 994     --
band50     bank35, 50% under the bank block             55         39.5          --           3,922 + 1,391   --
rc90       bank35, placer aims at 90% of capacity       5          37.0          --           4,020 + 1,201   --
rc85       bank35, placer aims at 85%                   2          47.8          57.3         3,689 + 1,212   +91.4
rc80       bank35, placer aims at 80%                   5          30.9          --           4,109 + 1,196   --
chunk      rc85, copies of at most 32 registers         6          25.8          32.4         3,933 + 1,074   +49.5
wsreg      chunk, fence for the wait store              362,200    151.8         --           2,636           --
pad1       chunk, one site of padding in placement      **0**      38.0          **38.7**     4,251 + 1,347   +51.0
pad2       chunk, two sites of padding                  5          29.6          --           3,595 + 1,229   --
=========  ===========================================  =========  ============  ===========  ==============  ========

Figures in ps, overflow in tracks of the first full global route; after
the repairs and their incremental routes r13 ended at 1,549, the figure that
r13 gave, bank35 at 2 and pad1 still at 0. "--" where the trial stopped at
global routing. The insertion delay after routing went from 338.4 to 393.3 ps (mean
365.9) in r13 to 277.4 to 316.1 ps (mean 296.7) in pad1, and the clock tree's
wire from 179 mm to 93 mm.

Clock tree:

1. ``-clone_clock_gates`` let the tree builder copy integrated clock gates.
   It made no copy, ran 255 s against 31, and left the tree as it was.
2. Copies of a gate whose registers spread wider than 26 um, one for each
   26 um tile that holds some of them, placed at their registers' centre
   (flow/scripts/gate_clones.tcl, after the first global placement): each
   copy drives a local group, the clock wire halves and the routed skew falls
   to 31.6 to 38.3 ps. Stitching the chains by location alone (trial clones)
   crossed a copy at nearly every link, and hold repair added 14,738 buffers,
   so the chains keep each copy's registers together (clones2).
3. With the crossbar's write data held in the reorder channels (rc85) a copy
   of the crossbar register's gate drove about 100 registers through a weak
   first buffer, and the tree itself came out at 47.8 ps; routed, 57.3. Copies
   now take at most 32 registers (chunk: tree 25.8, routed 32.4). Two other
   settings were tried on rc85's placement and dropped: ``-no_timing`` gave
   a tree of 29.8 ps but 86 ps more insertion delay, and ``repair_clock_tree
   -max_skew 25`` on the built tree moved the estimate only from 50.4 to
   49.4 ps.

The tree builder's own skew varies from 24 to 48 ps between placements, and
routing adds 1 to 11 ps to it now (25 to 30 before the copies). The layout
kept, pad1, reads 38.7 ps against 40.

Congestion:

1. The chains and the gated clock subtrees of the spread gates were half of
   the overflow; the copies cut it from 1,780 to 147 and the wait store's
   scan links from 231 mm to 95 mm.
2. The rest lay over the reorder row (x 140 to 200 um, y 20 to 60 um), where
   the macros leave horizontal wires M6 alone. Logic in the channels between
   mirrored pairs drew the crossbar's inputs across the row, and the write
   data of reorder macros 1, 3, 5 and 7 stood beside the macros' backs, east
   of their pins (macro 7's at x 197 to 199 um, its pins at x 185 um). The
   channels held to 35% density during global placement, and the write data
   kept in the channel that the macro's pins face, took the overflow to 7 and
   12; the bank channels at 35% as well, to 6.
3. A lower density over the whole die (dens50) or under the bank block
   (band60, band50) made it worse, and a fence for the wait store's registers
   west of the banks (wsreg) left its multiplexer logic outside and nearly
   doubled the placement wire length. These were dropped.
4. The last overflowing gcells were single tracks in the densest band under
   the bank block (about x 170 to 225 um, y 55 to 100 um). The placer's aim
   of 85% of the routing capacity and one site of padding on each side of
   every cell during global placement (pad1) routed with no overflow. The
   router's own default of 50 rounds in place of the flow's 30 changed
   nothing on bank35 and was not kept.

4 Result
========

The layout of pad1 is that of commit 63bf8b7, whose flow a second worktree
(verify) reran from placement to the final layout and reproduced exactly:
2,910 gate copies of 237 gates, global routing with no overflow, a tree of
38.0 ps and 38.7 ps routed, and 4,251 and 1,347 hold buffers. Detailed
routing ended with no violation.

The sign-off command's slack and electrical checks on that layout (a partial
run in the verify worktree) gave setup +57.3 ps at SS and hold +5.7 ps at FF,
but two hold buffers of the repair after global routing over the slew limit
at SS: one BUFx2 drove thirteen write-mask pins of reorder macro 6 at
0.424 ns against 0.320, another reached 0.322. The flow now repairs the
limits after that hold repair, repairs hold once more and the limits a last
time, and routes the touched nets again (flow/hooks/post_global_route.tcl,
commit 3f21a9f): two slew violations, 73 more hold buffers and one more
buffer, no overflow, hold at least +10 ps by the router's estimate, and
38.2 ps of skew routed. The whole sign-off run of that commit is run record
r16.
