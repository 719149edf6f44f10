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

![placed layout](runs/gyor_ipu_placed.png)

The block is **not signed off yet**. The open items stand in
`signoff/pending` with their figures. The RTL is frozen at commit a8d09dd;
a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock | 909 ps at SS, OCV 5% | placed worst slack +20.2 ps at SS, ideal clocks | placement, runs/02 |
| Throughput | at least 24 tests per cycle and 75% of the peak | 43.95 tests per cycle, 91.6% of 48 | bench `test=workload` |
| Size | about 50,000 cells, 7 SRAM macros | 49,783 cells at synthesis, 12 rows | runs/01 |
| Outline | 1.6:1, long side east-west, 53% | die 212.112 x 132.570 um, 52.94% | floorplan check |
| Vt mix | SLVT at most 25% | 9.9% of placed cells | Vt-mix check |
| Clock insertion and skew | 350 ps, 80 ps | trial tree 261 to 296 ps, 35 ps skew at SS | clock tree trial |
| IR drop | 2% per rail | not run yet | |

## Using the repository

The test command is `make ci`. It runs the model's unit tests, the sign-off
command's lock, design, bench and mutation checks, the flow through global
placement with its own checks and an equivalence proof of that netlist
against the RTL, early sign-off on the placed design, and the project's own
floorplan, Vt-mix and reset checks. `.ci/run` installs what it needs and calls
it.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 20 minutes from a clean checkout |
| `make flow` | synthesis, floorplan, placement and the clock tree |
| `make signoff` | every stage to GDS, then the whole sign-off run and the own checks |
| `python3 tests/cases/make_cases.py` | regenerates the bench's vector files from the model |

Each layout stage saves its database under `build/flow/` and runs again only
when the content of its inputs changes.

Tools that the project needs: the sign-off command `signoff`, OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` has the macro and clock-gate models for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and workload generator |
| `tests/` | model unit tests, and in `tests/cases/` the bench's vectors and bad inputs for the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | tool-specific make rules and scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes |
| `runs/` | run records and the layout picture |
