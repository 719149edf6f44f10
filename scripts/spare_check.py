#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLOP, InputError, Netlist, read_def, read_lefs  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SPARE_UNITS", "SPARE_WORD_LIMIT", "SPARE_REACH",
            "SPARE_BACKGROUND_REACH", "SPARE_GATES", "SPARE_FLOP", "SPARE_TIE", "SPARE_TIE_HIGH"]
SYNCHRONIZER = re.compile(r"^u_\w*sync$")
PREFIX = "spare_"


def fail(message):
    print(f"spare_check: FAIL {message}")
    sys.exit(1)


def settings_of(config):
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set, so the settings cannot be expanded")
    program = "".join(f"$(info {name}=$({name}))\n" for name in SETTINGS) + "all: ;\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(config), "-f", "-", "all"],
                            input=program, capture_output=True, text=True, cwd=ROOT)
    if result.returncode:
        raise InputError(f"make cannot read {config}: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if not values.get(name, "").strip()]
    if missing:
        raise InputError(f"settings missing from {config}: {' '.join(missing)}")
    return {name: values[name].strip() for name in SETTINGS}


# REGISTERS
# The same query as the spare stage's: a register of a control unit, outside the generate arrays, in a word of at
# most the word limit, is a control register. Synchronizers take no fix, so they are judged against neither bound.
def registers_of(design, netlist, settings):
    units = settings["SPARE_UNITS"].split()
    limit = int(settings["SPARE_WORD_LIMIT"])
    words = Counter()
    found = []
    for name, component in design["components"].items():
        if not FLOP.match(component["master"]) or name.startswith(PREFIX):
            continue
        parts = name.replace("\\", "").split("$")[0].split(".")
        word = re.sub(r"\[\d+\]", "", ".".join(parts))
        words[word] += 1
        if any(SYNCHRONIZER.match(part) for part in parts):
            continue
        control = parts[0] in units and not any(part.startswith("g_") for part in parts)
        found.append((name, word, control))
    registers = []
    for name, word, control in found:
        source = netlist.source(name, "CLK", through_gates=True)
        clock = source[1].replace("\\", "") if source and source[0] == "PIN" else None
        if clock not in ("clk", "hclk"):
            raise InputError(f"register {name} is clocked from {source}")
        registers.append((name, clock, control and words[word] <= limit))
    return registers


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["location"]
    return x + width / 2, y + height / 2


def def_name(name, components):
    if name in components:
        return name
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return escaped if escaped in components else None


# BINDING
# The ECO's binding report names the spares that its patch takes, the start cells' pins that it moves to other nets
# and the scan link that it cuts. Only the first two are read here.
def read_binding(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        raise InputError(f"cannot read the binding {path}: {error}")
    if not rows or not {"patch_cell", "type", "spare"} <= set(rows[0]):
        raise InputError(f"{path} has no binding rows with patch_cell, type and spare")
    taken = {}
    moves = {}
    for row in rows:
        cell, master, target = row["patch_cell"].strip(), row["type"].strip(), (row["spare"] or "").strip()
        if cell.startswith("scan "):
            continue
        if cell.startswith("move "):
            owner, _, pin = cell[5:].strip().rpartition("/")
            if not owner or not pin or not target:
                raise InputError(f"cannot read the move row '{','.join(row.values())}'")
            moves[(owner, pin)] = target
            continue
        if not target.startswith(PREFIX):
            raise InputError(f"patch cell {cell} is bound to '{target}', which is no spare")
        if target in taken:
            raise InputError(f"spare {target} is bound twice, to {taken[target][0]} and {cell}")
        taken[target] = (cell, master)
    if not taken:
        raise InputError(f"{path} takes no spare")
    return taken, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--move", nargs=3, metavar=("GROUPS", "DX", "DY"),
                        help="judge the layout with the cells of the groups that match GROUPS moved by DX and DY um")
    parser.add_argument("--binding", help="ECO binding report: its spares are judged as functional cells")
    args = parser.parse_args()

    try:
        settings = settings_of(args.settings)
        macros, _ = read_lefs([settings["TECH_LEF"]] + settings["SC_LEF"].split()
                              + settings["ADDITIONAL_LEFS"].split())
        design = read_def(args.layout)
        netlist = Netlist(design, macros)
        registers = registers_of(design, netlist, settings)
        taken, moves = read_binding(args.binding) if args.binding else ({}, {})
    except InputError as error:
        fail(str(error))
    components = design["components"]
    if any(components[name]["location"] is None for name, _, _ in registers):
        fail(f"{args.layout} has unplaced registers")
    if args.move:
        group, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
        moved = [name for name in components
                 if name.startswith(PREFIX) and fnmatch.fnmatchcase("_".join(name.split("_")[:2]), group)]
        if not moved:
            fail(f"no group matches {group}")
        for name in moved:
            x, y = components[name]["location"]
            components[name]["location"] = (x + dx, y + dy)
        print(f"spare_check: {len(moved)} cells of the groups {group} moved by {dx} {dy} um")

    # SPARES
    # Each spare's inputs must be on its group's tie net, its outputs open, and a spare flop's clock on the tree of
    # the clock that its name gives.
    gates = {entry.split(":")[0]: int(entry.split(":")[1]) for entry in settings["SPARE_GATES"].split()}
    types = defaultdict(list)
    taken_types = defaultdict(list)
    taken_flops = []
    problems = []
    groups = set()
    ties_high = set()
    tie_nets = {}
    for name, (patch, master) in taken.items():
        if name not in components:
            problems.append(f"taken spare {name} (patch cell {patch}) is not in the layout")
        elif components[name]["master"] != master:
            problems.append(f"taken spare {name} is a {components[name]['master']}, the binding gives {master}")
    for name, component in components.items():
        if not name.startswith(PREFIX):
            continue
        master = component["master"]
        if component["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        group = name.split("_")[1]
        groups.add(group)
        if master in (settings["SPARE_TIE"], settings["SPARE_TIE_HIGH"]):
            if master == settings["SPARE_TIE_HIGH"]:
                ties_high.add(group)
            for pin, info in macros[master]["pins"].items():
                net = netlist.pin_net.get((name, pin))
                if info["direction"] == "OUTPUT" and net:
                    tie_nets[net] = name
            continue
        if master not in gates and master != settings["SPARE_FLOP"]:
            problems.append(f"{name} is a {master}, which is no spare type")
            continue
        kind = master
        wiring = []
        rewired = False
        for pin, info in macros[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.pin_net.get((name, pin))
            if info["direction"] == "OUTPUT":
                loads = [load for load in netlist.loads(net) if load[0] != name] if net else []
                if name in taken and not loads:
                    wiring.append(f"{name}/{pin} drives nothing")
                elif name not in taken and net and len(netlist.nets[net]) > 1:
                    wiring.append(f"{name}/{pin} drives {net}")
                continue
            if pin == "CLK":
                source = netlist.source(name, "CLK", through_gates=True)
                clock = source[1].replace("\\", "") if source and source[0] == "PIN" else None
                if clock is None or f"_flop_{clock}_" not in name:
                    wiring.append(f"{name}/CLK leads to {source}")
                kind = f"{master} on {clock}"
                continue
            driver = netlist.driver(net) if net else None
            tie = f"{PREFIX}{group}_tie"
            if name in taken:
                if driver is None:
                    wiring.append(f"{name}/{pin} has no driver (net {net})")
                elif driver[0] == "PIN" or not components[driver[0]]["master"].startswith("TIE"):
                    rewired = True
            elif driver is None or driver[0] != tie:
                wiring.append(f"{name}/{pin} is not tied by {tie} (net {net}, driver {driver})")
        if name in taken:
            if not rewired:
                wiring.append(f"{name} is bound to {taken[name][0]}, but every input is still on a tie cell")
            problems += wiring
            taken_types[kind].append(name)
            if master == settings["SPARE_FLOP"]:
                taken_flops.append((name, kind.split(" on ")[-1]))
            continue
        if wiring and args.binding:
            problems.append(f"{name} is wired but not taken in the binding: {'; '.join(wiring[:3])}")
        elif wiring:
            problems += wiring
        else:
            types[kind].append(centre(component, macros))

    # TIE NETS
    # A tie-low net ties the inputs of its group's free spares. A start cell's input may join it only where the binding
    # moves that pin there, and a tie-high net drives nothing but the inputs of taken spares and of moved pins.
    for net, tie in sorted(tie_nets.items()):
        for owner, pin in netlist.nets[net]:
            if owner == tie or owner in taken or (owner.startswith(PREFIX) and owner in components):
                continue
            moved = next((target for (cell, moved_pin), target in moves.items()
                          if moved_pin == pin and def_name(cell, components) == owner), None)
            if moved == net:
                continue
            problems.append(f"{owner}/{pin} is on the tie net {net} of {tie}"
                            + (", and the binding moves no such pin there" if args.binding else ""))

    # MOVES
    for (cell, pin), target in sorted(moves.items()):
        owner = def_name(cell, components)
        net = netlist.pin_net.get((owner, pin)) if owner else None
        if owner is None:
            problems.append(f"the binding moves {cell}/{pin}, which is not in the layout")
        elif net != target:
            problems.append(f"the binding moves {cell}/{pin} to {target}, but the layout has it on {net}")
    for group in sorted(groups - ties_high):
        problems.append(f"group {PREFIX}{group} has no tie-high cell")
    wanted = list(gates) + [f"{settings['SPARE_FLOP']} on clk", f"{settings['SPARE_FLOP']} on hclk"]
    for kind in wanted:
        if not types[kind]:
            problems.append(f"no spare {kind}")

    # REACH
    # For each type, the farthest register from its nearest spare of that type. A flop type is judged against the
    # registers of its own clock.
    # A taken flop is a register of the fix from now on, so it counts among the control registers of its clock.
    free = "free " if args.binding else ""
    reach = float(settings["SPARE_REACH"])
    background = float(settings["SPARE_BACKGROUND_REACH"])
    registers = registers + [(name, clock, True) for name, clock in taken_flops]
    lines = []
    for kind in wanted:
        if not types[kind]:
            continue
        clock = kind.split(" on ")[1] if " on " in kind else None
        spares = numpy.array(types[kind])
        for label, bound, chosen in (("control", reach, True), ("any", background, False)):
            names = [name for name, own_clock, control in registers
                     if (control or not chosen) and (clock is None or own_clock == clock)]
            if not names:
                problems.append(f"no {label} register for {kind}")
                continue
            points = numpy.array([centre(components[name], macros) for name in names])
            nearest = (numpy.abs(points[:, None, 0] - spares[None, :, 0])
                       + numpy.abs(points[:, None, 1] - spares[None, :, 1])).min(axis=1)
            worst = int(nearest.argmax())
            lines.append(f"{kind:28s} {len(spares):4d} {free}spares  {label:7s} {len(names):6d} registers  farthest "
                         f"{nearest[worst]:5.1f} um (bound {bound:.0f}) at {names[worst]}")
            if nearest[worst] > bound:
                problems.append(f"{kind} {label} cover {nearest[worst]:.1f} um from the nearest {free}spare, above "
                                f"{bound:.0f} um, at {names[worst]}")

    for line in lines:
        print(line)
    if args.binding:
        for kind in sorted(taken_types):
            print(f"taken {kind:28s} {len(taken_types[kind]):2d}: {' '.join(sorted(taken_types[kind]))}")
        if taken_flops:
            print(f"taken flops counted as control registers: {' '.join(name for name, _ in taken_flops)}")
    count = sum(1 for name in components if name.startswith(PREFIX))
    control = sum(1 for _, _, chosen in registers if chosen)
    summary = (f"{count} spare cells in {len(groups)} groups"
               + (f", {len(taken)} taken by {Path(args.binding).name}" if args.binding else "")
               + f"; bounds {reach:.0f} um from {control} control registers and {background:.0f} um from all "
               f"{len(registers)} registers to the nearest {free}spare of each type")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems, first {problems[0]}; {summary}")
    print(f"spare_check: PASS {summary}")


if __name__ == "__main__":
    main()
