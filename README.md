# Adamant-TL1

Adamant-TL1 is the texture L1 cache and texel reorder buffer of one texture
processor in a console GPU. It takes one bilinear quad a cycle from the
texture address block, looks up both of its 256-byte lines in a 64-entry fully
associative tag array, reads its sixteen texels from four 4 KB banks through a
16-lane crossbar into a 128-slot reorder buffer, and hands the quads to the
filter block in request order, while up to sixteen lines come from L2 in eight
256-bit beats each. It is built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) as one flat level, `tl1`, with twelve SRAM macros and 77,512
synthesized cells.

![Final layout](doc/layout.png)

The layout of release 1.2 (commit 5c505d0) as placement density, without
wires (`make picture` on its build): the reorder macros in a row over the
texel pins on the south edge, the banks in the north-east, the register port
and test pins on the west edge.

## Release

Release 1.2, commit **5c505d0**, is signed off: its release run from a clean
clone ended **SIGNOFF PASS** (run record r35). Release 1.1 (commit 6e3e91d,
r33) was the one before. Release 1.2 holds RTL mended so
that `rst_n` reaches `reg_clk` and `tck` through reset synchronizers of its
own, with tests for the register accesses and BIST status captures that a core
reset cuts, bridge assertions for fast masters and scan mode, a bench that
ignores the register port in scan mode as the interface specification says,
and a new layout whose clock leaf drivers are sized after the tree (run
records r34, r35). Its record run from a clean clone of 46a98c9 (r35) passed
every item but two stale pending rows, which the sign-off command fails
(`SIGNOFF FAIL`, 27 passed; gatesim and faults each asked for its row to be
removed); 5c505d0 removes them and adds the recorded figures. Its release run,
`make signoff SIGNOFF_ARGS=--release` from a clean clone with an empty build
folder, rebuilt the same final DEF and netlist byte for byte and ended
`SIGNOFF PASS tl1: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`, the record check passing 26 of 26. The
Adamant-TL1 Release Notes give the releases; `runs/` holds a record of every
run that decided something.

After the release, with the RTL, constraints and layout flow unchanged (run
record r36): on a new machine with an empty build folder, `make final`
rebuilt the final DEF, netlist and GDS, and after the tools' make include
changed it rebuilt the same files byte for byte (their sha256 are in r36); `make signoff` on that build ended
`SIGNOFF PASS` (30 passed, the record check 26 of 26 against r35's figures)
and its own checks passed. The hand-off timing models are now written with
each input of a gate timed alone, as the block's flat timing does, and
`make views` passes at SS, TT and FF; mutant 23 of `--seed 2` is proved
unobservable by `make proofs`; the reset-rule proof's port step ends in
seconds where it had run out of time in CI. Build the views from the head,
which holds the layout of release 1.2.

## Targets

From the record run r35 of commit 46a98c9, whose layout 5c505d0 keeps (the
sign-off command's figures, and the own checks of `make checks`).

| Target | Specification | Measured |
|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | `clk` 1.0 GHz, slack at least 0 | +64.6 ps; met in every mode (slack check 72 of 72) |
| Hold at FF, TT, SS, 8 ps uncertainty | slack at least 0 | +5.6 ps (slack check 72 of 72) |
| Performance goals (hits, fills, latency, cold fills) | as in release 1.1 | goals check 7 of 7 |
| Size, outline | at most 94,000 cells; die 276.912 x 187.920 um | 77,512 cells synthesized; die as frozen, 46.00% |
| Routing, DRC, LVS, IR, crossings, equivalence | clean | pass |
| Gate-level bench | every run on both netlists | pass, 24 of 24 (release run) |
| `clk` skew, extracted (own) | at most 40 ps | 32.5 ps SS, 26.9 TT, 26.8 FF |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | pass; other draws leave mutants 23 and 100 (`--seed 2`) and 100 (`--seed 3`), each proved unobservable by `make proofs` |
| Hand-off timing models (own) | within 2 ps easier and 10 ps harder than the block | pass at SS, TT and FF with margins of at most 6.6 ps (r36) |

## Open

- **BIST status window.** A capture within 2 ns of the fall of `rst_n` is not ordered against the clearing of the fail flags; the tester takes done from two agreeing captures (design review RC-1).
- The proof of mutant 23 covers RTL with ideal clock edges under the reset, clock and mode rules; in scan shift its clock rule rests on the chip's test clock controller driving `clk` and `reg_clk` at one rate.
- The estimates and sampled checks of release 1.1 stand (typical-only macro views, DRC on sampled windows, capture on random states).

## Build and test

The test command, which CI runs through `.ci/run` (it installs what it uses
and checks the tools), is

    make ci

It runs, in two branches of at most ten threads, the sign-off command's lock,
design, bench, coverage and mutation checks, the proofs of `make proofs`, and
synthesis to global placement with the flow's own check, the early sign-off of
the constraints, the equivalence of the placed netlist and the floorplan and
scan check. From a clean clone of e8495a7 with an empty build folder and an
empty HOME, `.ci/run` passed in 639 s on the 15-core machine (run record r36).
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
