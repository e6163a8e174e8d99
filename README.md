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

The layout of commit d14c6be as placement density, without wires (`make
picture` on its build): the reorder macros in a row over the texel pins on the
south edge, the banks in the north-east, the register port and test pins on
the west edge.

## Release

Release 1.1 (commit 6e3e91d) was signed off (run record r33). The head holds
release 1.2, commit **d14c6be**: RTL mended so that `rst_n` reaches `reg_clk`
and `tck` through reset synchronizers of its own, with tests for the register
accesses and BIST status captures that a core reset cuts, bridge assertions for
fast masters and scan mode, and a new layout (hold repair on the routed wires,
a driver for every `scan_out`, the frozen outline). It is **not signed off**:
its record run from a clean clone (r34) ended **SIGNOFF FAIL** (27 passed;
failed: `gatesim`, `faults`), and the own clock-tree check fails. The
Adamant-TL1 Release Notes give the releases; `runs/` holds a record of every
run that decided something.

## Targets

From the record run r34 of commit d14c6be (the sign-off command's figures).

| Target | Specification | Measured |
|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | `clk` 1.0 GHz, slack at least 0 | met in every mode (slack check 72 of 72) |
| Hold at FF, TT, SS, 8 ps uncertainty | slack at least 0 | met (slack check 72 of 72) |
| Performance goals (hits, fills, latency, cold fills) | as in release 1.1 | goals check 7 of 7 |
| Size, outline | at most 94,000 cells; die 276.912 x 187.920 um | 77,512 cells synthesized; die as frozen, 46.00% |
| Routing, DRC, LVS, IR, crossings, equivalence | clean | pass |
| Gate-level bench | every run on both netlists | **fails**: final netlist, run `core_reset` |
| `clk` skew, extracted (own) | at most 40 ps | **42.7 ps** SS |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | pass; other draw `--seed 2` leaves mutants 23 and 100 |

## Open

Each stands in `signoff/pending` or in the release notes (part A.4):

- **Gate-level bench.** On the final netlist, from every start, the run `core_reset` sees `reg_ack` rise 62.5 ns after `rst_n` fell while it is still low (cycle 24653). The RTL and the synthesized netlist pass. Not yet diagnosed.
- **Clock skew.** `clk` skew 42.7 ps at SS against the flow's own bound of 40 (release 1.1: 38.3). The sign-off command's `faults` check fails because its clean copy runs that check.
- **BIST status window.** A capture within 2 ns of the fall of `rst_n` is not ordered against the clearing of the fail flags; the tester takes done from two agreeing captures (design review RC-1).
- **Mutant 23 of `--seed 2`** (first stage of the `reg_clk` reset copy without its reset) survives; it is reasoned unobservable under the reset rule, not proved.
- **Not run on this head:** the `--release` run and `make views` (the model margins were measured on release 1.1's layout).
- The estimates and sampled checks of release 1.1 stand (typical-only macro views, DRC on sampled windows, capture on random states).

## Build and test

The test command, which CI runs through `.ci/run` (it installs what it uses
and checks the tools), is

    make ci

It runs, in two branches of at most ten threads, the sign-off command's lock,
design, bench, coverage and mutation checks, the proofs of `make proofs`, and
synthesis to global placement with the flow's own check, the early sign-off of
the constraints, the equivalence of the placed netlist and the floorplan and
scan check. From a clean clone of 8b6b554 with an empty build folder and an
empty HOME, `.ci/run` passed in 548 s on the 15-core machine (run record r34).
Each step's log is in `build/ci`.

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
| `rtl/` | SystemVerilog RTL and behavioural models of the two macros |
| `tb/` | The self-checking testbench and its run script |
| `model/` | The Python reference model, the case generator and the Murphi models |
| `tests/` | Generated cases, the bad inputs of the own checks, planted faults, proofs |
| `flow/` | Flow settings, constraints by mode, hooks, floorplan, clock, scan, views and triage scripts |
| `signoff/` | The sign-off configuration, the locked limits, the own checks' scripts (a pending list when an item is open) |
| `doc/` | Specification, interface, integration notes, design review, release notes, protocol models, pin order, bump map, pictures |
| `runs/` | The table of runs, the recorded figures and a record of each run that decided something |
| `tools/` | The make include and scripts that name the synthesis, place-and-route, simulation and equivalence tools, with their notes |
