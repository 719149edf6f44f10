"""Finds the end points whose cones a functional change touched, by proving the patched netlist against the new one.

Each round copies the cones of the end points found so far into the start layout's netlist and runs eqcheck, golden
the new synthesis, candidate the patched netlist, registers paired by name and scan held off. The scan outputs,
which only the layout drives, leave both sides. Its diagnosis names up to five points that
differ, which join the list. The search ends when the patched netlist is proved equal; any other verdict fails.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROUNDS = 20


def point_of(name):
    """eqcheck names a register's next state as CELL:data."""
    cell, _, kind = name.rpartition(":")
    if kind != "data" or not cell:
        raise SystemExit(f"eco points: no end point for {name}")
    return f"{cell.split('$')[0]}/D"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the start layout's netlist")
    parser.add_argument("new")
    parser.add_argument("--work", required=True, help="a real folder, not behind a link")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--start-def", required=True, help="the start layout, whose gates the copy may reuse")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/in")
    points = []
    for round_number in range(1, ROUNDS + 1):
        with open(f"{work}/points.txt", "w") as out:
            out.write("".join(f"{point}\n" for point in points))
        subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "scripts", "eco_cones.py"),
                        args.old, args.new, "--lef", *args.lef, "--points", f"{work}/points.txt",
                        "--prefix", args.prefix, "--netlist", f"{work}/in/patched.v",
                        "--patch", f"{work}/patch.tcl", "--report", f"{work}/cones.json",
                        "--start-def", args.start_def, "--drop-output", "scan_out",
                        "--golden", f"{work}/in/new.v"], check=True)
        report = f"{work}/round{round_number}.json"
        # Both clocks count, so the pulse rule is off, as in the equivalence job of the flow.
        job = {
            "input_paths": "[in/new.v, in/patched.v]",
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
            "report_json": os.path.basename(report),
            "log_file": f"round{round_number}.log",
        }
        with open(f"{work}/round{round_number}.yaml", "w") as out:
            out.write("".join(f"{key}: {value}\n" for key, value in job.items()))
        command = ["eqcheck", "--config", f"round{round_number}.yaml"]
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        verdict = json.load(open(report))
        print(f"eco points: round {round_number}, {len(points)} end points copied, eqcheck exit "
              f"{result.returncode}, {verdict['verdict']}")
        if result.returncode == 0 and verdict["verdict"] == "EQUIVALENT":
            shutil.copy(report, f"{work}/proof.json")
            print(f"eco points: the patched netlist is proved equal to the new one with {len(points)} end points "
                  f"copied: {' '.join(points)}")
            return 0
        if result.returncode != 1 or verdict["verdict"] != "NOT-EQUIVALENT":
            print(result.stdout[-2000:])
            raise SystemExit("eco points: eqcheck gave no answer")
        found = [point_of(entry["golden"]) for entry in verdict["diagnosis"]["failing"]]
        fresh = [point for point in found if point not in points]
        if not fresh:
            raise SystemExit(f"eco points: the points that still differ are already copied: {found}")
        points.extend(sorted(fresh))
    raise SystemExit(f"eco points: not proved after {ROUNDS} rounds")


if __name__ == "__main__":
    sys.exit(main())
