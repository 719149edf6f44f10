#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROBE = Path(__file__).resolve().parent / "memory_clock_probe.sv"
REPORT = re.compile(r"^PROBE (\S+) edges (\d+) idle (\d+)$", re.M)
FAILED = re.compile(r"^BENCH FAIL .*$", re.M)
MEMORY_PINS = 8


def rtl_files(folder):
    package = folder / "ipu_pkg.sv"
    sources = sorted(path for path in folder.glob("*.sv") if path != package)
    models = sorted((folder / "models").glob("*.sv"))
    if not package.exists() or not sources or not models:
        raise FileNotFoundError(f"RTL or models missing under {folder}")
    return [package] + sources + models


def patched_rtl(source, patch, work):
    folder = work / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise OSError(f"patch {patch} does not apply: {result.stdout.strip()}")
    return folder


def judge(log, code):
    """A run passes when the bench passes and every memory clock pin reports edges, none of them idle."""
    failure = FAILED.search(log)
    if failure:
        return False, failure.group(0), 0
    if code != 0 or "BENCH PASS" not in log:
        return False, f"simulator exit code {code}, no BENCH PASS", 0
    reports = REPORT.findall(log)
    if len(reports) != MEMORY_PINS:
        return False, f"{len(reports)} memory clock pins reported, not {MEMORY_PINS}", 0
    idle = sum(int(found[2]) for found in reports)
    edges = sum(int(found[1]) for found in reports)
    if idle:
        return False, f"{idle} clock edges without an access", edges
    return True, f"{edges} clock edges, all with an access", edges


def main():
    parser = argparse.ArgumentParser(description="Run the testbench with a probe on every memory clock pin.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder with ipu_pkg.sv and models/")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL folder (paths as rtl/...)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command that takes a -f file list (default: $SIMULATOR)")
    parser.add_argument("--work", help="folder for the file list and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    target = "patched" if args.patch else "rtl"
    work = Path(args.work or ROOT / os.environ.get("CHECKS_DIR", "build/checks") / "memory_clocks" / target).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        print(f"memory_clocks: FAIL {target}: no simulator given (--simulator or $SIMULATOR)")
        return 2

    # BENCH AND RTL
    # The runs and the clock period are those of the sign-off bench, which adds the first clock's period last.
    try:
        design = json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        runs = bench["plusargs"]
        rtl = Path(args.rtl).resolve()
        if args.patch:
            rtl = patched_rtl(rtl, Path(args.patch).resolve(), work)
        files = [str(path) for path in rtl_files(rtl)]
        files += [str(ROOT / name) for name in bench["files"]] + [str(PROBE)]
        for name in files:
            if not Path(name).is_file():
                raise FileNotFoundError(f"no file {name}")
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"memory_clocks: FAIL {target}: {error}")
        return 2
    file_list = work / "files.f"
    file_list.write_text("\n".join([f"-top {bench['top']}"] + files) + "\n")

    # RUNS
    passed = 0
    edges = 0
    for plusargs in runs:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        log_path = work / f"run.{name}.log"
        command = shlex.split(args.simulator) + ["-f", str(file_list)] + words + [f"+period_ns={period}"]
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=args.timeout)
            good, detail, counted = judge(log_path.read_text(errors="replace"), result.returncode)
        except subprocess.TimeoutExpired:
            good, detail, counted = False, f"no end after {args.timeout} s", 0
        except OSError as error:
            print(f"memory_clocks: FAIL {target}: cannot run {command[0]}: {error}")
            return 2
        passed += good
        edges += counted
        print(f"{'PASS' if good else 'FAIL'}  {name:22s} {detail}")

    # VERDICT
    verdict = "PASS" if passed == len(runs) and runs else "FAIL"
    print(f"memory_clocks: {verdict} {target}: {passed} of {len(runs)} runs pass with no memory clock edge "
          f"outside an access, {edges} edges in all (logs {work})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
