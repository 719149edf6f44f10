#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCKS = re.compile(r"^(fakeram|fakeregfile)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# ORIGINS BY INSTANCE NAME
# Each step names the cells it adds in its own way. The first pattern that matches decides.
ORIGINS = [
    ("spare cells and their tie cells", re.compile(r"^spare_\d+_")),
    ("clock tree, memory clock buffers", re.compile(r"^clkbuf_memory_")),
    ("clock tree, trunk", re.compile(r"^clk_(trunk|root)_drive\d+$")),
    ("clock tree, buffers", re.compile(r"^clkbuf_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable port buffer", re.compile(r"^scan_en_port\d*$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair, rebuffering", re.compile(r"^rebuffer\d+$")),
    ("timing repair, restructuring", re.compile(r"^remap\d+$")),
    ("timing repair, gate cloning", re.compile(r"^clone\d+$")),
    ("timing repair, fanout splits", re.compile(r"^split\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
]


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise InputError(f"{path} has no COMPONENTS or NETS section")
    masters = {unescape(name): master for name, master in
               re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    if not masters:
        raise InputError(f"{path} lists no components")
    pins = defaultdict(list)
    for body in re.findall(r"^\s*-\s+\S+(.*?);\s*$", nets.group(1), re.M | re.S):
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        for inst, pin in connections:
            pins[inst].append((pin, connections))
    return masters, pins


def synthesized_cells(path):
    text = Path(path).read_text()
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    if not cells:
        raise InputError(f"{path} holds no cell instances")
    return len(cells)


def hold_targets(masters, pins):
    # A hold buffer's chain of buffers is followed to the pins that it finally feeds.
    def loads(inst, depth):
        found = set()
        for pin, connections in pins.get(inst, []):
            if pin != "Y":
                continue
            for other, other_pin in connections:
                if other == inst or other == "PIN":
                    continue
                master = masters.get(other, "")
                if depth < 40 and (other.startswith("hold") or PASS_THROUGH.match(master)):
                    found |= loads(other, depth + 1)
                else:
                    found.add(other_pin if not BLOCKS.match(master) else "memory")
        return found

    kinds = Counter()
    for inst in masters:
        if not re.match(r"^hold\d+$", inst):
            continue
        targets = loads(inst, 0)
        if "memory" in targets:
            kinds["hold buffers, memory inputs"] += 1
        elif targets == {"SI"}:
            kinds["hold buffers, scan shift paths"] += 1
        else:
            kinds["hold buffers, functional paths"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed or placed DEF")
    parser.add_argument("--synthesized", help="synthesized netlist, for the count that synthesis gave")
    args = parser.parse_args()
    try:
        masters, pins = read_def(args.layout)
        synthesized = synthesized_cells(args.synthesized) if args.synthesized else None
    except (InputError, OSError) as error:
        print(f"cell_origins: FAIL cannot count: {error}")
        return 1

    origins = Counter()
    physical = 0
    memories = 0
    for inst, master in masters.items():
        if PHYSICAL.match(master):
            physical += 1
            continue
        if BLOCKS.match(master):
            memories += 1
            continue
        origin = next((label for label, pattern in ORIGINS if pattern.match(inst)), None)
        if origin is None and master.startswith("TIE") and re.search(r"_\d+$", inst) and not inst.startswith("_"):
            origin = "tie cells of the flow"
        if origin is None:
            origin = "synthesis"
        origins[origin] += 1
    holds = hold_targets(masters, pins)
    if sum(holds.values()) != origins["hold buffers"]:
        print("cell_origins: FAIL the hold buffers could not all be traced")
        return 1
    del origins["hold buffers"]
    origins.update(holds)

    placed = sum(origins.values())
    print(f"{'origin':40s} {'cells':>7s} {'share':>7s}")
    for label, count in sorted(origins.items(), key=lambda item: -item[1]):
        print(f"{label:40s} {count:7d} {100.0 * count / placed:6.1f}%")
    print(f"{'placed cells, taps and fill left out':40s} {placed:7d}")
    print(f"{'memories':40s} {memories:7d}")
    print(f"{'taps, fill and decaps':40s} {physical:7d}")
    if synthesized is not None:
        print(f"{'cells in the synthesized netlist':40s} {synthesized:7d}")
        print(f"{'placed over synthesized':40s} {placed - synthesized:+7d} ({100.0 * (placed - synthesized) / synthesized:+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
