"""Binds a metal-only patch to the free spare cells of a routed layout, and writes the rewiring for the layout step.

The patch names its gates by spare type, its inputs by nets of the start netlist, its flops by the register that
each one becomes, and the pins of start cells that move to new nets. Each gate is bound to the nearest free spare of
its type, nearest to the mean place of the cells that it connects to, and each taken flop joins the scan chain link
nearest to it.
"""

import argparse
import collections
import csv
import json
import math
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SPARE = re.compile(r"^spare_(\d+)_")
OUTPUT_PINS = {"Y", "QN", "H", "L"}
PASSES = 30


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        kind, name = match.group(1), plain(match.group(2))
        if kind in ("wire", "input", "output", "module", "assign"):
            continue
        cells[name] = (kind, {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3).strip())})
    return cells


def read_places(def_path, lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y in COMPONENT.findall(section):
        width, height = sizes.get(master, (0.0, 0.0))
        places[plain(name.replace("\\[", "[").replace("\\]", "]"))] = (int(x) / units + width / 2,
                                                                      int(y) / units + height / 2)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="rewiring commands for the layout step")
    parser.add_argument("--binding", required=True, help="binding report")
    parser.add_argument("--rename", required=True, help="spare flop to register names, for the proof")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    cells = read_netlist(args.netlist)
    places = read_places(args.def_path, args.lef)
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            (drivers.__setitem__(net, name) if pin in OUTPUT_PINS else loads[net].append(name))

    # FREE SPARES
    # A spare is free while every input but the clock is on its group's tie net and its output is open.
    free = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        group = SPARE.match(name)
        if not group or "_tie" in name:
            continue
        tie = f"spare_{group.group(1)}_tie_low"
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"}
        if all(net == tie for net in inputs.values()) and not any(pin in OUTPUT_PINS for pin in pins):
            free[kind].append(name)

    # PLACES
    # A gate sits at the mean place of the start cells that drive its inputs and read its output, and of the
    # gates and flops of the patch next to it, which start where their own start cells are.
    parts = dict(patch["cells"])
    parts.update(patch["flops"])
    outputs = {part["out"]: name for name, part in parts.items()}
    move_loads = collections.defaultdict(list)
    for move in patch["moves"]:
        if not move["net"].startswith("@"):
            move_loads[move["net"]].append(plain(move["cell"]))
    for move in patch["moves"]:
        if plain(move["cell"]) not in cells:
            raise SystemExit(f"eco bind: no cell {move['cell']} in the start netlist")
        if move["pin"] not in cells[plain(move["cell"])][1]:
            raise SystemExit(f"eco bind: {move['cell']} has no connected pin {move['pin']}")

    def neighbours(name):
        part = parts[name]
        found = []
        for net in part["pins"].values():
            if net.startswith("@"):
                continue
            if net in outputs:
                found.append(("part", outputs[net]))
            elif net in drivers:
                found.append(("cell", drivers[net]))
            elif net not in loads:
                raise SystemExit(f"eco bind: {name} reads {net}, which the start netlist lacks")
        for other, part_other in parts.items():
            if part["out"] in part_other["pins"].values() and other != name:
                found.append(("part", other))
        found.extend(("cell", cell) for cell in move_loads[part["out"]])
        return found

    anchors = {name: neighbours(name) for name in parts}
    place = {}
    for name in parts:
        fixed = [places[cell] for kind, cell in anchors[name] if kind == "cell"]
        if fixed:
            place[name] = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
    for _ in range(PASSES):
        for name in parts:
            points = [places[cell] if kind == "cell" else place[cell] for kind, cell in anchors[name]
                      if kind == "cell" or cell in place]
            if points:
                place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for name in parts:
        if name not in place:
            raise SystemExit(f"eco bind: {name} connects to no start cell")

    # BINDING
    # Gates with the fewest patch neighbours are bound first, and each bound gate then anchors the rest.
    order = sorted(parts, key=lambda name: (sum(kind == "part" for kind, _ in anchors[name]), name))
    bound = {}
    for name in order:
        kind = parts[name]["type"]
        points = [places[cell] if where == "cell" else places[bound[cell]] if cell in bound else place[cell]
                  for where, cell in anchors[name]]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        choices = sorted(free[kind], key=lambda spare: (distance(places[spare], target), spare))
        if not choices:
            raise SystemExit(f"eco bind: no free {kind} left for {name}")
        bound[name] = choices[0]
        free[kind].remove(choices[0])
        place[name] = target

    # REWIRING
    lines = ["# Written by scripts/eco_bind.py from the patch and the start layout."]
    ties = {}

    def net_of(token, spare):
        group = SPARE.match(spare).group(1)
        if token == "@tie_high":
            ties[group] = f"spare_{group}_tie_high_net"
            return ties[group]
        if token == "@tie_low":
            return f"spare_{group}_tie_low"
        return token

    rows = []
    for name in order:
        part, spare = parts[name], bound[name]
        pins = {pin: net_of(net, spare) for pin, net in part["pins"].items()}
        output = "QN" if name in patch["flops"] else "Y"
        lines.append(f"eco_take {spare} {output} {{{part['out']}}} "
                     + " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items())))
        rows.append({"patch_cell": name, "type": part["type"], "spare": spare,
                     "distance_um": f"{distance(places[spare], place[name]):.1f}"})
    for group, net in sorted(ties.items()):
        lines.insert(1, f"eco_tie_high spare_{group}_tie_high {net}")

    for move in patch["moves"]:
        cell = plain(move["cell"])
        if move["net"] == "@tie_low":
            nearest = min((spare for spare in places if spare.endswith("_tie") and SPARE.match(spare)),
                          key=lambda spare: (distance(places[spare], places[cell]), spare))
            net = f"{nearest}_low"
        else:
            net = move["net"]
        lines.append(f"eco_move {{{cell}}} {move['pin']} {{{net}}}")
        rows.append({"patch_cell": f"move {cell}/{move['pin']}", "type": cells[cell][0], "spare": net,
                     "distance_um": ""})

    # SCAN
    # A taken flop takes the place of one link of a chain: the link's net feeds the flop's SI, and the flop's
    # output feeds the link's far end. The link is the nearest one with both ends on the flop's own clock leaf,
    # and no synchronizer at either end, so that the new shift paths see the skew of one leaf.
    renames = {}
    taken_links = set()
    for name, part in patch["flops"].items():
        spare = bound[name]
        leaf = cells[spare][1]["CLK"]
        best = None
        for far, (kind, pins) in cells.items():
            if "SI" not in pins or SPARE.match(far) or "sync" in far or pins.get("CLK") != leaf:
                continue
            link = pins["SI"]
            near = drivers.get(link)
            if near is None or link in taken_links:
                continue
            source = near
            while cells[source][0].startswith(("BUF", "HB")) and "A" in cells[source][1]:
                source = drivers.get(cells[source][1]["A"], source)
                if source == near:
                    break
            if "sync" in source or cells[source][1].get("CLK") != leaf:
                continue
            cost = distance(places[far], places[spare]) + distance(places[near], places[spare])
            if best is None or (cost, far) < best[0]:
                best = ((cost, far), far, link, pins["SE"])
        if best is None:
            raise SystemExit(f"eco bind: no chain link on {leaf} for {spare}")
        (cost, _), far, link, enable = best
        taken_links.add(link)
        lines.append(f"eco_scan {spare} {{{link}}} {{{enable}}} {{{far}}} {{{part['out']}}}")
        rows.append({"patch_cell": f"scan {name}", "type": "link", "spare": f"{link} -> {far}",
                     "distance_um": f"{cost:.1f}"})
        renames[spare] = part["register"]

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.binding, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["patch_cell", "type", "spare", "distance_um"])
        writer.writeheader()
        writer.writerows(rows)
    with open(args.rename, "w") as out:
        json.dump(renames, out, indent=2)
        out.write("\n")
    for row in rows:
        print(f"eco bind: {row['patch_cell']} -> {row['spare']} {row['distance_um']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
