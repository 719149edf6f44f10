"""Proves a rewired netlist equal to the patched synthesis with eqcheck, registers paired by name.

Each taken spare flop is named in the copy as the register that it became, and the scan outputs, which only the
layout drives, leave both copies. Only exit 0 with EQUIVALENT passes.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import eco_cones  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden", help="the patched synthesis")
    parser.add_argument("rewired", help="the rewired layout's netlist")
    parser.add_argument("--registers", required=True, help="spare flop to register names")
    parser.add_argument("--work", required=True, help="a real folder, not behind a link")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/in")
    directions = eco_cones.read_directions(args.lef)
    golden = eco_cones.Netlist(args.golden, directions)
    rewired = eco_cones.Netlist(args.rewired, directions)
    renames = json.load(open(args.registers))
    for spare, register in renames.items():
        names = [name for name in golden.cells if eco_cones.base_name(name) == register]
        if len(names) != 1 or spare not in rewired.cells:
            raise SystemExit(f"eco prove: no single register {register} for {spare}")
        rewired.cells[names[0]] = rewired.cells.pop(spare)
        rewired.pins[names[0]] = rewired.pins.pop(spare)
        print(f"eco prove: {spare} is paired with {names[0]}")
    for netlist in (golden, rewired):
        netlist.drop_outputs("scan_out")
    golden.write(f"{work}/in/golden.v", f"{args.golden}, without scan outputs")
    rewired.write(f"{work}/in/rewired.v", f"{args.rewired}, with taken spare flops named as their registers")

    # Both clocks count, so the pulse rule is off, as in the equivalence job of the flow.
    job = {
        "input_paths": "[in/golden.v, in/rewired.v]",
        "verilog_design1_top": "gyor_ipu",
        "verilog_design2_top": "gyor_ipu",
        "liberty_files": "[" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "registers": "paired",
        "mode": "replace",
        "clock": "[clk, hclk]",
        "control_rule": "off",
        "constants": "{scan_en: 0}",
        "reset": "{rst_n: 0, hresetn: 0}",
        "reset_cycles": "8",
        "threads": args.threads,
        "budget_wall_s": "900",
        "report_json": "report.json",
        "log_file": "eqcheck.log",
    }
    with open(f"{work}/job.yaml", "w") as out:
        out.write("".join(f"{key}: {value}\n" for key, value in job.items()))
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdict = json.load(open(f"{work}/report.json")) if os.path.exists(f"{work}/report.json") else {}
    print(f"eco prove: eqcheck exit {result.returncode}, {verdict.get('verdict', 'no report')}")
    if result.returncode != 0 or verdict.get("verdict") != "EQUIVALENT":
        print(result.stdout[-3000:])
        print(json.dumps(verdict.get("diagnosis", {}), indent=1)[:3000])
        raise SystemExit("eco prove: the rewired netlist is not proved equal to the patched synthesis")
    shutil.copy(f"{work}/report.json", f"{work}/proof.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
