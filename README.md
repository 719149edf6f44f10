# Gyor-IPU

`gyor_ipu` is the import and pair unit of the molecular-dynamics node ASIC,
delivered as one flat ASAP7 hard macro at 1.1 GHz, and at 1.2 GHz in a faster
speed grade. Twelve copies sit on each
node, one for each slab of the home box. A unit takes the shell atoms that the
neighbour nodes export over a 128-bit credit link, converts them to our box
frame and stores them in four shell banks, holds 512 home atoms in two home
banks, and streams the shell atoms past a comparator array of 12 rows of four
cells. Each cell runs the Manhattan ownership rule and a conservative cutoff
test. The pairs that this node owns leave on the east edge as 64-bit credit
words of two pairs each. Registers are reached over AHB-Lite on a 400 MHz
fabric clock.

![routed layout](runs/gyor_ipu_routed.png)

**Sign-off status: SIGNOFF PASS at all four levels, release 1.3 (commit
d1849be): ECO 1 on release 1.2's layouts at both speed grades, and release
1.2 (commit c269941), its start.** The block
comes in two grades from one RTL and one flow: `gyor_ipu` at 1.1 GHz, the
product that the requirements describe, and `gyor_ipu_1200` at 1.2 GHz
(0.833 ns) for nodes whose link lanes run at 38.4 Gb/s. Both fit the same
slot: the outline, the pin places, the ports and the M9 supply pins are
equal, as the own check `slot_equal` finds by comparing the two LEF
abstracts. Run 24 ran `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of d1849be with an empty build folder. It rebuilt release 1.2's
routed layouts of both grades byte for byte (run 20's DEFs), built the ECO 1
layouts from them byte for byte as run 23 had, and wrote and loaded every
level's hand-off views. The sign-off command passed every check of
`gyor_ipu`, `gyor_ipu_1200`, `gyor_ipu_eco1` and `gyor_ipu_1200_eco1` under
the release bars, the record and, at the ECO levels, the frozen start among
them, and the project's own checks passed 14 of 14 at each level and all
four slot checks (`runs/24_release.rst`). Nothing stands open in
`signoff/pending`. The picture above is the 1.1 GHz grade's routed layout
of release 1.2; `runs/gyor_ipu_1200_routed.png` is the 1.2 GHz grade's, and
`runs/gyor_ipu_eco1_routed.png` and `runs/gyor_ipu_1200_eco1_routed.png`
are the ECO layouts.

ECO 1 makes ERRORS write-one-to-clear and adds a REVISION register at 0x02C
(revision 1 of the register map in `doc/interface.rst`). It is made as a
functional ECO on the frozen routed databases of release 1.2, whose RTL is
locked: patches in `eco/eco1/` apply to a copy of the RTL and bench, and
`make ECO=eco1` builds the levels `gyor_ipu_eco1` and `gyor_ipu_1200_eco1`
(section ECO 1 of `doc/spec.rst`). No start cell moved, and each ECO
abstract is its release's byte for byte. The hand-off views of release 1.3
are the ECO levels', in `build/handoff_eco1/` and `build/handoff_1200_eco1/`.

Releases are named by commit, since a clone carries no tags:

| Release | Commit | What it is |
|---|---|---|
| 1.3 | d1849be | ECO 1 on release 1.2's layouts of both grades: ERRORS write-one-to-clear, REVISION at 0x02C |
| 1.2 | c269941 | the 1.2 GHz grade beside the 1.1 GHz grade, in the same slot |
| 1.1 | 707deee | workload power at 33.4 mW, the memories clocked only when accessed |
| 1.0 | ca75fb0 | the first signed-off release |

To build a release, check out its commit in a fresh clone (`git checkout
d1849be`, for example) and run `make signoff`. From release 1.2 on this
builds both grades, from release 1.3 on also each grade's ECO level, and
`make GRADE=1200 ...` and `make ECO=eco1 ...` select a grade and the ECO for
any single target. `doc/release.rst` gives what changed between releases.

## Targets and results

Figures come from run 20's sign-off runs and own checks, and from the path
records of `make records` on their parasitics. Runs 21 and 24 rebuilt the
same layouts and gave the same figures. Power, IR drop and every
timing figure through the SRAM macros rest on the macros' typical-only views
and are estimates. Where a limit names the compute period, the 1.2 GHz grade
is held to 0.833 ns.

| Target | Limit | 1.1 GHz, `gyor_ipu` | 1.2 GHz, `gyor_ipu_1200` | Source |
|---|---|---|---|---|
| Compute clock, setup | the period (909 or 833 ps) at SS with 5% OCV and 27 ps uncertainty | +31.9 ps worst slack | +30.5 ps worst slack | sign-off |
| Pointer loop | one cycle, no timing exception | one cycle, +161.3 ps at SS, no hold buffer on a loop path | one cycle, +157.5 ps at SS, no hold buffer on a loop path | own check `pointer_loop`, path report |
| Hold | at FF with 8 ps uncertainty | +13.5 ps worst slack | +14.1 ps worst slack | sign-off |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | met, crossings bounded and listed | sign-off |
| Scan shift mode | 100 MHz, full scan, every flop on a chain | met; 8 chains, every memory clocked on every shift edge | met; 8 chains, every memory clocked on every shift edge | sign-off, scan shift check |
| Throughput | at least 24 of 32 tests per cycle | 43.95 tests per cycle (10,916 cycles on the workload) | 43.95 tests per cycle, 9% more tests per second | bench `test=workload` |
| Size | about 50,000 placed cells plus seven SRAM macros | 49,221 cells at synthesis, 56,683 placed | 50,572 at synthesis, 57,341 placed | sign-off, cell origins |
| Outline | 1.6:1, long side east-west, 53% at the start, frozen | 211.68 x 132.30 um, 53.01% at the start of placement | the same outline, 53.32% | sign-off goal, floorplan check |
| Clock insertion and skew | 350 ps, 80 ps, over every sink with the memory clock pins | 300.4 and 70.3 ps at SS, 207.0 and 52.2 ps at FF | 298.0 and 58.1 ps at SS, 201.3 and 37.1 ps at FF | clock check |
| Vt mix | SLVT at most 25% | 8.3% of placed cells | 10.2% | Vt-mix check |
| Static IR drop | 2% per rail, shared with the node grid | 1.19% (8.4 mV) | 1.50% (10.5 mV) | sign-off |
| Power on the workload | the block's own at most 42.0 mW at TT | 33.33 mW; sign-off reports 54.33 mW (goal at most 63.0) | 36.81 mW; sign-off reports 57.81 mW | sign-off, power breakdown |
| Layers | signals M1 to M7, M8 and M9 power | met | met | sign-off routing, floorplan check |
| Bench quality | 90% lines and branches, 85% and 70% mutants | 99.4% lines, 99.6% branches, 28 of 30 and 17 of 20 mutants | the same RTL and bench | sign-off |

The sign-off run reports power as the block's own plus 3 mW for each of the
seven memories. The 1.2 GHz grade draws 10% more on the same workload,
since it runs it at a 9% higher clock, with 1,351 more cells at synthesis
and 658 more placed, and of its
36.81 mW the memories draw 11.64 mW (10.67 mW at 1.1 GHz).

Against release 1.1, setup at 1.1 GHz rose from +21.2 to +31.9 ps, since the
pair output's credit count and the ingest's occupancy are now formed for both
values of their late input, and the pointer loop no longer runs through a hold
buffer: its registers are clocked from one leaf, with the clock gates that feed
them on the same branch. Two mutants survive the sign-off bench besides the
three that the specification argues no port can show: the lane clear of
shell reads and the inverted test enable of a memory's clock gate. The own
checks `shell_reads` and `memory_clocks` catch them. The design is one flat
level, so flat timing across a hierarchy does not apply.

### Release 1.3, ECO 1

Figures come from run 23's sign-off runs and own checks of the ECO levels,
and run 24, the release run, gave the same figures from the same layouts.
Every release 1.2 target above binds them too, at their grade.

| Target | Limit | 1.1 GHz, `gyor_ipu_eco1` | 1.2 GHz, `gyor_ipu_1200_eco1` | Source |
|---|---|---|---|---|
| Compute clock, setup | the period at SS | +31.9 ps worst slack | +30.5 ps worst slack | sign-off |
| Hold | at FF | +13.5 ps | +14.1 ps | sign-off |
| Pointer loop | one cycle, no exception, no hold buffer on a loop path | +161.1 ps, 0 hold buffers | +157.3 ps, 0 hold buffers | own check `pointer_loop` |
| Clock insertion and skew | 350 ps, 80 ps over every sink | 300.8 and 70.7 ps at SS, 207.0 and 52.3 ps at FF | 298.6 and 58.3 ps at SS, 201.8 and 37.2 ps at FF | clock check |
| Vt mix, IR drop | SLVT at most 25%, 2% per rail | 8.4%, 1.20% | 10.3%, 1.50% | own check, sign-off |
| Power on the workload | own at most 42.0 mW | 33.34 mW; sign-off 54.34 mW | 36.82 mW; sign-off 57.82 mW | sign-off |
| Throughput, bench quality | 24 tests per cycle; 90% lines and branches, 85% and 70% mutants | 43.95; 99.4% and 99.6%, 28 of 30 and 17 of 20 | the same | sign-off |
| Frozen start | ports, pins, pin order, outline, clock tree, placement of release 1.2 | unchanged; 408 swept cells let through | unchanged; 436 swept cells let through | sign-off frozen |
| ECO bounds | no start cell moved; added and removed within the changed cones | 0 moved, 545 added (at most 647), 408 removed (at most 824), 0 resized, 1,815 nets rerouted | 0 moved, 562 added (at most 637), 436 removed (at most 823), 0 resized, 2,203 nets rerouted | sign-off goals |
| Slot | the release's abstract | equal, byte for byte | equal, byte for byte | own checks `slot_equal_eco1`, `slot_equal_1200_eco1` |
| Own checks | scan shift, reset, clocks, memory clocks, shell reads, floorplan, Vt, hand-off load | 14 of 14 | 14 of 14 | own checks |

## Hand-off views

`make handoff` builds the views from the routed database into
`build/handoff/` (`build/handoff_1200/` with `GRADE=1200`). Both grades'
views carry the macro name `gyor_ipu` and the same file names, so the node
top takes either grade for the same instance. The stage then loads each
view as the node top would, in KLayout and OpenSTA with no part of the
sign-off installation. `README.txt` beside the views says what was read and
what was not.

| View | File |
|---|---|
| layout, memories as empty cells | `gyor_ipu.gds` |
| abstract: outline, pins, obstructions on M1 to M8, VDD and VSS on M9 | `gyor_ipu.lef` |
| final netlist, the one that passed LVS and equivalence | `gyor_ipu.v` |
| timing at SS, FF and TT, with the clock insertion in the arcs | `gyor_ipu_WC.lib`, `gyor_ipu_BC.lib`, `gyor_ipu_TC.lib` |
| parasitics per corner | `gyor_ipu_WC.spef`, `gyor_ipu_BC.spef`, `gyor_ipu_TC.spef` |
| constraints per mode, standing alone | `gyor_ipu_func.sdc`, `gyor_ipu_shift.sdc` |

The integration notes (`doc/integration.rst`) give pins, clocks, resets,
port budgets, scan chains, power and the placement rules for the twelve
copies. The release notes are in `doc/release.rst`.

## Using the repository

The test command is `make ci`. It runs the model's unit tests, the sign-off
command's lock, design, bench, mutation and coverage checks once on the
shared RTL and the bench again at 0.833 ns, ECO 1's patches and the lock,
design and bench checks of `gyor_ipu_eco1` on the patched copy, and for each grade the flow
through global placement with its own checks and an equivalence proof of
that netlist against the RTL, early sign-off on the placed design, and the
project's own floorplan, Vt-mix, reset, shell-read and memory-clock checks. `.ci/run` installs what it
needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | the checks above, from a clean checkout; 8 min 50 s on ed04e62 with the machine to itself, 9 min 23 s when d1849be landed (25 min 50 s on release 1.2's commit beside a sign-off run) |
| `make flow` | synthesis, floorplan, placement, the clock tree and the equivalence proof |
| `make layout` | every stage to the routed database, the final netlist and the GDS |
| `make handoff` | the hand-off views, loaded once as the node top would |
| `make signoff` | for both grades and both ECO levels: every stage to GDS and the hand-off views, the whole sign-off run of each level in turn with each level's own checks, path records and routed picture beside the next one's sign-off, and the slot checks; `SIGNOFF_FLAGS=--release` applies the release bars (2 h 55 min in run 24) |
| `make ECO=eco1 layout handoff` | ECO 1 at the grade: the patched copy, its synthesis, the ECO stage on the grade's release database, the repair round, GDS and hand-off views under `build/eco1/` and `build/handoff_eco1/` |
| `make signoff-grade GRADE=1200` | the same for one grade, without the slot check |
| `make records` | the worst paths of each mode, the pointer loop and the cell origins, from the last sign-off run's parasitics |
| `python3 tests/cases/make_cases.py` | regenerates the bench's vector files from the model |

`GRADE=1200` selects the 1.2 GHz grade for any target (1100 is the
default). Each layout stage saves its database under `build/flow/`
(`build/flow_1200/`) and runs again only
when the content of its inputs changes. `build/` may be a link to a folder
elsewhere.

Tools that the project needs: the sign-off command `signoff`, OpenROAD and
OpenSTA, KLayout, Verilator, Python 3 with pytest, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` has the macro and clock-gate models for simulation |
| `tb/` | the self-checking top-level testbench, and the shell-bank probe of the own read check |
| `model/` | the Python reference model and workload generator |
| `tests/` | model unit tests, and in `tests/cases/` the bench's vectors and bad inputs for the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `eco/` | functional ECOs of the frozen release: `eco/eco1/` holds the RTL and bench patches, the bench's run list and the swept cells that each grade's frozen placement lets through |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `tools/` | tool-specific make rules and scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, release notes |
| `runs/` | run records, the sign-off figures and the layout pictures |
