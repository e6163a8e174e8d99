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
macros and 77,445 cells.

![Layout after detailed routing](doc/layout.png)

The picture shows the routed block of commit d09aba4 without its M8 and M9
supply straps. Signal wires on M6 and M7 cover most of it, the reorder macros
among them in a row over the texel pins on the south edge. The banks stand in
the north-east, and the register port and test pins on the west edge.

## Status

The block has been taken from the frozen RTL to a routed, filled GDS at full
size, and `make signoff` from a clean checkout of commit d09aba4 (record r13
under `runs/`) ends **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt,
levels, faults and record not applicable). The make itself ends with an error,
because the project's own clock-tree check fails (below). The RTL is frozen at
42d8d57 with the outline fixed.

Closed:
- case 1 of the second review (Adamant-TL1 Design Review, row R2-1): waiting
  quads are parked by reorder slot and the miss queue is counted in lines. The
  cold 1:1 texture fills a line every 18.62 cycles (69.5 before) against the
  banks' bound of 20, and a cold 2:1 minified texture one every 8.00 cycles,
  at an L2 latency of 100 (bench run test=fills);
- every check of the sign-off command on the final layout, in the functional,
  scan-shift and BIST modes at SS, TT and FF: the bench and its gate-level runs,
  coverage, mutants, size, equivalence and the RTL match, structure, crossings,
  placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
  parasitics, slack, clocks, electrical, constraints, exceptions and the goals;
- RTL freeze, coverage in CI (`make ci` passed through `.ci/run` with an empty
  HOME on a clean clone of c716ca9 in 34 minutes), and the whole sign-off run
  by `make signoff` from a clean checkout;
- the project's own checks of scan shift through all sixteen chains (26,385
  flops), reset from an unknown state, and the Vt mix;
- the hand-off views of the final layout, built by the steps of `make views`
  in the clean checkout after its run: GDS, LEF abstract (276.912 x 187.920 um,
  1,127 pins), Liberty at the slow, typical and fast corners (one session a
  corner), netlist, SPEF, SDC by mode, pin order, bump map and the IR report
  (1.556% VDD, 1.885% VSS at 1.25 times peak), each read back once.

Open (the first as the project's own row in `signoff/pending`, the rest as
weaknesses):
- the project's clock-tree check fails: `clk` has 54.9 ps of skew over its
  26,255 registers with extracted parasitics, against the tree's own bound of
  40 ps (36.2 ps on the earlier, smaller layout). The tree builder reports
  24 ps and expects routing to add about 25. The earliest registers are a tag
  line's (338 ps) and the latest the wait store's, 126 behind each clock gate
  (393 ps). The sign-off command's clock checks, which hold the port registers
  to their window, pass. Two trials (a bound of 20 ps, and clock wires
  estimated at M5's resistance) did not lower it;
- global routing ends 1,549 tracks over the derated capacity, on 1,522 gcell
  edges through the centre of the die, all with free tracks; detailed routing
  finishes with no violation;
- one mutant of the output queue survives. It cannot be reached
  (Adamant-TL1 Specification, section 11.4), so no test can catch it; a check
  that the queue never takes a fourth entry stands in the script's bench only,
  because it binds into the RTL;
- the cold 1:1 stream settles at 20 to 22 cycles a line once the reorder
  buffer is full; its average is 18.62 on the bench's twenty lines and 19.61 on
  a sixty-line copy run once outside the cases;
- the block has 77,445 cells against the estimate of 47,000 (ceiling 94,000),
  because of the wait store;
- the pipeline model's rules for the wait store (R10 to R13) were modelled at
  the same time as their RTL, not before it.

## RTL freeze

The RTL is frozen at commit 42d8d57, with `MISS_DEPTH` at 16 lines owed.
Synthesis gives 77,445 cells of 13,231.8 um2 (15,155.3 um2 with the flops as
scan twins) and twelve macros of 7,865.1 um2. At 46% starting utilization and
1.5:1, long side south, the outline is a core of 272.592 x 183.600 um
(50,048 um2) in a die of 276.912 x 187.920 um (52,037 um2), and it stays fixed
from now on. Any later RTL change needs a reason from a report, a review or a
failing test, stated in its commit. The count is 65% over the estimate of
47,000 instances and within the ceiling of 94,000. Nearly all of the growth is
the wait store, whose 16,128 data flops let every one of the 128 reorder slots
hold a quad that waits for L2 (Adamant-TL1 Specification, section 11.10).

## Targets and results

The table gives each target of the specification against the measured figure
and the run that measured it. Runs r12 and r13 are recorded under `runs/`; r13
is the whole sign-off run of commit d09aba4 from a clean checkout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz, slack at least 0 | +37.5 ps (func and mbist), +840.4 ps (shift) | sign-off timing, r13 |
| Hold at FF, TT and SS, 8 ps uncertainty | at least 0 | +7.5 ps (FF), +11.2 ps (TT), +16.1 ps (SS) | sign-off timing, r13 |
| Register port, scan shift and TAP clocks | 100 MHz each | met in every mode | sign-off timing, r13 |
| Sustained conflict-free hits | at least 1000 quads per 1000 cycles | 1000 | bench run test=hits |
| Sustained fills | at most 8 cycles a line | 8.00 | bench run test=fills |
| Hit latency, empty buffer, one to four passes | at most 10 cycles | 10 (7, 8, 9, 10) | bench run test=latency |
| Cold 2:1 minified fill rate (own goal) | at most 8 cycles a line | 8.00 | bench run test=fills |
| Cold 1:1 fill rate (own goal, the banks' bound) | at most 20 cycles a line | 18.62 | bench run test=fills |
| Size | about 47,000 instances, at most 94,000 | 77,445 cells synthesized | sign-off size, r13 |
| SLVT share | at most 25% of instances | 4.84% of the final netlist (94,230 cells) | `make check-vt`, r13 |
| Starting utilization, outline | 46%, 1.5:1, long side south | 46.00%, core 272.592 x 183.600 um | floorplan of r13 |
| Static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the simulated power) | 1.55% VDD, 1.89% VSS (1.24% and 1.51% at the simulated 68.1 mW, an estimate) | sign-off power and ir, r13 |
| Signal layers, DRC, LVS | M1 to M7, M8 and M9 power, clean | as specified, 0 routing violations, DRC and LVS pass | sign-off routing, drc, lvs, r13 |
| Coverage | 90% of lines and branches | 100% of lines, 99.76% of branches | sign-off coverage, r13 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one equivalent mutant survives | sign-off mutants, r13 |
| Equivalence | final netlist equal to the RTL | proved, with the RTL match | sign-off equiv and rtl, r13; `make equiv` on the placed netlist |

Macro timing and the macros' share of power rest on the kit's typical-only
macro views, and are estimates. The design is a single flat level, so flat
timing across a hierarchy does not arise.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow from synthesis through global placement with its own checks,
the equivalence proof of the placed netlist against the RTL, the early sign-off
of the constraints and taps on the placed layout, and the floorplan and scan
check. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | One stage of the flow, each saved as a database, a DEF and a netlist under `build/flow`; a stage reruns when the content of its inputs changes |
| `make bench` | Every testbench run in the simulator |
| `tb/run_bench.sh` | Every testbench run in Verilator, with the output-queue depth check bound into the RTL, which the sign-off command's bench leaves out |
| `make model` | The Murphi models of the L2 messages and the pipeline (needs the Debian package rumur) |
| `make checks`, `make checks-bad` | The project's own checks (scan shift, reset from an unknown state, Vt mix, clock trees), and each of them on a bad input |
| `make signoff` | The flow to GDS, the whole sign-off run and the own checks; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools, OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
Yosys, OpenROAD and KLayout, and the sign-off command `signoff`, whose verdict
is the project's sign-off. `tools/README.rst` says which tool runs each step
and holds everything that names them. `build/` may be a link to a folder
elsewhere, since nothing in it is committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and behavioural models of the two macros |
| `tb/` | The self-checking testbench and its run script |
| `model/` | The Python reference model, the case generator and the Murphi models |
| `tests/cases/` | Generated test inputs and the planted faults of the own checks |
| `flow/` | Flow settings, constraints by mode and the floorplan, pin, macro, grid, bump, IR and scan scripts |
| `signoff/` | The sign-off configuration, the specification's locked limits, the open items and the own checks |
| `doc/` | The specification, interface, integration notes, protocol models, design review, pin order and bump map |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | The make include, synthesis script and notes of the tools in use |
