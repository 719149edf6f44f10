#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A pin shape on each edge as the placer draws it: long across the edge, on the layer that runs across it.
EDGE_LAYERS = {"W": "M4", "E": "M4", "S": "M5", "N": "M5"}


class CaseError(Exception):
    pass


# MOVED PIN
# The pin keeps its size and net, and goes onto the middle of the widest gap between the pins already on the new
# edge, so that it overlaps none of them.
def move_pin(arguments):
    try:
        text = Path(arguments.layout).read_text()
    except OSError as error:
        raise CaseError(f"cannot read {arguments.layout}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise CaseError(f"{arguments.layout} has no UNITS, no rectangular DIEAREA or no PINS section")
    x0, y0, x1, y1 = map(int, die.groups())

    shape = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                       r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")
    statements = {}
    position = pins.start(1)
    for statement in pins.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            statements[head.group(1).replace("\\", "")] = (position, statement)
        position += len(statement) + 1
    if arguments.pin not in statements:
        raise CaseError(f"{arguments.layout} has no pin {arguments.pin}")
    start, statement = statements.pop(arguments.pin)
    if len(shape.findall(statement)) != 1:
        raise CaseError(f"pin {arguments.pin} is not one placed shape with orientation N")

    def edge(found):
        x, y = int(found.group(6)), int(found.group(7))
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        return min(distances, key=distances.get)

    layer, left, bottom, right, top, _, _ = shape.search(statement).groups()
    if edge(shape.search(statement)) == arguments.edge:
        raise CaseError(f"pin {arguments.pin} is already on edge {arguments.edge}")

    # Centres of the signal pins on the new edge, along it
    along = []
    for _, body in statements.values():
        found = shape.search(body)
        if found and "USE POWER" not in body and "USE GROUND" not in body and edge(found) == arguments.edge:
            along.append(int(found.group(7)) if arguments.edge in "WE" else int(found.group(6)))
    low, high = (y0, y1) if arguments.edge in "WE" else (x0, x1)
    ends = [low] + sorted(along) + [high]
    gap, middle = max((b - a, (a + b) // 2) for a, b in zip(ends, ends[1:]))

    half_long = max(abs(int(left)), abs(int(right)), abs(int(bottom)), abs(int(top)))
    half_short = min(abs(int(left)), abs(int(right)), abs(int(bottom)), abs(int(top)))
    if arguments.edge in "WE":
        box = (-half_long, -half_short, half_long, half_short)
        place = (x0 + half_long if arguments.edge == "W" else x1 - half_long, middle)
    else:
        box = (-half_short, -half_long, half_short, half_long)
        place = (middle, y0 + half_long if arguments.edge == "S" else y1 - half_long)
    moved = shape.sub(lambda found: f"+ LAYER {EDGE_LAYERS[arguments.edge]} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
                      f"\n        + {'FIXED' if 'FIXED' in found.group(0) else 'PLACED'} ( {place[0]} {place[1]} ) N",
                      statement)
    Path(arguments.out).write_text(text[:start] + moved + text[start + len(statement):])
    print(f"floorplan_cases: {arguments.out} has {arguments.pin} moved from {layer} to {EDGE_LAYERS[arguments.edge]} "
          f"at {place[0]} {place[1]} on edge {arguments.edge}, in a gap of {gap / int(units.group(1)):.3f} um")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move-pin", help="write the DEF with one pin moved onto another edge")
    move.add_argument("layout")
    move.add_argument("out")
    move.add_argument("--pin", required=True)
    move.add_argument("--edge", required=True, choices=sorted(EDGE_LAYERS))
    arguments = parser.parse_args()
    try:
        {"move-pin": move_pin}[arguments.command](arguments)
    except CaseError as error:
        # Exit 2, so a check that must fail on the case never takes a case that was not written for a failure.
        print(f"floorplan_cases: cannot write the case: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
