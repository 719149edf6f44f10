"""Builds an ECO's patched copy of the frozen sources, with design descriptions that name the copy."""

import argparse
import filecmp
import json
import os
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "tests/cases", "model"]
DESCRIPTIONS = ["design.json", "design_1200.json"]


def moved(path, copy):
    return f"{copy}/{path}" if any(path == top or path.startswith(top + "/") for top in SOURCES) else path


def same_tree(left, right):
    compared = filecmp.dircmp(left, right)
    if compared.left_only or compared.right_only or compared.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compared.common_files, shallow=False)
    return not mismatch and not errors and all(same_tree(left / name, right / name) for name in compared.common_dirs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", help="folder of the ECO's patches, applied in name order")
    parser.add_argument("copy", help="folder of the patched copy")
    args = parser.parse_args()

    patches = sorted(pathlib.Path(args.patches).glob("*.patch"))
    if not patches:
        raise SystemExit(f"eco source: no patches in {args.patches}")
    work = pathlib.Path(f"{args.copy}.new{os.getpid()}")
    shutil.rmtree(work, ignore_errors=True)
    for source in SOURCES:
        shutil.copytree(source, work / source, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(work),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode:
            raise SystemExit(f"eco source: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco source: applied {patch}")

    # DESIGN DESCRIPTIONS
    # The bench's run list lives in the descriptions, so an ECO that changes it gives the new list as its own file.
    runs = pathlib.Path(args.patches) / "bench_runs.json"
    for name in DESCRIPTIONS:
        design = json.loads(pathlib.Path(name).read_text())
        design["files"] = [moved(path, args.copy) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(path, args.copy) for path in bench["files"]]
        bench["data"] = [moved(path, args.copy) for path in bench["data"]]
        if runs.exists():
            bench["plusargs"] = json.loads(runs.read_text())
        design["model"] = moved(design["model"], args.copy)
        (work / name).write_text(json.dumps(design, indent=2) + "\n")

    # Levels of two grades build the copy side by side, so an equal copy is left in place.
    copy = pathlib.Path(args.copy)
    if copy.exists() and same_tree(copy, work):
        shutil.rmtree(work)
        return 0
    old = pathlib.Path(f"{args.copy}.old{os.getpid()}")
    if copy.exists():
        copy.rename(old)
    work.rename(copy)
    shutil.rmtree(old, ignore_errors=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
