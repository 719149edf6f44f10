# Gyor-IPU

`gyor_ipu` is the import and pair unit of the molecular-dynamics node ASIC,
delivered as one flat ASAP7 hard macro at 1.1 GHz. Twelve copies sit on each
node, one for each slab of the home box. A unit takes the shell atoms that the
neighbour nodes export over a 128-bit credit link, converts them to our box
frame and stores them in four shell banks, holds 512 home atoms in two home
banks, and streams the shell atoms past a comparator array of 12 rows of four
cells. Each cell runs the Manhattan ownership rule and a conservative cutoff
test. The pairs that this node owns leave on the east edge as 64-bit credit
words of two pairs each. Registers are reached over AHB-Lite on a 400 MHz
fabric clock.

![routed layout](runs/gyor_ipu_routed.png)

**Sign-off status: SIGNOFF PASS, release 1.1 (commit 707deee).** Run 17 ran
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 707deee with
an empty build folder. It rebuilt the layout of run 16 byte for byte and the
hand-off views, the sign-off command passed every check under its release
bars, and the project's own checks passed 14 of 14 (`runs/17_release.rst`).
Later commits change documents only. Nothing stands open in
`signoff/pending`.

Releases are named by commit, since a clone carries no tags:

| Release | Commit | What it is |
|---|---|---|
| 1.1 | 707deee | workload power at 33.4 mW, the memories clocked only when accessed |
| 1.0 | ca75fb0 | the first signed-off release |

To build a release, check out its commit in a fresh clone (`git checkout
707deee`, for example) and run `make signoff`. `doc/release.rst` gives what
changed between them.

## Targets and results

Figures come from run 16's sign-off run and own checks, and from the path
records of `make records` on its parasitics. Power, IR drop and every timing
figure through the SRAM macros rest on the macros' typical-only views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup | 909 ps at SS with 5% OCV and 27 ps uncertainty | +21.2 ps worst slack | sign-off |
| Pointer loop | one cycle, no timing exception | one cycle, +110.8 ps at SS, 29 of 29 loop endpoints timed `clk` to `clk` with no exception | own check `pointer_loop`, path report |
| Hold | at FF with 8 ps uncertainty | +14.7 ps worst slack | sign-off |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | sign-off |
| Scan shift mode | 100 MHz, full scan, every flop on a chain | met; 8 chains, 200 bits through each, every memory clocked on every shift edge | sign-off, scan shift check |
| Throughput | at least 24 of 32 tests per cycle | 43.95 tests per cycle, 91.6% of the 48 that 12 rows offer | bench `test=workload` |
| Size | about 50,000 placed cells plus seven SRAM macros | 49,314 cells at synthesis and 55,921 placed, with seven macros; the layout adds timing repair, hold and clock buffers and restructures some synthesized gates | sign-off, cell origins |
| Outline | 1.6:1, long side east-west, 53% at the start, frozen | die 211.68 x 132.30 um (28,005 um2, goal at most 28,006), 53.02% at the start of placement | sign-off goal, floorplan check |
| Clock insertion and skew | 350 ps, 80 ps | 300.8 ps and 73.7 ps at SS, 211.3 ps and 54.1 ps at FF, over every sink with the memory clock pins | clock check |
| Vt mix | SLVT at most 25% | 10.9% of placed cells | Vt-mix check |
| Static IR drop | 2% per rail, shared with the node grid | 1.04% (7.3 mV) | sign-off |
| Power on the workload | the block's own at most 42.0 mW at TT | 33.41 mW; sign-off reports 54.41 mW (goal at most 63.0), since it adds 3 mW for each of the seven memories | sign-off, power breakdown |
| Layers | signals M1 to M7, M8 and M9 power | met | sign-off routing, floorplan check |
| Bench quality | 90% lines and branches, 85% and 70% mutants | 99.4% lines, 99.6% branches, 28 of 30 and 17 of 20 mutants | sign-off |

Of the block's own 33.41 mW, the memories draw 10.67 mW and the logic
22.74 mW, against 24.69 and 23.71 mW in release 1.0. Most of the saving is
the memories' clock energy in cycles without an access, and it rests on
their typical view, which charges every clock edge alike
(`runs/12_power_recovery.rst`).

The layout adds 7,217 cells to synthesis's: timing repair (3,467), hold
buffers (2,122, of which 544 on memory inputs), the clock tree (1,169) and
port, tie and scan enable buffers (459). Timing repair also replaces 610 of
the synthesized gates, so the placed count is 6,607 (13.4%) above
synthesis's. Two mutants survive the sign-off bench besides the three that
the specification argues no port can show: the lane clear of shell reads and
the inverted test enable of a memory's clock gate. The own checks
`shell_reads` and `memory_clocks` catch them. The design is one flat level,
so flat timing across a hierarchy does not apply.

## Hand-off views

`make handoff` builds the views from the routed database into
`build/handoff/`, and then loads each one as the node top would, in KLayout
and OpenSTA with no part of the sign-off installation. `README.txt` beside the
views says what was read and what was not.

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
command's lock, design, bench, mutation and coverage checks, the flow through
global placement with its own checks and an equivalence proof of that netlist
against the RTL, early sign-off on the placed design, and the project's own
floorplan, Vt-mix, reset, shell-read and memory-clock checks. `.ci/run` installs what it
needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 20 minutes from a clean checkout |
| `make flow` | synthesis, floorplan, placement, the clock tree and the equivalence proof |
| `make layout` | every stage to the routed database, the final netlist and the GDS |
| `make handoff` | the hand-off views, loaded once as the node top would |
| `make signoff` | every stage to GDS and the hand-off views, the whole sign-off run, the own checks, the path records and the routed picture; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make records` | the worst paths of each mode, the pointer loop and the cell origins, from the last sign-off run's parasitics |
| `python3 tests/cases/make_cases.py` | regenerates the bench's vector files from the model |

Each layout stage saves its database under `build/flow/` and runs again only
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `tools/` | tool-specific make rules and scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, release notes |
| `runs/` | run records, the sign-off figures and the layout pictures |
