# Adamant-TL1

Adamant-TL1 is the texture L1 cache and texel reorder buffer of one texture
processor in a console GPU. It takes one bilinear quad a cycle from the
texture address block, looks up both of its 256-byte lines in a 64-entry fully
associative tag array, reads its sixteen texels from four 4 KB banks through a
16-lane crossbar into a 128-slot reorder buffer, and hands the quads to the
filter block in request order, while up to sixteen lines come from L2 in eight
256-bit beats each. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) as one flat level, `tl1`, with twelve SRAM macros and 77,445
synthesized cells.

![Final layout](doc/layout.png)

The release layout as placement density, without wires (`make picture`, drawn
from the build of r18, the same layout byte for byte): the reorder macros in a
row over the texel pins on the south edge, the banks in the north-east, the
register port and test pins on the west edge.

## Release

Release 1.1 of tl1 is commit **6e3e91d**. It is **signed off**: from a clean
checkout of it on an empty build folder, `make signoff SIGNOFF_ARGS=--record`
ended **SIGNOFF PASS** (29 passed) with every own check passing, and `signoff
run -j 8 signoff/tl1.toml --release` on the same build ended **SIGNOFF PASS**
(30 passed, the record check 26 of 26; run record r33). `make views` on a copy
of that build passed every read-back, and the timing models, which carry
margins on the arcs that the router's timer makes easier, compare with the
block at SS, TT and FF with no arc easier. The layout is release 1.0's (RTL
frozen at 42d8d57; final DEF and netlist byte for byte as in r21). Release 1.0
(689495e) was not signed off, on a cold fill window that counted a one-time
settling. The Adamant-TL1 Release Notes give both releases, and `runs/` holds
a record of every run that decided something.

## Targets

From the record run r33 of commit 6e3e91d (the sign-off command's figures,
over all paths of a mode, output ports included) and its views.

| Target | Specification | Measured |
|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | `clk` 1.0 GHz, slack at least 0 | +56.1 ps (func), +60.5 ps (mbist), +843.9 ps (shift, `clk` at 100 MHz) |
| Hold at FF, TT, SS, 8 ps uncertainty | slack at least 0 | +5.6, +12.4, +17.8 ps |
| Register port, scan shift and TAP clocks | 100 MHz | met in every mode |
| Sustained conflict-free hits | 1000 quads a 1000 cycles | 1000 |
| Sustained fills | at most 8 cycles a line | 8.00 |
| Hit latency, empty buffer, 1 to 4 passes | at most 10 cycles | 10 |
| Cold 2:1 minified fills (own goal) | at most 8 cycles a line | 8.00 over 47 lines |
| Cold 1:1 fills (own goal, the banks' bound), steady state | at most 20 cycles a line | 20.00 over 48 lines (settling figure 20.11) |
| Size | about 47,000 instances, at most 94,000 | 77,445 cells synthesized |
| Outline | 46% starting utilization, 1.5:1, die 52,037 um2 | core 272.592 x 183.600 um, die 276.912 x 187.920 um |
| Static IR drop at 1.25 times peak | at most 3% a rail | 1.52% VDD, 1.56% VSS (estimate on estimated macro power) |
| Routing, DRC, LVS | M1 to M7 signal, clean | 0 violations, pass |
| `clk` skew, extracted (own) | at most 40 ps | 38.3 ps SS |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | lines 100%, branches 99.8%; 30 of 30, 19 of 20 (the survivor cannot be reached) |
| Equivalence, own checks | final netlist equals RTL; all pass | proved; all pass |
| Timing models against the block (own) | at most 2 ps easier, 10 ps harder | 0 arcs easier at SS, TT, FF; at most 8.78 ps harder |

## Open

Nothing is on the pending list. Known weaknesses, each with its record:

- **Mutants.** The mutation check's other draws, run again on the release (r33), leave one survivor each: mutant 100 (seed 2) and mutant 99 (seed 3), which `make proofs` proves unobservable, 99 only under the interface's reset rule and with a model of whole clk cycles; its bad input (a one-edge reset) fails the proof's lemma, not a port compare. The command's own draw leaves the output-queue mutant, which cannot be reached (Adamant-TL1 Specification, section 11.4).
- **Timing margins.** `clk` skew is 38.3 ps at SS against the own bound of 40, and hold at FF is +5.6 ps over the 8 ps uncertainty.
- **Model margins.** The timing models carry margins of up to 3.8 ps, measured on this layout (r32); another layout needs `make view-margins` again.
- **Estimates.** Macro timing, power and IR rest on the kit's typical-only macro views, and one extraction serves every corner.
- **Size.** 77,445 cells against the estimate of 47,000, within the ceiling of 94,000, because of the wait store (review row WS-2).
- **Sampled or partial checks.** The DRC deck has run on three draws of 107 of the die's 532 windows. Scan capture is checked on random states, with no test patterns or fault coverage. The project's equivalence step merges clock-gate copies; the sign-off command's check does not.
- **Bench.** Every reset of every run keeps the interface's four `reg_clk` cycles and is checked, but the width check was seen to fail only on two of the lengthened resets (r33 lists what each new check was seen to fail on). The capture check in the run `core_reset` may read Interface Specification section 8.4 ("to be ignored") more strictly than it needs to.

## Build and test

The test command, which CI runs through `.ci/run` (it installs what it uses
and checks the tools), is

    make ci

It runs, in two branches of at most ten threads, the sign-off command's lock,
design, bench, coverage and mutation checks, the proofs of `make proofs`, and
synthesis to global placement with the flow's own check, the early sign-off of
the constraints, the equivalence of the placed netlist and the floorplan and
scan check. From a clean clone of the release commit 6e3e91d with an empty
build folder and an empty HOME, `.ci/run` passed in 13 min 33 s on the 15-core
machine, beside the release run (run record r33); the proofs were the longest
step (813 s). Each step's log is in `build/ci`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | One flow stage, saved as a database, DEF and netlist under `build/flow`; a stage reruns when its inputs' content changes |
| `make signoff` | The flow to GDS, the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make views` | After `make signoff`: the hand-off views in `build/views` (GDS, LEF, Liberty at SS, TT and FF with their margins, netlist, SPEF, SDC of each mode, pin order, bump map, IR report), each read back and the models compared with the block |
| `make view-margins`, `make view-timers` | After `make views`: the margins table measured afresh from the models as written; the two timers' worst paths to `tex_valid` and `fill_ready` side by side |
| `make checks`, `make checks-bad`, `make proofs` | The own checks (scan shift and capture, reset from an unknown state, Vt mix, clock trees, proofs), and each on its bad input |
| `tb/run_bench.sh`, `make bench`, `make model` | The bench's twelve runs (Verilator, with the output-queue depth check; or the simulator), the Murphi protocol models |
| `make equiv`, `make triage`, `make picture` | Equivalence of the placed netlist, worst paths by unit, layout and congestion pictures |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, OpenROAD-flow-scripts with ASAP7, Verilator, Yosys,
OpenROAD, OpenSTA and KLayout, and the sign-off command `signoff`, whose
verdict is the project's sign-off. Tools of the tl1 flow, in `tools/`, says
which tool runs each step. `build/` may be a link to a folder elsewhere.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL (frozen at 42d8d57) and behavioural models of the two macros |
| `tb/` | The self-checking testbench and its run script |
| `model/` | The Python reference model, the case generator and the Murphi models |
| `tests/` | Generated cases, the bad inputs of the own checks, planted faults, proofs |
| `flow/` | Flow settings, constraints by mode, hooks, floorplan, clock, scan, views and triage scripts |
| `signoff/` | The sign-off configuration, the locked limits, the own checks' scripts (a pending list when an item is open) |
| `doc/` | Specification, interface, integration notes, design review, release notes, protocol models, pin order, bump map, pictures |
| `runs/` | The table of runs, the recorded figures and a record of each run that decided something |
| `tools/` | The make include and scripts that name the synthesis, place-and-route, simulation and equivalence tools, with their notes |
