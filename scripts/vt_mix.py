#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("SL", "L", "R")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Physical cells carry no logic, so they are listed but left out of the shares
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ParseError(Exception):
    pass


def def_masters(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != declared:
        raise ParseError(f"COMPONENTS declares {declared} but {len(masters)} were read")
    return Counter(masters)


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        instances = Counter()

        # An instance is MASTER NAME ( with an optional #(...) after the master
        for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                    body, re.M | re.S):
            if master in ("module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
                          "supply1", "tri", "wand", "wor"):
                continue
            instances[master] += 1
        modules[name] = instances
    if not modules:
        raise ParseError("no module found")

    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {tops}")

    # HIERARCHY
    def flatten(name, depth=0):
        if depth > 64:
            raise ParseError(f"hierarchy too deep under {name}")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(tops[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat or hierarchical Verilog netlist, or DEF")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = path.read_text()
        masters = def_masters(text) if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) else verilog_masters(text)
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"vt_mix: FAIL cannot read {path}: {error}")
        return 1

    counts = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        flavour = CELL.search(master)
        if not flavour:
            others[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            counts[flavour.group(1)] += count

    cells = sum(counts.values())
    if cells == 0:
        print(f"vt_mix: FAIL no standard cells found in {path}")
        return 1

    shares = {flavour: 100.0 * counts[flavour] / cells for flavour in FLAVOURS}
    figures = " ".join(f"{flavour}VT {counts[flavour]} ({shares[flavour]:.1f}%)" for flavour in FLAVOURS)
    skipped = f"; not counted: {physical} physical cells, {sum(others.values())} other instances"
    if others:
        skipped += " (" + ", ".join(f"{count} {name}" for name, count in sorted(others.items())) + ")"

    verdict = "PASS" if shares["SL"] <= args.slvt_max else "FAIL"
    print(f"vt_mix: {verdict} SLVT {shares['SL']:.1f}% (limit {args.slvt_max:.1f}%) of {cells} cells: {figures}{skipped}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
