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
PROBE = "tb/gyor_ipu_bank_probe.sv"
CHECKED = re.compile(r"^BENCH shell reads checked: reads (\d+), timesteps (\d+), banks 1111$", re.M)
FAILED = re.compile(r"^BENCH FAIL .*$", re.M)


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
    failure = FAILED.search(log)
    if failure:
        return False, failure.group(0)
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if code != 0 or not lines or lines[-1] != "BENCH PASS":
        last = lines[-1] if lines else "(no output)"
        return False, f"simulator exit code {code}, last line: {last[:120]}"
    checked = CHECKED.search(log)
    if not checked:
        return False, "no line shows the shell reads checked on all four banks"
    if int(checked.group(1)) == 0:
        return False, "no shell read was seen"
    return True, f"reads {checked.group(1)}, timesteps {checked.group(2)}"


def main():
    parser = argparse.ArgumentParser(description="Run the testbench with the shell bank probe on every run.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder with ipu_pkg.sv and models/")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL folder (paths as rtl/...)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command that takes a -f file list (default: $SIMULATOR)")
    parser.add_argument("--work", help="folder for the file list and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    target = "patched" if args.patch else "rtl"
    work = Path(args.work or ROOT / os.environ.get("CHECKS_DIR", "build/checks") / "shell_reads" / target).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if not args.simulator:
        print(f"shell_reads: FAIL {target}: no simulator given (--simulator or $SIMULATOR)")
        return 2

    # BENCH AND RTL
    # The runs and the clock period are those of the sign-off bench, which adds the first clock's period last.
    try:
        design = json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())
        bench = design["bench"]
        if PROBE in bench["files"]:
            raise ValueError(f"{PROBE} is listed in the sign-off bench")
        period = design["clocks"][0]["period_ns"]
        runs = bench["plusargs"]
        rtl = Path(args.rtl).resolve()
        if args.patch:
            rtl = patched_rtl(rtl, Path(args.patch).resolve(), work)
        files = [str(path) for path in rtl_files(rtl)]
        files += [str(ROOT / name) for name in bench["files"] + [PROBE]]
        for name in files:
            if not Path(name).is_file():
                raise FileNotFoundError(f"no file {name}")
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"shell_reads: FAIL {target}: {error}")
        return 2
    file_list = work / "files.f"
    file_list.write_text("\n".join([f"-top {bench['top']}"] + files) + "\n")

    # RUNS
    passed = 0
    reads = 0
    for plusargs in runs:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        log_path = work / f"run.{name}.log"
        command = shlex.split(args.simulator) + ["-f", str(file_list)] + words + [f"+period_ns={period}"]
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=args.timeout)
            good, detail = judge(log_path.read_text(errors="replace"), result.returncode)
        except subprocess.TimeoutExpired:
            good, detail = False, f"no end after {args.timeout} s"
        except OSError as error:
            print(f"shell_reads: FAIL {target}: cannot run {command[0]}: {error}")
            return 2
        if good:
            passed += 1
            reads += int(CHECKED.search(log_path.read_text(errors="replace")).group(1))
        print(f"{'PASS' if good else 'FAIL'}  {name:22s} {detail}")

    # VERDICT
    verdict = "PASS" if passed == len(runs) and runs else "FAIL"
    print(f"shell_reads: {verdict} {target}: {passed} of {len(runs)} runs pass with every shell read checked, "
          f"{reads} reads in all (logs {work})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
