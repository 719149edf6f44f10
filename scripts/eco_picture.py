"""Draws where a metal-only ECO went: the die, every placed cell in grey, the free spares in blue, the taken spares
in red and the wires of the nets that the ECO touched, one colour per metal layer.

The routed picture of a level shows every wire, so a fix of a few dozen nets is lost in it. This picture reads the
ECO's final DEF and its rewiring, and shows the ECO alone, for the run records.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
WIRE_WIDTH_UM = 0.3
# Layer, colour of the frame and fill, for each class of shape.
STYLES = {
    "cells": (0xB0B0B0, 0x505050),
    "free": (0x4080FF, 0x2050C0),
    "taken": (0xFF3030, 0xFF3030),
    "M1": (0xFFFFFF, 0xFFFFFF), "M2": (0x40FF40, 0x40FF40), "M3": (0xFFC000, 0xFFC000),
    "M4": (0xFF60FF, 0xFF60FF), "M5": (0x00E0E0, 0x00E0E0), "M6": (0xFFFF60, 0xFFFF60),
    "M7": (0xFF9060, 0xFF9060),
}


def fail(message):
    print(f"eco_picture: FAIL {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def touched(rewiring):
    """The spares that the ECO took, the nets on their pins and on the moved pins, and their groups' tie nets."""
    spares, nets = set(), set()
    for line in open(rewiring):
        words = line.replace("{", " ").replace("}", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "eco_take":
            spares.add(words[1])
            nets.update(words[3::2])
        elif words[0] == "eco_move":
            nets.update(words[3:])
        elif words[0] == "eco_scan":
            spares.add(words[1])
            nets.update([words[2], words[3], words[5]])
    # Each taken spare's pins left its group's tie net, which was routed again too.
    nets.update(f"{spare[:len('spare_000')]}_tie_low" for spare in spares)
    return spares, nets


def routed_segments(text, names, units):
    """Yields (layer, x1, y1, x2, y2) in um for the routed wires of the named nets."""
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", record)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer, points, x, y = tokens[0], [], None, None
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT":
                    # A patch of metal given relative to the last point, not a point of the path.
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "VIRTUAL":
                    yield from segments(layer, points)
                    points = []
                    index += 1
                elif tokens[index] == "(":
                    px, py = tokens[index + 1], tokens[index + 2]
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x / units, y / units))
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
            yield from segments(layer, points)


def segments(layer, points):
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        yield layer, x1, y1, x2, y2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rewiring", required=True, help="the ECO's rewiring, written by scripts/eco_bind.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+"
                                                      r"(-?\d+)\s*\)", text).groups()]
    sizes = lef_sizes(args.lef)
    spares, nets = touched(args.rewiring)
    if not spares or not nets:
        fail(f"{args.rewiring} names no taken spare or no net")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    index = {name: layout.layer(number, 0, name) for number, name in enumerate(STYLES, start=1)}
    top.shapes(layout.layer(100, 0, "die")).insert(db.DBox(*die))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found_taken, counts = set(), {"cells": 0, "free": 0, "taken": 0}
    for name, master, x, y, _ in COMPONENT.findall(section):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if not width:
            continue
        plain = name.replace("\\", "")
        kind = "taken" if plain in spares else "free" if plain.startswith("spare_") else "cells"
        found_taken.update({plain} & spares)
        counts[kind] += 1
        x0, y0 = int(x) / units, int(y) / units
        box = db.DBox(x0, y0, x0 + width, y0 + height)
        if kind == "taken":
            box = box.enlarged(1.5, 1.5)
        top.shapes(index[kind]).insert(box)
    if found_taken != spares:
        fail(f"the DEF lacks the taken spares {sorted(spares - found_taken)}")

    wires = 0
    for layer, x1, y1, x2, y2 in routed_segments(text, nets, units):
        if layer not in index:
            continue
        half = WIRE_WIDTH_UM / 2
        top.shapes(index[layer]).insert(db.DBox(min(x1, x2) - half, min(y1, y2) - half,
                                                max(x1, x2) + half, max(y1, y2) + half))
        wires += 1
    if not wires:
        fail("no routed wire of a touched net was found")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    numbers = {name: number for number, name in enumerate(STYLES, start=1)}
    numbers["die"] = 100
    for name, (frame, fill) in list(STYLES.items()) + [("die", (0xFFFFFF, 0x000000))]:
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[name]}/0@{cellview + 1}"
        node.frame_color, node.fill_color = frame, fill
        node.dither_pattern = 1 if name == "die" else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: PASS {counts['taken']} taken spares, {counts['free']} free spares, {counts['cells']} other "
          f"cells, {wires} wire segments of {len(nets)} touched nets, in {args.png}")


if __name__ == "__main__":
    main()
