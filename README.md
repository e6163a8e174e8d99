# Adamant-TL1

Adamant-TL1 is the texture L1 cache and texel reorder buffer of one texture
processor in a console GPU. It takes one bilinear quad a cycle from the
texture address block, looks up both of its 256-byte lines in a 64-entry fully
associative tag array, reads its sixteen texels from four 4 KB banks through a
16-lane crossbar into a 128-slot reorder buffer, and hands the quads to the
filter block in request order. A quad that waits for a line is parked in a
wait-store entry of its reorder slot, while up to sixteen lines come from L2
in eight 256-bit beats each. The block is built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C), as one flat level `tl1` with twelve SRAM
macros and 77,445 synthesized cells.

![Final layout](doc/layout.png)

The picture, drawn by `make picture`, shows the final layout of commit
9bbef97 (run record r18), which is the release layout (r21 rebuilt it byte for
byte), as placement density, without wires: the reorder
macros in a row over the texel pins on the south edge with the crossbar's
write-data regions in their channels, the banks in the north-east, and the
register port and test pins on the west edge. The global-route congestion
maps before and after the closure work are `doc/congestion_r13.png` and
`doc/congestion_r16.png`.

## Release 1.0

Release 1.0 of tl1 is commit **689495e**. Its design, constraints and flow
are those of commit 9bbef97, the commit of the closing run r18; the commits
between change the sign-off target's thread count (eight checks at a time),
the hand-off views' scripts (with their bad inputs in `make checks-bad`),
records and documents only, none of which the flow reads. It is **not signed off**: no run of it ends in
SIGNOFF PASS, because the own cold 1:1 fill goal misses its bound by 0.11
cycles a line, the one row of `signoff/pending`. Both of its runs started from
a clean checkout of 689495e, on one build:

- **r21**, `make signoff SIGNOFF_ARGS=--record` with an empty build folder,
  ended **SIGNOFF OPEN** (27 passed; open: goals) after 102 minutes, with
  every own check passing. The layout equals r18's byte for byte (final DEF
  and netlist), and every figure that it recorded equals r18's in
  `runs/signoff.csv` (`runs/r21_release_record.rst`).
- **r22**, `signoff run -j 8 signoff/tl1.toml --release` on r21's build,
  ended **SIGNOFF FAIL** (28 passed; failed: goals) after 110 minutes: the
  release bars let nothing stay open, and the cold fill goal is the only
  failure; the record check passed 25 of 25 (`runs/r22_release.rst`).

A first candidate, commit e40500b (record run r18 from 9bbef97, release run
r19, which also failed on the cold fill goal alone), is superseded, since its
two runs came from different commits.

The hand-off views are built by `make views` after the flow and a sign-off
run of the same layout (it reads that run's parasitics and IR figures) into
`build/views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF of
each corner, self-contained SDC of each mode, pin order, bump map and the IR
report at 1.25 times peak power, each read back. **r23**, `make views` from a
clean clone of 6509265 on a copy of r21's build, took 49 minutes and kept
every flow stage; every read-back passed, and the comparison of the Liberty
models with the block's own timing fails on four arcs, the models being up to
3.97 ps easier on `tex_valid` and `fill_ready`. `make view-timers` then
showed the cause: the models stand within 0.6 ps of the place-and-route
tool's own timing, and that timer reads the output slew of an x1 gate on a
resistive net 20 to 30 ps apart from the sign-off timer (Adamant-TL1
Integration Notes, section 8.1; `runs/r23_views.rst`). The views' scripts
gained that diagnosis after 689495e, without a change to any file that the
flow or the sign-off command reads; build them from the repository's head.
`doc/release.rst` gives the release's contents, tool versions, figures, open
items and known weaknesses, and `doc/integration.rst` the integration notes.

After the release, the bench gained a case that checks the round-robin
replacement order at the ports (commit 0ba7380), at the end of the run
`directed`, since the bench may hold twelve runs at most (run record r24).
No run of the release commit includes it; **r26**, `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 4242cdc, which has the
release's design, constraints and flow, rebuilt the release layout byte for
byte and ended **SIGNOFF OPEN** (27 passed; open: goals) with every recorded
figure unchanged and every own check passing, the case passing in its bench
and gate-level checks (`runs/r26_head_record.rst`). After the release, too,
the project gained a scan capture check of the final netlist (run record
r27, below), the sign-off command's faults check gained six faults of this
design, each planted in a copy of the project, which it passed 6 of 6 on
r26's build (r28), and a fourth attempt on the views' model differences,
stronger drivers on the two gates, failed (r25). **r29**, `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 7caeaf2 on a freshly
replaced machine, is the first whole run with both: it ended **SIGNOFF OPEN**
(28 passed, the faults check 6 of 6 among them; open: goals) after 122
minutes, rebuilt the release layout byte for byte with every recorded figure
unchanged, and every own check passed, the capture check among them
(`runs/r29_whole_run_faults.rst`). On r29's build, `make views` from the
head repeated r23's views and read-backs line for line (r30), and other
draws of the sign-off command's DRC windows and mutants (r31) found no DRC
violation and nine surviving mutants, two of which new tests now catch
(below). With those tests (commit 133c3ae), the sign-off command's design,
bench, coverage, mutation and gate-level checks passed on r29's build; no
whole run includes them yet.

After that (commits 7c7831a, c533086, c5af8ae, on the head; no whole run, mutation run or CI run includes them yet): the run `tap` checks BYPASS paused in Pause-DR, and a scratch copy of the RTL with surviving mutant 96 of the third draw fails it (the RTL passes all twelve runs in 18.5 s); `make proofs`, an own check and a CI step, proves from reset that surviving mutant 100 of the second draw changes only the idle macros' write data, and fails with every pin counted (frame 3718), its bad input. Commit a0b6542 (merged as 57c3a66) adds to the run `core_reset` a core reset in scan capture and the request store held full at each of its 15 positions; scratch copies of the RTL with mutants 9 and 109 of the third draw fail it, and the RTL passes all twelve runs in 20.6 s on 57c3a66. Mutant 99 (P's quad valid without reset) still survives: it shows only under a core reset of one clk edge, which the synchronizer never gives in functional mode and which the Adamant-TL1 Interface Specification, section 8 (at least four reg_clk cycles low) rules out; a scratch bench with such a pulse in scan mode catches it, and no legal test was found. `make proofs` now also proves mutant 99 unobservable at every port under the reset rule of that section (rst_n low for at least four clk cycles, the scan-shift length, modes changing only in reset, other inputs free; macros, other clock domains and the unkept clk registers cut into shared inputs and compared pins): a lemma that the mutant's P differs only in quad valid and only inside a reset (11 s), then the ports (about 6 minutes); with a one-edge reset the lemma fails in frame 3, its bad input in `make proofs-bad`. No CI run includes it yet. Mutants 19 (one LFSR bit of the pseudo-random policy) and 98 (the first usable victim group) still survive with no test. A weakness found on the way: the older resets of the run `core_reset` hold rst_n low for 2 to 4 clk cycles, shorter than section 8 asks; the new ones follow it.

## Status

The frozen RTL runs from synthesis to a routed, filled GDS at full size. The
closure work (records r14 to r18 under `runs/`) brought the project's
clock-tree check and global routing within their bounds, and the release runs
r21 and r22 of commit 689495e repeated that layout from a clean checkout.
The figures of this README come from r21 (commit 689495e) unless a row names
another run.

- **r16**, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
  commit 3f21a9f, ended **SIGNOFF FAIL** after 177 minutes: the electrical
  check failed on `trst_n` reaching a register's reset pin with no buffer
  between, and four timing checks ended in ERROR when the functional mode's
  audit at SS outran the command's 60 minutes beside a second sign-off run.
- **r17**, from commit 737049a, which gives input ports their buffer back
  after the repairs of global routing, was cut off by a shutdown of the
  machine and has no verdict (`runs/r17_closing_signoff.rst`).
- **r18**, from commit 9bbef97 (r17's design, the sign-off command's
  time-outs doubled), ended **SIGNOFF OPEN** after 186 minutes: 27 checks
  passed, the goals check open on the cold 1:1 fill figure alone, every own
  check passing, `clk` skew 38.3 ps at SS against 40, no global-route overflow
  and no routing violation (`runs/r18_closing_signoff.rst`).
- **r21**, from the release commit 689495e, repeated r18's layout and figures
  (above).
- **r26**, from commit 4242cdc (the release's design, with the
  replacement-order case in the bench), repeated them again (above).
- **r29**, from commit 7caeaf2 (r26's, with the scan capture check and the
  six planted faults), repeated them once more, with the faults check passed
  and the capture check among the own checks (above).

No run of this milestone has ended in SIGNOFF PASS; the last one was r13 of
commit d09aba4, before the fill figures were measured in the steady state.

Closed in this milestone (run records r14 to r18):
- the project's clock-tree check: clock gates whose registers spread are
  copied, one copy for each 26 um tile of their registers. `clk` skew with
  extracted parasitics fell from 54.9 ps (r13) to 38.3 ps at SS against the
  bound of 40, 29.7 ps at TT and 28.1 ps at FF, and the tree's wire from
  179 mm to 93 mm (Adamant-TL1 Specification, section 10.4; r15, r16, r18);
- global-route overflow: 0 tracks at the end of the closing run's global
  route (the router's first routes overflow and its congestion iterations
  clear them; r18), from 1,780 (1,549 after repair) in r13. The copies removed the
  chains and gated subtrees that crossed the wait store once for each entry;
  the macro channels are held to 35% density during global placement, the
  crossbar's write data stands in the channel its macro's pins face, and the
  placer keeps a margin on routing capacity (section 10.3; r15);
- the review of the wait-store change, rows WS-1 to WS-5 (Adamant-TL1 Design
  Review, section 5): the fill figures are measured in the steady state, the
  specification says that the wait store sets the size and why its selects
  stay in flops, "outstanding" and "owed" have one meaning each, and the
  replacement order states its skip rule;
- a slew limit that hold repair after global routing had broken (0.42 ns at
  a reorder macro's mask pins against 0.32) is repaired in the flow;
- the timing triage script (`make triage`), the equivalence target named by
  its step (`make equiv`), CI in two branches, and the layout picture.

Open:
- the cold 1:1 fill goal (own, at most 20 cycles a line): 20.11 over the 53
  lines requested after the reorder buffer first fills, in the row of
  `signoff/pending`. Fifty lines take 20 cycles and the first three after the
  buffer fills 22, a one-time settling of about six cycles; the banks are busy
  in every cycle and P is never idle, and the two bypasses of the full flag
  that could shorten the settling were wrong or gained nothing (r14). The
  figure over a window of N lines opened at the first full cycle is about
  20 + 6/N;
- the release bars: the release run r22 fails on the cold fill goal
  above, so release 1.0 is not signed off;
- the hand-off views' model comparison: four arcs at SS and TT are easier
  than the block by more than the 2 ps allowed (up to 3.97 ps, `tex_valid`
  and `fill_ready`). The models equal the place-and-route tool's own timing
  within 0.6 ps; that timer and the sign-off timer read the output slew of
  the x1 gate on each path 20 to 30 ps apart (r23). Three attempts failed:
  the sign-off extraction in the models, the sign-off timer's own model
  writer, and the sign-off timer's delay calculators in the place-and-route
  tool, which keeps its own. A fourth, stronger drivers on the two gates,
  judged in both timers on the release layout's parasitics, widened their
  largest difference at a port from 4.48 to 5.64 ps (r25), so the release
  layout stands
  (Adamant-TL1 Integration Notes, section 8.1);
- the clock skew of 38.3 ps at SS (r18) leaves 1.7 ps under the bound. The tree
  builder's own skew varied from 24 to 48 ps between placements of the
  trials, so a change to placement can push it over (r15);
- the project's equivalence step proves the placed netlist with each
  clock-gate copy merged into its gate, after checking every copy against its
  gate; the sign-off command's own equivalence check passes on the final
  netlist with the copies in place;
- one mutant of the output queue survives. It cannot be reached
  (Adamant-TL1 Specification, section 11.4), so no test can catch it; a check
  that the queue never takes a fourth entry stands in the script's bench only,
  because it binds into the RTL;
- other draws of the mutation check (`--seed 2` and `--seed 3`, r31) pass its
  bars, but left nine mutants uncaught. Two new tests (commit 133c3ae: every
  lane pair of a one-line quad on one row, and a group with every line
  pinned) now catch two of them; seven survive with no test yet: one LFSR
  bit of the pseudo-random policy (the bench checks only its statistics),
  the BIST sequencer's operation count after the run (by reading the RTL, it
  changes only the write data of disabled macros), and five of the third
  draw that were not analysed (run record r31). Each is a weakness of the
  bench until a test catches it or it is shown unreachable;
- the DRC deck has run on three draws of 107 of the die's 532 windows
  (r29's and `--seed 2` and `3`, r31), none with a judged violation; their
  overlap was not measured;
- the bench's case that checks the replacement order itself (review row
  WS-5, at the end of the run `directed`) came after the release: no run of
  the release commit includes it, and the whole run r26 of 4242cdc, with the
  release's design, passed with it;
- the block has 77,445 cells against the estimate of 47,000 (ceiling 94,000),
  because of the wait store; moving its selects into the reorder rows is the
  first recovery to study after the release (review row WS-2);
- the pipeline model's rules for the wait store (R10 to R13) were modelled at
  the same time as their RTL, not before it;
- scan capture is not a sign-off mode, and no test patterns or fault
  coverage exist. The own capture check (after the release, r27, r29) loads eight
  random states through the chains of the final netlist, captures once on
  `clk`, `reg_clk` or `tck` and unloads, in zero-delay simulation against
  the synthesized netlist; most core flops sit behind clock gates that a
  random state leaves closed, so a capture changes 319 to 891 of them on
  `clk`, and 11,538 with `rst_n` low. The Liberty models cover the
  functional mode only;
- the fill-stream run prints the cold figure's miss as a `MISS` line and does
  not fail on it, since a failing run would stop the mutation and coverage
  checks; the sign-off goal judges the figure.

## RTL freeze

The RTL is frozen at commit 42d8d57, with `MISS_DEPTH` at 16 lines
outstanding. Synthesis gives 77,445 cells of 13,231.8 um2 (15,155.3 um2 with
the flops as scan twins) and twelve macros of 7,865.1 um2. At 46% starting
utilization and 1.5:1, long side south, the outline is a core of 272.592 x
183.600 um (50,048 um2) in a die of 276.912 x 187.920 um (52,037 um2), which
the locked limits now hold as a goal. No RTL change was made in this
milestone. The count is 65% over the estimate of 47,000 instances and within
the ceiling of 94,000; nearly all of the growth is the wait store, whose
16,128 data flops let every one of the 128 reorder slots hold a quad that
waits for L2 (Adamant-TL1 Specification, section 11.10).

## Targets and results

The table gives each target against the figure of the release's record run,
r21: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
689495e, whose figures stand in `runs/signoff.csv`. Every item of its report
reads as in the closing run r18 of the same layout, so the figures are r18's
as well.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz, slack at least 0 | +56.1 ps (func), +60.5 ps (mbist), +4567.7 ps (shift, `clk` at 100 MHz) | sign-off slack, r21 |
| Hold at FF, TT and SS, 8 ps uncertainty | at least 0 | +5.6 ps (FF), +12.4 ps (TT), +17.8 ps (SS) | sign-off slack, r21 |
| Register port, scan shift and TAP clocks | 100 MHz each | met in every mode | sign-off slack, r21 |
| Sustained conflict-free hits | at least 1000 quads per 1000 cycles | 1000 | bench run test=hits, r21 |
| Sustained fills | at most 8 cycles a line | 8.00 | bench run test=fills, r21 |
| Hit latency, empty buffer, one to four passes | at most 10 cycles | 10 | bench run test=latency, r21 |
| Cold 2:1 minified fill rate (own goal), steady state | at most 8 cycles a line | 8.00 over 47 lines | bench run test=fills, r14, r21 |
| Cold 1:1 fill rate (own goal, the banks' bound), steady state | at most 20 cycles a line | **20.11** over 53 lines, pending | bench run test=fills, r14, r21 |
| Size | about 47,000 instances, at most 94,000 | 77,445 cells synthesized | sign-off size, r21 |
| Starting utilization, outline | 46%, 1.5:1, long side south; die 52,037 um2 | 46.00%, core 272.592 x 183.600 um, die 52,037.3 um2 | sign-off size and goals, r21 |
| Static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the simulated power) | 1.21% VDD, 1.25% VSS at the simulated power, so 1.52% and 1.56% at 1.25 times (estimates, on estimated macro power) | sign-off ir, r21 |
| Signal layers, routing, DRC, LVS | M1 to M7, M8 and M9 power, clean | as specified, 0 routing violations, DRC and LVS pass | sign-off routing, drc, lvs, r21 |
| Global-route overflow (own) | none | 0 tracks at the end of global routing (1,549 in r13) | flow of r21 |
| Clock skew of `clk`, extracted (own) | at most 40 ps | 38.3 ps SS, 29.7 ps TT, 28.1 ps FF (54.9 ps in r13) | own clock check, r21 (SS); r18 (TT, FF) |
| Coverage | 90% of lines and branches | passed | sign-off coverage, r21 |
| Mutants | 85% of 30, 70% of 20 in control | passed; one unreachable mutant survives (other draws, r31: seven survivors, listed under Open) | sign-off mutants, r21 |
| Own checks: scan shift, reset, Vt mix | all chains, known outputs, SLVT at most 25% | pass; SLVT 1.29% of 97,289 cells | `make checks`, r21 |
| Own check: scan capture (after the release) | every flop as in the synthesized netlist | 8 patterns, 211,080 chain-flop values and 112 others compared, 0 unknown, 0 differ | `make check-capture`, r27 on r26's build; r29 |
| Equivalence | final netlist equal to the RTL | proved, with the RTL match | sign-off equiv and rtl, r21; `make equiv` in CI |

Macro timing and the macros' share of power rest on the kit's typical-only
macro views, and are estimates. The design is a single flat level, so flat
timing across a hierarchy does not arise.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

`.ci/run` installs what it uses, checks that the tools are present and runs
`make ci`. That target runs every check in two branches side by side, with
no more than ten threads at once. The first branch is the sign-off command's
lock, design, bench, coverage and mutant checks. The second is synthesis
through global placement with the flow's own check, then the early sign-off
run of the constraints and taps on the placed layout; once the first branch
ends, it adds the equivalence proof of the placed netlist against the RTL and
the floorplan and scan check. No check is left out. From a clean clone of
commit 133c3ae (the bench with the two tests of run record r31) with an
empty build folder and an empty HOME, on the 15-core machine while the
sign-off command's gate-level check ran beside it (six threads), `.ci/run`
passed in 18 min 54 s: flow 141 s, sign-off function checks 829 s (lock,
design, bench with its twelve runs, coverage, mutants), early sign-off
959 s, equivalence 305 s, floorplan check 75 s. The commits after 133c3ae
change records and documents only. Before it, clean clones of 7caeaf2 and
c1f85a7 passed in 18 min 5 s and 19 min 56 s, and one of f8d5aff failed the
design check on a thirteenth bench run (run record r24). Run one after another, the same checks had taken 33 min 47 s. Each step's log is in `build/ci`.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | One stage of the flow, each saved as a database, a DEF and a netlist under `build/flow`; a stage reruns when the content of its inputs changes |
| `make bench` | Every testbench run in the simulator |
| `tb/run_bench.sh` | Every testbench run in Verilator, with the output-queue depth check bound into the RTL, which the sign-off command's bench leaves out |
| `make model` | The Murphi models of the L2 messages and the pipeline (needs the Debian package rumur) |
| `make equiv` | The equivalence proof of the placed netlist against the RTL, with each clock-gate copy checked against its gate |
| `make checks`, `make checks-bad` | The project's own checks (scan shift, scan capture, reset from an unknown state, Vt mix, clock trees), and each of the project's checks on a bad input |
| `make triage STAGE=cts`, `make triage TRIAGE_SIGNOFF=1` | Worst setup paths at SS and hold paths at FF by start and end unit, with the shares of cell, wire and skew, of a stage or of the last sign-off run |
| `make picture`, `make congestion-picture` | The layout and the global-route congestion map of a stage, into `build/picture` |
| `make signoff` | The flow to GDS, the whole sign-off run and the own checks; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make views` | After the flow and a sign-off run of the same layout: the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF of each corner, self-contained SDC of each mode, pin order, bump map, IR report at 1.25 times peak) into `build/views`, each read back, the models compared with the block's own timing, and `build/views/README.txt` listing them |
| `make view-timers` | After `make views`: the worst paths to the ports that the model comparison names (`tex_valid`, `fill_ready`), stage by stage in the sign-off timer and in the place-and-route tool's timer, side by side in `build/views/timer_paths_CORNER.txt`; `VIEW_RESIZE='INSTANCE CELL ...'` resizes cells in both sessions on the same parasitics |

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools, OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
Yosys, OpenROAD (for pictures and views) and KLayout, and the sign-off command
`signoff`, whose verdict is the project's sign-off. `tools/README.rst` says
which tool runs each step and holds everything that names them. `build/` may
be a link to a folder elsewhere, since nothing in it is committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the two macros |
| `tb/` | The self-checking testbench and its run script |
| `model/` | The Python reference model, the case generator and the Murphi models |
| `tests/cases/` | Generated test inputs and the bad inputs of the project's checks |
| `flow/` | Flow settings, constraints by mode, hooks, and the floorplan, pin, macro, channel, gate-copy, grid, bump, IR, scan, picture and triage scripts |
| `signoff/` | The sign-off configuration, the specification's locked limits, the open items and the own checks |
| `doc/` | The specification, interface, integration notes, protocol models, design review, pin order, bump map and pictures |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | The make include, synthesis script, equivalence script and notes of the tools in use |
