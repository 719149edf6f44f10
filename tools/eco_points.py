"""Finds the end points whose cones a functional change touched, by proving the patched netlist against the new one.

Each round copies the cones of the end points found so far into the old netlist and runs eqcheck, golden the new
synthesis, candidate the patched netlist, registers paired by name. Its diagnosis names up to five points that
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
    parser.add_argument("old")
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
    shutil.copy(args.new, f"{work}/in/new.v")
    points = []
    libraries = [arg for lib in args.lib for arg in ("--lib", lib)]
    for round_number in range(1, ROUNDS + 1):
        with open(f"{work}/points.txt", "w") as out:
            out.write("".join(f"{point}\n" for point in points))
        subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "scripts", "eco_cones.py"),
                        args.old, args.new, "--lef", *args.lef, "--points", f"{work}/points.txt",
                        "--prefix", args.prefix, "--netlist", f"{work}/in/patched.v",
                        "--patch", f"{work}/patch.tcl", "--report", f"{work}/cones.json",
                        "--start-def", args.start_def], check=True)
        report = f"{work}/round{round_number}.json"
        command = ["eqcheck", "in/new.v", "in/patched.v", "--top", "gyor_ipu", *libraries, "--paired",
                   "--mode", "replace", "--clock", "clk", "--clock", "hclk", "--reset", "rst_n=0",
                   "--reset", "hresetn=0", "--reset-cycles", "8", "--const", "scan_en=0",
                   "--report", os.path.basename(report), "--log", f"round{round_number}.log",
                   "--threads", args.threads, "--wall", "900"]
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
