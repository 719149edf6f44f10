#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "adders_tb.sv"
PACKAGE = "ipu_pkg.sv"
ADDER = "ipu_carry_select_add"
SOURCES = [PACKAGE, f"{ADDER}.sv", "ipu_distance_add.sv"]
PARAMETERS = ["WIDTH", "LOW_BITS", "MIDDLE_BITS"]
DISTANCE_LOW_BITS = 5
SEED = 88172645463325252

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(rf"\b{ADDER}\s*(?:#\s*\((?P<overrides>[^;]*?)\)\s*)?(?P<name>\w+)\s*\(", re.S)
OVERRIDE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DEFAULT = re.compile(r"\bparameter\s+int\s+(\w+)\s*=\s*(\d+)")
CONSTANT = re.compile(r"\blocalparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
SUMMARY = re.compile(r"^ADDERS (\w+)(?: (\d+)/(\d+)/(\d+))? directed (\d+) exhaustive (\d+) random (\d+) "
                     r"mismatches (\d+)$", re.M)
MISMATCH = re.compile(r"^MISMATCH .*$", re.M)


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


def parameter_sets(folder):
    """Every parameter set with which the RTL instantiates the carry-select adder, and where."""
    constants = dict(CONSTANT.findall(COMMENT.sub("", (folder / PACKAGE).read_text())))
    defaults = dict(DEFAULT.findall(COMMENT.sub("", (folder / f"{ADDER}.sv").read_text())))
    if sorted(defaults) != sorted(PARAMETERS):
        raise ValueError(f"{ADDER} declares parameters {sorted(defaults)}, not {PARAMETERS}")

    sets = {}
    for path in sorted(folder.glob("*.sv")):
        if path.name == f"{ADDER}.sv":
            continue
        for instance in INSTANCE.finditer(COMMENT.sub("", path.read_text())):
            values = dict(defaults)
            overrides = instance.group("overrides") or ""
            found = OVERRIDE.findall(overrides)
            if overrides.strip() and not found:
                raise ValueError(f"{path.name}: parameters of {instance.group('name')} are not given by name")
            for name, value in found:
                if name not in values:
                    raise ValueError(f"{path.name}: {instance.group('name')} sets unknown parameter {name}")
                if not value.isdigit() and value not in constants:
                    raise ValueError(f"{path.name}: {instance.group('name')} sets {name} to {value}, "
                                     f"which is neither a number nor a constant of {PACKAGE}")
                values[name] = value if value.isdigit() else constants[value]
            key = tuple(int(values[name]) for name in PARAMETERS)
            sets.setdefault(key, []).append(f"{instance.group('name')} in {path.stem}")
    if not sets:
        raise ValueError(f"no instance of {ADDER} found under {folder}")
    return sets


def exhaustive_count(width, low_bits, middle_bits):
    """Vectors of the bench's exhaustive loops, so that a run that stops early is seen."""
    if width is None:
        return (1 << (3 * DISTANCE_LOW_BITS)) * 8
    high_bits = width - low_bits - middle_bits
    return (1 << (2 * (low_bits + middle_bits))) + 2 * (1 << (2 * high_bits))


def judge(log, code, unit, width, random):
    mismatch = MISMATCH.search(log)
    summary = SUMMARY.search(log)
    if not summary:
        detail = f"; {mismatch.group(0)}" if mismatch else ""
        return False, f"no summary line, simulator exit code {code}{detail}", 0
    fields = [int(value) if value is not None else None for value in summary.groups()[1:]]
    parameters, (directed, exhaustive, randoms, mismatches) = fields[:3], fields[3:]
    vectors = directed + exhaustive + randoms
    if summary.group(1) != unit or (width is not None and parameters != list(width)):
        return False, f"summary of {summary.group(1)} {parameters}, not of this run", vectors
    if mismatches or mismatch:
        first = mismatch.group(0) if mismatch else "no MISMATCH line"
        return False, f"{mismatches} of {vectors} vectors differ, first: {first}", vectors
    if code != 0:
        return False, f"simulator exit code {code}", vectors
    expected = exhaustive_count(*(width or (None, None, None)))
    if exhaustive != expected or randoms != random or directed == 0:
        return False, (f"ran directed {directed}, exhaustive {exhaustive} of {expected}, "
                       f"random {randoms} of {random}"), vectors
    return True, f"{vectors} vectors match (directed {directed}, exhaustive {exhaustive}, random {randoms})", vectors


def main():
    parser = argparse.ArgumentParser(description="Check the carry-select and distance adders against arithmetic.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder with ipu_pkg.sv")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL folder (paths as rtl/...)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command that takes a -f file list (default: $SIMULATOR)")
    parser.add_argument("--work", help="folder for the file lists and logs")
    parser.add_argument("--random", type=int, default=100000, help="random vectors for each carry-select set, "
                                                                    "twice as many for the distance add")
    parser.add_argument("--seed", type=int, default=SEED, help="seed of the random vectors")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    target = Path(args.patch).stem if args.patch else "rtl"
    work = Path(args.work or ROOT / os.environ.get("CHECKS_DIR", "build/checks") / "adders" / target).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        print(f"adders: FAIL {target}: no simulator given (--simulator or $SIMULATOR)")
        return 2

    # RTL AND PARAMETER SETS
    try:
        rtl = Path(args.rtl).resolve()
        if args.patch:
            rtl = patched_rtl(rtl, Path(args.patch).resolve(), work)
        files = [rtl / name for name in SOURCES] + [BENCH]
        for path in files:
            if not path.is_file():
                raise FileNotFoundError(f"no file {path}")
        sets = parameter_sets(rtl)
    except (OSError, ValueError) as error:
        print(f"adders: FAIL {target}: {error}")
        return 2

    runs = []
    for key, places in sorted(sets.items()):
        overrides = [f"-G {name}={value}" for name, value in zip(PARAMETERS, key)]
        runs.append((f"{ADDER} {'/'.join(map(str, key))}", "carry_select_add_tb", overrides, ADDER, key,
                     args.random, ", ".join(places)))
    runs.append(("ipu_distance_add", "distance_add_tb", [], "ipu_distance_add", None, 2 * args.random,
                 "three axis parts and three ones"))

    # RUNS
    passed = 0
    vectors = 0
    first_failure = None
    for label, top, overrides, unit, key, random, places in runs:
        name = label.replace(" ", "_").replace("/", "_")
        file_list = work / f"{name}.f"
        file_list.write_text("\n".join([f"-top {top}"] + overrides + [str(path) for path in files]) + "\n")
        log_path = work / f"{name}.log"
        command = shlex.split(args.simulator) + ["-f", str(file_list), f"+random={random}", f"+seed={args.seed}"]
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                        timeout=args.timeout)
            good, detail, counted = judge(log_path.read_text(errors="replace"), result.returncode, unit, key,
                                          random)
        except subprocess.TimeoutExpired:
            good, detail, counted = False, f"no end after {args.timeout} s", 0
        except OSError as error:
            print(f"adders: FAIL {target}: cannot run {command[0]}: {error}")
            return 2
        passed += good
        vectors += counted
        if not good and first_failure is None:
            first_failure = f"{label}: {detail}"
        print(f"{'PASS' if good else 'FAIL'}  {label:30s} {detail} ({places})")

    # VERDICT
    if passed == len(runs):
        print(f"adders: PASS {target}: {vectors} vectors on {len(runs)} parameter sets "
              f"({len(runs) - 1} of the carry-select adder, one distance add) match the sums (logs {work})")
        return 0
    print(f"adders: FAIL {target}: {len(runs) - passed} of {len(runs)} parameter sets fail, "
          f"first {first_failure} (logs {work})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
