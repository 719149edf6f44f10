#!/usr/bin/env python3
"""Write a layout whose pointer loop carries a cell named as hold repair names its buffers."""

import argparse
import re
import sys
from pathlib import Path

HOLD_NAME = "hold999999"


def loop_cell(report):
    text = Path(report).read_text()
    start = text.find("pointer loop, worst path from the key stage to the issue stage")
    if start < 0:
        raise SystemExit(f"loop_cases: {report} has no loop path")
    section = text[start:].split("data arrival time", 1)[0]
    for name, master in re.findall(r"[\^v] (_\d+_)/\w+ \((\w+)\)", section):
        if not master.startswith(("SDF", "DFF", "ICG")):
            return name
    raise SystemExit(f"loop_cases: no logic cell with a plain name on the loop path of {report}")


def renamed(source, target, name):
    pattern = re.compile(rf"(?<![\w\\]){re.escape(name)}(?!\w)")
    text = Path(source).read_text()
    count = len(pattern.findall(text))
    if not count:
        raise SystemExit(f"loop_cases: {name} is not in {source}")
    Path(target).write_text(pattern.sub(HOLD_NAME, text))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the pointer loop check's report")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("out_def")
    parser.add_argument("out_spef")
    args = parser.parse_args()

    name = loop_cell(args.report)
    in_def = renamed(args.def_file, args.out_def, name)
    in_spef = renamed(args.spef, args.out_spef, name)
    print(f"loop_cases: {name} on the loop path renamed {HOLD_NAME}, {in_def} times in the DEF and {in_spef} in the SPEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
