#!/usr/bin/env python3
"""Break a sign-off run's workload power down by unit, by kind and by memory."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x64", "fakeregfile_128x64")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MEMORY_ENABLES = {"fakeram_256x64": ["ce_in", "we_in"], "fakeregfile_128x64": ["wen_in", "ren_in"]}
MEMORY_CLOCKS = {"fakeram_256x64": ["clk"], "fakeregfile_128x64": ["wclk", "rclk"]}
KINDS = ["memories", "clock tree", "clock gates", "registers", "combinational"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = pattern.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed activity line")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_power(path):
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"{path} has no instance power table")
    return rows


def read_netlist(path):
    """Instances with their output nets and input nets, from a flat gate-level netlist."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*)\)", re.S)
    outputs = {}
    inputs = {}
    for found in statement.finditer(body):
        master, name, pins = found.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in connection.findall(pins):
            nets = [item.strip().lstrip("\\") for item in net.strip("{}").split(",") if item.strip()]
            target = outputs if pin in OUTPUT_PINS else inputs
            target.setdefault(name, []).extend(nets)
    if not outputs:
        fail(f"{path} has no instances")
    return outputs, inputs


def kind_of(name, cell):
    if cell in MACROS:
        return "memories"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clk_", "clkload")):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "combinational"


def unit_of(name):
    if not name.startswith("u_"):
        return None
    return name.split(".")[0]


def attribute(rows, outputs, inputs):
    """Name a unit for every cell: its own, else that of the named cells its outputs reach first."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, nets in inputs.items():
        for net in nets:
            loads[net].append(name)
    for name, nets in outputs.items():
        for net in nets:
            drivers[net] = name
    units = {}
    for row in rows:
        name = row["instance"]
        if unit_of(name):
            units[name] = unit_of(name)
    for row in rows:
        name = row["instance"]
        if name in units or float(row["total_w"]) == 0.0:
            continue
        for direction in ("forward", "backward"):
            found = collections.Counter()
            seen = {name}
            frontier = [name]
            for _ in range(40):
                following = []
                for cell in frontier:
                    if direction == "forward":
                        neighbours = [load for net in outputs.get(cell, []) for load in loads.get(net, [])]
                    else:
                        neighbours = [drivers[net] for net in inputs.get(cell, []) if net in drivers]
                    for neighbour in neighbours:
                        if neighbour in seen:
                            continue
                        seen.add(neighbour)
                        if unit_of(neighbour):
                            found[unit_of(neighbour)] += 1
                        else:
                            following.append(neighbour)
                if found or not following:
                    break
                frontier = following
            if found:
                units[name] = found.most_common(1)[0][0]
                break
        units.setdefault(name, "ports and ties")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off output folder of the level")
    parser.add_argument("--json", type=Path, help="write the figures here too")
    args = parser.parse_args()

    rows = read_power(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    outputs, inputs = read_netlist(args.run / "layout" / "final.v")
    report = json.loads((args.run / "report.json").read_text())
    if "power_mw" not in report.get("figures", {}):
        fail("the sign-off report has no power figure")
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("the activity has no clk port")
    edges = clock_rate[0] / 2

    total = sum(float(row["total_w"]) for row in rows) * 1e3
    leakage = sum(float(row["leakage_w"]) for row in rows) * 1e3
    units = attribute(rows, outputs, inputs)
    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for row in rows:
        power = float(row["total_w"]) * 1e3
        if power == 0.0:
            continue
        kind = kind_of(row["instance"], row["cell"])
        by_kind[kind] += power
        unit = "clock tree" if kind == "clock tree" else units[row["instance"]]
        by_unit[unit][kind] += power

    figures = {
        "signoff_power_mw": report["figures"]["power_mw"],
        "own_power_mw": total,
        "limits_addition_mw": report["figures"]["power_mw"] - total,
        "leakage_mw": leakage,
        "kinds": dict(by_kind),
        "units": {unit: dict(kinds) for unit, kinds in by_unit.items()},
        "memories": {},
        "clock_gates": {},
    }
    print(f"sign-off power {figures['signoff_power_mw']:.1f} mW, the block's own {total:.1f} mW, "
          f"added by the limits {figures['limits_addition_mw']:.1f} mW, leakage {leakage:.2f} mW of the own")
    print("\nby kind (mW)")
    for kind in KINDS:
        print(f"  {kind:14s} {by_kind[kind]:7.2f}")
    print("\nby unit (mW)")
    print(f"  {'unit':18s}" + "".join(f"{kind:>15s}" for kind in KINDS) + f"{'total':>9s}")
    for unit, kinds in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:18s}" + "".join(f"{kinds[kind]:15.2f}" for kind in KINDS) + f"{sum(kinds.values()):9.2f}")

    print("\nmemories: power, clock edges and enable share of the workload's clk cycles")
    for row in rows:
        if row["cell"] not in MACROS:
            continue
        name = row["instance"]
        entry = {"power_mw": float(row["total_w"]) * 1e3}
        for pin in MEMORY_CLOCKS[row["cell"]]:
            if f"{name}.{pin}" not in activity:
                fail(f"no activity on {name}.{pin}")
            entry[f"{pin}_edges_per_cycle"] = activity[f"{name}.{pin}"][0] / 2 / edges
        for pin in MEMORY_ENABLES[row["cell"]]:
            if f"{name}.{pin}" not in activity:
                fail(f"no activity on {name}.{pin}")
            entry[f"{pin}_share"] = activity[f"{name}.{pin}"][1]
        figures["memories"][name] = entry
        print(f"  {name:40s} " + " ".join(f"{key} {value:.3f}" for key, value in entry.items()))

    print("\nclock gates: share of cycles enabled, by group")
    groups = collections.defaultdict(list)
    for row in rows:
        if not row["cell"].startswith("ICG"):
            continue
        name = row["instance"]
        if f"{name}.ENA" not in activity:
            fail(f"no activity on {name}.ENA")
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups[group].append(activity[f"{name}.ENA"][1])
    for group, shares in sorted(groups.items()):
        mean = sum(shares) / len(shares)
        figures["clock_gates"][group] = {"gates": len(shares), "enabled_share": mean}
        print(f"  {group:55s} {len(shares):3d} gates, enabled {100 * mean:5.1f}%")

    if args.json:
        args.json.write_text(json.dumps(figures, indent=1) + "\n")


if __name__ == "__main__":
    main()
