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

![routed layout of the small slot](runs/gyor_ipu_small_routed.png)

**Sign-off status: SIGNOFF PASS at all three levels, release 1.7 (revision
2), commit 2772e19.** The block comes from one RTL and one flow in three
levels: `gyor_ipu` at 1.1 GHz, the product that the requirements describe,
`gyor_ipu_1200` at 1.2 GHz (0.833 ns) for nodes whose link lanes run at
38.4 Gb/s, and `gyor_ipu_small`, the 1.1 GHz block in the smaller slot of a
node derivative that places twelve copies in at most 24,500 um2 each.
Release 1.7 is revision 2 with STATUS.HOME_DONE held from the end of the
home load until the next START, and all three levels are laid out again
from it: both grades in release 1.2's slot, the small slot in its frozen
outline of 197.856 x 123.660 um (24,466.9 um2). Both grades' abstracts
equal release 1.2's slot digest (own checks `slot_release`,
`slot_release_1200`, `slot_equal`), and the small slot's its own
(`slot_small`). Run 38 ran `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of 2772e19 with an empty build folder: the sign-off command
passed every check of `gyor_ipu`, `gyor_ipu_1200` and `gyor_ipu_small`
under the release bars, the record among them (`runs/38_release.rst`). The
own checks passed 20 of 20 at each level, and the slot checks 6 of 6.
`signoff/pending` is empty. The picture above is the small slot's routed
layout; `runs/gyor_ipu_routed.png` and `runs/gyor_ipu_1200_routed.png` are
the grades'.

Each layout holds spare cells, in groups of 15 with their two tie cells, so
that a later fix of a few gates and a flop or two can be made in the metal
and via layers alone. The spare stage places the groups within 10 um of the
control logic (the register block and bridge, the sweep controller, the
ingest, the compaction and the pair output) and within 35 um of every other
register, and the own check `spares_final` holds every type of spare within
15 um of each control register and 40 um of every register (sections
Revision 1 and Revision 2 of `doc/spec.rst`). The metal-only ECO stage,
which last ran at commit 32acd8b (release 1.5), stays in the flow for the
next such change and runs only for a level that names an ECO.

Releases are named by commit, since a clone carries no tags:

| Release | Commit | What it is |
|---|---|---|
| 1.7 | 2772e19 | revision 2 with STATUS.HOME_DONE held until the next START, all three levels laid out again in their slots |
| 1.6 | c4b9ee7 | revision 2: ECO 2 in the RTL, both grades laid out again in the same slot, and the small slot `gyor_ipu_small` |
| 1.5 | 32acd8b | ECO 2 on release 1.4's layouts of both grades, metal and via layers only: STATUS bit 7 PAIR_WAITED, REVISION 2 |
| 1.4 | ab69bae | revision 1: ECO 1 in the RTL, both grades laid out again with spare cells, in the same slot |
| 1.3 | d1849be | ECO 1 on release 1.2's layouts of both grades: ERRORS write-one-to-clear, REVISION at 0x02C |
| 1.2 | c269941 | the 1.2 GHz grade beside the 1.1 GHz grade, in the same slot |
| 1.1 | 707deee | workload power at 33.4 mW, the memories clocked only when accessed |
| 1.0 | ca75fb0 | the first signed-off release |

To build a release, check out its commit in a fresh clone (`git checkout
32acd8b`, for example) and run `make signoff`. From release 1.6 on this
builds both grades and the small slot; at releases 1.3 and 1.5 it also
builds each grade's ECO level. `make GRADE=1200 ...` selects the 1.2 GHz
grade and `make SLOT=small ...` the small slot for any single target.
`doc/release.rst` gives what changed between releases.

## Targets and results

Release 1.7's figures are those of run 37, the sign-off runs with
`--record` and the own checks on the layouts that run 38, the release run,
built again from a clean checkout byte for byte. The figures in brackets
are release 1.6's (run 35). Power, IR drop and every timing figure through
the SRAM macros rest on the macros' typical-only views and are estimates.
Where a limit names the compute period, the 1.2 GHz grade is held to
0.833 ns. The small slot is held to every limit of the 1.1 GHz grade and to
its own die area.

| Target | Limit | 1.1 GHz, `gyor_ipu` | 1.2 GHz, `gyor_ipu_1200` | small slot, `gyor_ipu_small` | Source |
|---|---|---|---|---|---|
| Compute clock, setup | the period (909 or 833 ps) at SS with 5% OCV and 27 ps uncertainty | +25.2 ps worst slack, an input budget; +33.2 ps internal (+42.4) | +39.8 ps (+28.6) | +38.8 ps (+35.3) | sign-off, hand-off notes |
| Pointer loop | one cycle, no timing exception, no hold buffer on a loop path | +144.9 ps at SS, no hold buffer on a loop path (+145.8, none) | +148.0 ps, none (+126.2, none) | +148.6 ps, none (+155.9, none) | own check `pointer_loop` |
| Hold | at FF with 8 ps uncertainty | +14.0 ps worst slack (+14.8) | +12.6 ps (+14.5) | +14.7 ps (+13.6) | sign-off |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | met | met | sign-off |
| Scan shift mode | 100 MHz, full scan, every functional flop on a chain | met; 8 chains (six of 2,243 flops, 2,239 and 80 on `hclk`), every memory clocked on every shift edge; the spare flops off the chains | the same | the same | sign-off, scan shift check, floorplan check |
| Throughput | at least 24 of 32 tests per cycle | 43.95 tests per cycle (10,916 cycles on the workload) | 43.95, 9% more tests per second | 43.95 | bench `test=workload` |
| Size | about 50,000 placed cells plus seven SRAM macros | 58,065 placed, 1,088 of them spare cells with their tie cells; 49,304 at synthesis | 57,710, 986 spares; 50,150 | 57,242, 1,054 spares; 49,304 | sign-off, 6_eco report, spare check |
| Spare cells | a spare of each type within 15 um of every control register and 40 um of every register | 12.3 and 36.5 um at most, 64 groups | 11.7 and 35.9 um, 58 groups | 12.2 and 36.7 um, 62 groups | own check `spares_final` |
| Outline | 1.6:1, long side east-west, frozen; die area at most 28,006 um2 for the grades, 24,500 um2 for the small slot | 211.68 x 132.30 um, 53.05% at the start of placement | the same outline, 53.28% | 197.856 x 123.660 um (24,466.9 um2), 60.95% | sign-off goal, floorplan check |
| Slot | both grades in release 1.2's slot; the small slot frozen | equal to release 1.2's slot digest | equal, and equal to the 1.1 GHz grade's | equal to its own digest | own checks `slot_release`, `slot_release_1200`, `slot_equal`, `slot_small` |
| Clock insertion and skew | 350 ps, 80 ps, over every sink with the memory clock pins | 306.8 and 65.4 ps at SS, 219.7 and 49.9 ps at FF (315.7 and 75.8 at SS) | 298.2 and 61.8 ps, 207.6 and 43.2 ps (310.9 and 70.2) | 300.9 and 64.2 ps, 203.5 and 42.7 ps (288.9 and 58.0) | own clock check |
| Vt mix | SLVT at most 25% | 8.8% of placed cells (7.9%) | 13.8% (9.0%) | 8.2% (8.3%) | Vt-mix check |
| Static IR drop | 2% per rail, shared with the node grid | 0.91%, 6.39 mV (1.01%) | 1.22%, 8.53 mV (1.12%) | 0.78%, 5.47 mV (0.90%) | sign-off |
| Power on the workload | the block's own at most 42.0 mW at TT | 33.85 mW; sign-off reports 54.85 mW, goal at most 63.0 (54.75) | 37.22 mW; 58.22 mW (57.69) | 33.57 mW; 54.57 mW (54.69) | sign-off |
| Layers | signals M1 to M7, M8 and M9 power | met | met | met | sign-off routing, floorplan check |
| Bench quality | 90% lines and branches, 85% and 70% mutants | 99.4% lines, 99.6% branches, 28 of 30 and 17 of 20 mutants (29 of 30, 17 of 20) | the same RTL and bench, the same | the same | sign-off |

The sign-off run reports power as the block's own plus 3 mW for each of the
seven memories. Two mutants survive the sign-off bench besides the three
that the specification argues no port can show: the lane clear of shell
reads and the inverted test enable of a memory's clock gate. The own checks
`shell_reads` and `memory_clocks` catch them. The spare cells serve no
function until a metal-only change takes them: they are tied, with open
outputs. The design is one flat level, so flat timing across a hierarchy
does not apply.

## Hand-off views

`make handoff` builds the views from the routed database into
`build/handoff/` (`build/handoff_1200/` with `GRADE=1200`,
`build/handoff_small/` with `SLOT=small`). Every level's views carry the
macro name `gyor_ipu` and the same file names, so a node takes all of them
from one level's folder. The stage then loads each view as the node top
would, in KLayout and OpenSTA with no part of the sign-off installation.
`README.txt` beside the views says what was read and what was not, and
after the level's sign-off run `make records` adds the worst internal setup
on the views' own parasitics and on sign-off's extraction, with the paths
that explain a gap above 10 ps.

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
shared RTL and the bench again at 0.833 ns, and for each grade and the small
slot the flow through global placement and the spare stage with its own
checks and an equivalence proof of the netlist with the spares against the
RTL, early sign-off on the placed design, and the project's own floorplan,
spare, Vt-mix, reset, shell-read and memory-clock checks. `.ci/run` installs
what it needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | the checks above, from a clean checkout; 4 min 37 s on 3647071 with the machine to itself, three levels (10 min 0 s on 2772e19 with a sign-off run beside it) |
| `make flow` | synthesis, floorplan, placement with the spare stage, the clock tree and the equivalence proof |
| `make layout` | every stage to the routed database, the final netlist and the GDS |
| `make handoff` | the hand-off views, loaded once as the node top would |
| `make signoff` | for both grades and the small slot: every stage to GDS and the hand-off views side by side, the whole sign-off run of each level in turn, with each level's own checks, path records and picture in a make of their own beside the next one's sign-off, and the slot checks; `SIGNOFF_FLAGS=--release` applies the release bars (67 min 44 s for the three levels in run 38, with CI beside it for 10 minutes) |
| `make signoff-grade GRADE=1200` | the same for one grade, without the slot check |
| `make records` | the worst paths of each mode, the pointer loop, the cell origins and the hand-off setup gap, from the last sign-off run's parasitics; at a metal-only ECO level also the delay that the fix added at the pins it moved and the picture of the ECO |
| `python3 tests/cases/make_cases.py` | regenerates the bench's vector files from the model |

`GRADE=1200` selects the 1.2 GHz grade and `SLOT=small` the small slot for
any target (the 1.1 GHz grade in the product slot is the default). Each
layout stage saves its database under `build/flow/` (`build/flow_1200/`,
`build/flow_small/`) and runs again only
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
| `eco/` | `eco2/`: the record of ECO 2 on release 1.4, which runs at commit 32acd8b (release 1.5) and whose change is in the RTL from release 1.6 on; `eco1/`: the record of ECO 1 on release 1.2, which runs at commit d1849be (release 1.3) and is in the RTL from release 1.4 on; no level builds either, and neither is part of CI |
| `flow/` | settings of the product slot and the small slot (`slot_small.mk`), the frozen pin tables, floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO and hand-off scripts |
| `tools/` | tool-specific make rules and scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, release notes |
| `runs/` | run records, the sign-off figures and the layout pictures |
