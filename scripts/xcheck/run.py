#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import cell_models  # noqa: E402

BENCH = ROOT / "scripts/xcheck/xcheck_tb.sv"
MACRO_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_128x64.sv"]
SUMMARY = re.compile(r"^XCHECK samples (\d+) unknown (\d+)", re.M)


def rtl_files(folder):
    folder = Path(folder).resolve()
    package = folder / "ipu_pkg.sv"
    sources = sorted(path for path in folder.glob("*.sv") if path != package)
    models = sorted((folder / "models").glob("*.sv"))
    if not package.exists() or not sources or not models:
        raise FileNotFoundError(f"RTL or models missing under {folder}")
    return [str(package)] + [str(path) for path in sources + models]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesized or placed netlist instead of the RTL")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder with ipu_pkg.sv and models/")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command that takes a -f file list (default: $SIMULATOR)")
    parser.add_argument("--work", help="folder for the file list and log")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    target = "netlist" if args.netlist else "rtl"
    work = Path(args.work or ROOT / os.environ.get("CHECKS_DIR", "build/checks") / "xcheck" / target).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "sim.log"

    if not args.simulator:
        print(f"xcheck: FAIL {target}: no simulator given (--simulator or $SIMULATOR)")
        return 1

    # FILE LIST
    # The kit's cell models carry specify blocks with zero delays, which are turned off.
    try:
        if args.netlist:
            netlist = Path(args.netlist).resolve()
            if not netlist.is_file():
                raise FileNotFoundError(f"no netlist {netlist}")
            options = ["+nospecify"]
            files = cell_models.write_models([netlist], work / "cells.v")
            files += [str(ROOT / model) for model in MACRO_MODELS] + [str(netlist)]
        else:
            options = []
            files = rtl_files(args.rtl)
    except (OSError, cell_models.ModelError) as error:
        print(f"xcheck: FAIL {target}: {error}")
        return 1
    file_list = work / "files.f"
    file_list.write_text("\n".join(["-top xcheck_tb"] + options + files + [str(BENCH)]) + "\n")

    # RUN
    command = shlex.split(args.simulator) + ["-f", str(file_list)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL {target}: no end after {args.timeout} s, see {log_path}")
        return 1
    except OSError as error:
        print(f"xcheck: FAIL {target}: cannot run {command[0]}: {error}")
        return 1

    # VERDICT
    log = log_path.read_text(errors="replace")
    summary = SUMMARY.search(log)
    if not summary:
        print(f"xcheck: FAIL {target}: no summary line, exit code {code}, see {log_path}")
        return 1
    samples, unknowns = int(summary.group(1)), int(summary.group(2))
    first = re.search(r"^.*is unknown.*$", log, re.M)
    passed = code == 0 and samples > 0 and unknowns == 0
    detail = f"; first: {first.group(0).strip()}" if first else ""
    print(f"xcheck: {'PASS' if passed else 'FAIL'} {target}: {unknowns} unknown of {samples} output samples "
          f"after reset, simulator exit code {code}{detail} (log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
