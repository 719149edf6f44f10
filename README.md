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

**Sign-off status: SIGNOFF PASS.** `make signoff` from a clean checkout of
commit 73232c7 rebuilt the layout and gave SIGNOFF PASS with every check of
the sign-off command, and the project's own checks passed (run 08,
`runs/08_clean_signoff.rst`). The RTL is frozen at commit a8d09dd, and a
later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the sign-off run of run 08 (`runs/08_clean_signoff.rst`)
unless the last column names another run. Power and IR
figures rest on the SRAM macros' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 909 ps at SS with 5% OCV and 27 ps uncertainty | +43.2 ps worst slack | sign-off, run 08 |
| Hold | at FF with 8 ps uncertainty | +11.8 ps worst slack | sign-off, run 08 |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | sign-off, run 08 |
| Scan shift mode | 100 MHz, every flop on a chain | met; 8 chains, 200 bits through each | sign-off and scan shift check |
| Throughput | at least 24 tests per cycle and 75% of the peak | 43.95 tests per cycle, 91.6% of 48 | bench `test=workload` |
| Size | about 50,000 cells, 7 SRAM macros | 49,791 cells at synthesis (ROWS 12), 61,269 placed | runs 01 and 08 |
| Outline | 1.6:1, long side east-west, 53% | die 211.68 x 132.30 um, 53% at placement | floorplan check |
| Clock insertion and skew | 350 ps, 80 ps | 272 ps and 34 ps at SS, 189 ps and 27 ps at FF | clock check on run 08 |
| Vt mix | SLVT at most 25% | 8.8% of placed cells | Vt-mix check on run 08 |
| Static IR drop | 2% per rail | 0.74% | sign-off, run 08 |
| Power on the workload | | 69.6 mW at TT, 45.7 mW of it in the macros | sign-off, run 08 |
| Layers | signals M1 to M7, M8 and M9 power | met | sign-off routing, floorplan check |
| Bench quality | 90% lines and branches, mutants | 99.4% lines, 99.5% branches, 29 of 30 and 17 of 20 mutants | sign-off, run 08 |

The design is one flat level, so flat timing across a hierarchy does not
apply.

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
| `make signoff` | every stage to GDS and the hand-off views, then the whole sign-off run and the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, final netlist, SPEF and SDC in `build/handoff/` |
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
