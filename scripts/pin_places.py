#!/usr/bin/env python3
"""Write the signal pins of a placed DEF as a table of frozen pin places for the floorplan."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)"
                 r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\w+)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        print(f"pin_places: FAIL {args.def_file} has no UNITS or PINS section")
        return 1
    scale = float(units.group(1))
    rows = []
    for statement in pins.group(1).split(";"):
        if not statement.strip() or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        found = PIN.search(statement)
        if not found:
            print(f"pin_places: FAIL cannot read the pin '{statement.strip()[:80]}'")
            return 1
        name, layer, x0, y0, x1, y1, x, y, orient = found.groups()
        if orient != "N":
            print(f"pin_places: FAIL pin {name} has orientation {orient}")
            return 1
        centre_x = (int(x) + (int(x0) + int(x1)) / 2) / scale
        centre_y = (int(y) + (int(y0) + int(y1)) / 2) / scale
        width = (int(x1) - int(x0)) / scale
        height = (int(y1) - int(y0)) / scale
        rows.append(f"{name.replace(chr(92), '')} {layer} {centre_x:.4f} {centre_y:.4f} {width:.4f} {height:.4f}")
    if not rows:
        print(f"pin_places: FAIL {args.def_file} has no signal pins")
        return 1

    header = [f"# Signal pin places of gyor_ipu as {args.source} placed them, written by scripts/pin_places.py.",
              "# Each line gives the pin, its layer, the centre of its shape and the shape's width and height, in um."]
    args.output.write_text("\n".join(header + rows) + "\n")
    print(f"pin_places: wrote {len(rows)} pins to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
