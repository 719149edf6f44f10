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

![routed layout](runs/gyor_ipu_eco2_routed.png)

**Sign-off status: SIGNOFF PASS at all four levels, release 1.5 (ECO 2 on
revision 1), commit 32acd8b.** The block comes in two grades from one RTL
and one flow: `gyor_ipu` at 1.1 GHz, the product that the requirements
describe, and `gyor_ipu_1200` at 1.2 GHz (0.833 ns) for nodes whose link
lanes run at 38.4 Gb/s. Release 1.5 is ECO 2, made on release 1.4's routed
layouts of both grades in the metal and via layers alone, on spare cells:
STATUS gets bit 7, PAIR_WAITED, and REVISION reads 2 (levels
`gyor_ipu_eco2` and `gyor_ipu_1200_eco2`). Its hand-off views are the ECO
layouts'. Both grades fit the same slot as release 1.2: the outline, the pin
places, the ports and the M9 supply pins are equal, as the own checks
`slot_equal` and `slot_release`, `slot_release_1200`,
`slot_release_eco2`, `slot_release_1200_eco2` find. Run 31 ran `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of 32acd8b with an
empty build folder. The sign-off command passed every check of `gyor_ipu`,
`gyor_ipu_1200`, `gyor_ipu_eco2` and `gyor_ipu_1200_eco2` under the release
bars, the record and the frozen check of each ECO level among them
(`runs/31_release.rst`). The own checks passed 17 of 17 at each grade, 19 of 19 at `gyor_ipu_1200_eco2`, and 18 with one open at `gyor_ipu_eco2`, and all seven slot checks. One item stands open in
`signoff/pending`, a project's own: at 1.1 GHz the free `OAI21x1` spares
that ECO 2 leaves are 15.4 um from one control register, above the
spare plan's 15 um bound. The picture above is the 1.1 GHz grade's routed
ECO 2 layout, release 1.5's; `runs/gyor_ipu_1200_eco2_routed.png` is the
1.2 GHz grade's, and `runs/gyor_ipu_routed.png` and
`runs/gyor_ipu_1200_routed.png` are release 1.4's.
`runs/gyor_ipu_eco2_eco.png` and `runs/gyor_ipu_1200_eco2_eco.png` show
ECO 2 alone: the taken spares in red, the free spares in blue and the
wires of the nets that it routed again.

Revision 1 is the respin of both grades on new base layers. ECO 1 (ERRORS
write-one-to-clear, REVISION at 0x02C) is part of its RTL, and each
layout holds spare cells, in groups of 15 with their two tie cells, so that
a later fix of a few gates and a flop or two can be made in the metal and
via layers alone. The spare stage places the groups within 10 um of the
control logic (the register block and bridge, the sweep controller, the
ingest, the compaction and the pair output) and within 35 um of every other
register, and the own check `spares_final` holds every type of spare within
15 um of each control register and 40 um of every register (section
Revision 1 of `doc/spec.rst`). ECO 2 took 7 spare gates and one spare flop
at 1.1 GHz and 10 gates and one flop at 1.2 GHz, and created, removed,
resized and moved no cell (section ECO 2 of `doc/spec.rst`).

Releases are named by commit, since a clone carries no tags:

| Release | Commit | What it is |
|---|---|---|
| 1.5 | 32acd8b | ECO 2 on release 1.4's layouts of both grades, metal and via layers only: STATUS bit 7 PAIR_WAITED, REVISION 2 |
| 1.4 | ab69bae | revision 1: ECO 1 in the RTL, both grades laid out again with spare cells, in the same slot |
| 1.3 | d1849be | ECO 1 on release 1.2's layouts of both grades: ERRORS write-one-to-clear, REVISION at 0x02C |
| 1.2 | c269941 | the 1.2 GHz grade beside the 1.1 GHz grade, in the same slot |
| 1.1 | 707deee | workload power at 33.4 mW, the memories clocked only when accessed |
| 1.0 | ca75fb0 | the first signed-off release |

To build a release, check out its commit in a fresh clone (`git checkout
d1849be`, for example) and run `make signoff`. From release 1.2 on this
builds both grades, and at releases 1.3 and 1.5 also each grade's ECO level
(`make ECO=eco1 ...` and `make ECO=eco2 ...` there). Release 1.4 has no ECO
level. `make GRADE=1200 ...`
selects the grade for any single target. `doc/release.rst` gives what
changed between releases.

## Targets and results

Release 1.5's figures are those of the ECO levels, from run 29's sign-off
runs and own checks with `--record` and the path records on their
parasitics; run 31, the release run, rebuilt the same layouts and gave the
same figures. The figures in brackets are release 1.4's (run 27, on the ECO's
start layouts, which run 30 also signed off). Release 1.2's figures are in
`runs/20_both_grades.rst` and `doc/release.rst`. Power, IR drop and every
timing figure through the SRAM macros rest on the macros' typical-only views
and are estimates. Where a limit names the compute period, the 1.2 GHz grade
is held to 0.833 ns.

| Target | Limit | 1.1 GHz, `gyor_ipu_eco2` | 1.2 GHz, `gyor_ipu_1200_eco2` | Source |
|---|---|---|---|---|
| Compute clock, setup | the period (909 or 833 ps) at SS with 5% OCV and 27 ps uncertainty | +32.0 ps worst slack (release 1.4: +32.0) | +19.7 ps worst slack (+28.1), on `access_addr[8]` to `access_rdata[7]` through the fix | sign-off |
| Pointer loop | one cycle, no timing exception | one cycle, +143.6 ps at SS, no hold buffer on a loop path (the same) | one cycle, +148.0 ps at SS, no hold buffer on a loop path (the same) | own check `pointer_loop`, path report |
| Hold | at FF with 8 ps uncertainty | +14.7 ps worst slack (+14.7) | +14.0 ps worst slack (+14.0) | sign-off |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | met, crossings bounded and listed | sign-off |
| Scan shift mode | 100 MHz, full scan, every functional flop on a chain | met; 8 chains, the flag's flop on chain 1 (2,244 flops), every memory clocked on every shift edge; the untaken spare flops off the chains | the same, the flag's flop on the chain of `u_regs.home_count[2]` | sign-off, scan shift check, floorplan check |
| Throughput | at least 24 of 32 tests per cycle | 43.95 tests per cycle (10,916 cycles on the workload) | 43.95 tests per cycle, 9% more tests per second | bench `test=workload` |
| Size | about 50,000 placed cells plus seven SRAM macros | 56,572 placed, as in release 1.4, of which 55,424 serve the function and 1,148 are free spare cells with their tie cells; 49,214 at the patched RTL's synthesis | 58,459 placed, 57,348 and 1,111; 50,175 | sign-off, cell origins, ECO binding report |
| Metal-only ECO | no cell added, removed, resized or moved; base layers, ports, pins, outline and clock tree frozen | 0, 0, 0, 0; 25 nets rerouted; M1 to M7 and V1 to V6 changed | 0, 0, 0, 0; 31 nets rerouted; the same layers | sign-off frozen check and goals |
| Spare cells | a spare of each type within 15 um of every control register and 40 um of every register | free `OAI21x1` 15.4 um from one control register (open, `signoff/pending`); every other type within 13.0 um, and 35.6 um of every register | every type within 14.1 um and 36.5 um | own check `spares_final` on the ECO layout |
| Outline | 1.6:1, long side east-west, 53% at the start, frozen | 211.68 x 132.30 um, 53.03% at the start of placement | the same outline, 53.22% | sign-off goal, floorplan check |
| Slot | release 1.2's abstract, both grades alike | equal to release 1.2's slot digest | equal, and equal to the 1.1 GHz grade's | own checks `slot_release_eco2`, `slot_release_1200_eco2`, `slot_equal` |
| Clock insertion and skew | 350 ps, 80 ps, over every sink with the memory clock pins | 287.0 and 63.3 ps at SS, 197.2 and 38.3 ps at FF (the tree is frozen) | 306.9 and 64.9 ps at SS, 215.2 and 54.3 ps at FF | clock check |
| Vt mix | SLVT at most 25% | 10.6% of placed cells | 8.9% | Vt-mix check |
| Static IR drop | 2% per rail, shared with the node grid | 0.83% | 1.41% | sign-off |
| Power on the workload | the block's own at most 42.0 mW at TT | 33.90 mW; sign-off reports 54.90 mW (goal at most 63.0) (54.94) | 36.87 mW; sign-off reports 57.87 mW (57.91) | sign-off |
| Layers | signals M1 to M7, M8 and M9 power | met | met | sign-off routing, floorplan check |
| Bench quality | 90% lines and branches, 85% and 70% mutants | 99.4% lines, 99.6% branches, 29 of 30 and 17 of 20 mutants on the revision 2 bench (run 31; release 1.4's level drew 28 of 30) | the same RTL and bench, 29 of 30 and 17 of 20 | sign-off |

The sign-off run reports power as the block's own plus 3 mW for each of the
seven memories. The 1.2 GHz grade's setup margin fell by 8.4 ps, since its
worst path now runs from the address register through the STATUS read
term's two spare gates into `access_rdata[7]`; at 1.1 GHz the worst path is
elsewhere and the fix's paths hold more. The section ECO 2 of
`doc/spec.rst` gives the delay that the fix added at each pin that it moved,
against the spare plan's estimate.

The spare cells are the one class of cell that serves no function until a
metal-only change takes them: they are tied, with open outputs. The size row
gives the taken and free ones apart. Two mutants survive the sign-off bench besides
the three that the specification argues no port can show: the lane clear of
shell reads and the inverted test enable of a memory's clock gate. The own
checks `shell_reads` and `memory_clocks` catch them. The design is one flat
level, so flat timing across a hierarchy does not apply.

## Hand-off views

`make handoff` builds the views from the routed database into
`build/handoff/` (`build/handoff_1200/` with `GRADE=1200`). Release 1.5's
views are the ECO layouts', from `make ECO=eco2 handoff` into
`build/handoff_eco2/` and `build/handoff_1200_eco2/`. Both grades'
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
shared RTL and the bench again at 0.833 ns, applies ECO 2's patches and
runs lock, design and bench of `gyor_ipu_eco2` on the patched copy, and for each grade the flow
through global placement and the spare stage with its own checks and an
equivalence proof of the netlist with the spares against the RTL, early
sign-off on the placed design, and the project's own floorplan, spare,
Vt-mix, reset, shell-read and memory-clock checks. `.ci/run` installs what
it needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | the checks above, from a clean checkout; 4 min 33 s on fd9a02a with the machine to itself, ECO 2's checks among them (7 min 23 s on ab69bae, when the layout stages ran about half as fast) |
| `make flow` | synthesis, floorplan, placement with the spare stage, the clock tree and the equivalence proof |
| `make layout` | every stage to the routed database, the final netlist and the GDS |
| `make handoff` | the hand-off views, loaded once as the node top would |
| `make signoff` | for both grades and their ECO levels: every stage to GDS and the hand-off views (each ECO layout from its grade's), the whole sign-off run of each level in turn, with each level's own checks, path records and pictures in a make of their own beside the next one's sign-off, and the slot checks; `SIGNOFF_FLAGS=--release` applies the release bars (1 h 23 min for the four levels in run 31) |
| `make signoff-grade GRADE=1200` | the same for one grade, without the slot check |
| `make records` | the worst paths of each mode, the pointer loop and the cell origins, from the last sign-off run's parasitics; at an ECO level also the delay that the fix added at the pins it moved and the picture of the ECO (`runs/gyor_ipu_eco2_eco.png`, `runs/gyor_ipu_1200_eco2_eco.png`) |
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
| `eco/` | `eco2/`: ECO 2 on release 1.4, its RTL and bench patches, the bench's run list, each grade's gate patch on the spares, the held layers and the pins whose delay the records give; `eco1/`: the record of ECO 1 on release 1.2, whose change is in the RTL from release 1.4 on, and which no level builds |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO and hand-off scripts |
| `tools/` | tool-specific make rules and scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, release notes |
| `runs/` | run records, the sign-off figures and the layout pictures |
