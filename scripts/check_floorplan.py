#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

ASPECT = 1.6
ASPECT_TOLERANCE_PCT = 1.0
UTILIZATION_TOLERANCE = 1.0
SIGNAL_TOP_LAYER = 7
POWER_LAYERS = {"M8", "M9"}
CORNER_FRACTION = 0.1  # clk and rst_n lie on the southern tenth of the west edge
EDGE_TOLERANCE_UM = 0.5
SCAN_CHAINS = 8
FABRIC_CHAIN = 7

MACROS = {
    "u_shell_bank0": "fakeram_256x64",
    "u_shell_bank1": "fakeram_256x64",
    "u_shell_bank2": "fakeram_256x64",
    "u_shell_bank3": "fakeram_256x64",
    "u_home_bank0": "fakeram_256x64",
    "u_home_bank1": "fakeram_256x64",
    "u_pair_queue": "fakeregfile_128x64",
}

PIN_SIDES = [
    ("clk", "W"), ("rst_n", "W"), ("imp_*", "W"),
    ("home_*", "S"),
    ("pair_*", "E"),
    ("ahb_*", "N"), ("hclk", "N"), ("hresetn", "N"), ("scan_*", "N"),
]
CORNER_PINS = ("clk", "rst_n")

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "DIE_AREA", "CORE_AREA", "CORE_UTILIZATION", "MACRO_HALO", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "PIN_PLACES", "SCAN_CHAINS"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")

# Orientation maps a side of the macro's own frame to the side it faces when placed
FACING = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
}


class InputError(Exception):
    pass


# SETTINGS
def flow_settings(config, slot):
    if not Path(config).is_file():
        raise InputError(f"no settings file {config}")
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set, so the settings cannot be expanded")
    read_as = f"{config} with SLOT={slot}" if slot else config

    # make expands the settings exactly as the flow does. The slot goes on its command line, and the variables of a
    # calling make are dropped, because a SLOT passed down from it would otherwise win.
    program = "".join(f"$(info {name}=$({name}))\n" for name in SETTINGS + ["MAKEFILE_LIST"]) + "all: ;\n"
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    result = subprocess.run(["make", "--no-print-directory", "-s", f"SLOT={slot}", "-f", str(config), "-f", "-", "all"],
                            input=program, capture_output=True, text=True, cwd=ROOT, env=environment)
    if result.returncode:
        raise InputError(f"make cannot read {read_as}: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)

    # A slot whose own file was not read would be held to the product slot's outline and pins.
    if slot and f"flow/slot_{slot}.mk" not in values.get("MAKEFILE_LIST", "").split():
        raise InputError(f"{read_as} does not read flow/slot_{slot}.mk")
    missing = [name for name in SETTINGS if not values.get(name, "").strip()]
    if missing:
        raise InputError(f"settings missing from {read_as}: {' '.join(missing)}")
    return {name: values[name].strip() for name in SETTINGS}


# LEF
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF {path}")
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise InputError(f"{name} in {path} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            block = re.search(r"^\s*CLASS\s+BLOCK", body, re.M) is not None
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "block": block}
    return macros, sites


# DEF
def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{name} declares {match.group(1)} entries but {len(statements)} were read")
    return statements


def read_def(path):
    if not Path(path).is_file():
        raise InputError(f"no DEF {path}")
    text = Path(path).read_text()
    design = {}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*[-\d]+\s+[-\d]+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*([-\d]+)\s+([-\d]+)\s*\)", die.group(1))]
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    design["rows"] = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+([-\d]+)\s+([-\d]+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x or 0) / scale, int(step_y or 0) / scale))

    components = section(text, "COMPONENTS")
    if components is None:
        raise InputError(f"{path} has no COMPONENTS")
    design["components"] = {}
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise InputError(f"cannot read component '{statement[:80]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\w+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    design["pins"] = {}
    for statement in section(text, "PINS") or []:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise InputError(f"cannot read pin '{statement[:80]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        design["pins"][match.group(1).replace("\\", "")] = {
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
        }

    design["blockages"] = []
    for statement in section(text, "BLOCKAGES") or []:
        if re.match(r"-\s+PLACEMENT", statement):
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)",
                                             statement):
                design["blockages"].append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))

    design["nets"] = {}
    design["net_layers"] = set()
    for statement in section(text, "NETS") or []:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise InputError(f"cannot read net '{statement[:80]}'")
        head = statement.split("+", 1)[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))
    design["power_layers"] = set()
    for statement in section(text, "SPECIALNETS") or []:
        design["power_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"'{name}' is not a metal layer")
    return int(match.group(1))


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise InputError(f"row site {site} is not in the LEFs")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        raise InputError("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(a, b, margin=0.001):
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


# CHECKS
class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def line(self, name, passed, text):
        self.count += 1
        if not passed:
            self.failed.append(name)
        print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")


def check_outline(report, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    error_pct = 100.0 * (aspect - ASPECT) / ASPECT
    report.line("outline", abs(error_pct) <= ASPECT_TOLERANCE_PCT and width > height,
                f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} east-west to north-south "
                f"({error_pct:+.2f}% against {ASPECT}:1, limit {ASPECT_TOLERANCE_PCT}%)")


def check_frozen_outline(report, design, sites, settings):
    # The outline is frozen: the die and the rows' extent must equal the settings to the nanometre.
    problems = []
    for name, found in (("DIE_AREA", design["die"]), ("CORE_AREA", core_box(design, sites))):
        words = settings[name].split()
        if len(words) != 4:
            raise InputError(f"{name} is '{settings[name]}', not four numbers")
        wanted = tuple(float(word) for word in words)
        if any(abs(a - b) > 0.0005 for a, b in zip(found, wanted)):
            problems.append(f"{name.split('_')[0].lower()} is {' '.join(f'{v:.3f}' for v in found)}, "
                            f"the setting {' '.join(f'{v:.3f}' for v in wanted)}")
    x0, y0, x1, y1 = design["die"]
    report.line("frozen_outline", not problems, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {(x1 - x0) * (y1 - y0):.1f} um2"
                + (": " + "; ".join(problems) if problems else ", die and core as set"))


def check_frozen_pins(report, design, setting):
    # The pins are frozen: each signal pin must sit on its layer at the centre that the table gives, to the nanometre.
    table = Path(setting) if Path(setting).is_absolute() else ROOT / setting
    if not table.is_file():
        raise InputError(f"no pin table {setting}")
    wanted = {}
    for line in table.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise InputError(f"cannot read the pin table line '{line}'")
        wanted[words[0]] = (words[1], float(words[2]), float(words[3]))
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = [f"{name} is not in the table" for name in sorted(set(signals) - set(wanted))]
    problems += [f"{name} is missing" for name in sorted(set(wanted) - set(signals))]
    for name in sorted(set(signals) & set(wanted)):
        layer, x, y = wanted[name]
        location = signals[name]["location"]
        if location is None or layer not in signals[name]["layers"] \
                or abs(location[0] - x) > 0.0005 or abs(location[1] - y) > 0.0005:
            found = "unplaced" if location is None else f"{location[0]:.3f} {location[1]:.3f}"
            problems.append(f"{name} is at {found} on {' '.join(sorted(signals[name]['layers']))}, "
                            f"the table {x:.3f} {y:.3f} on {layer}")
    shown = problems[:5] + ([f"{len(problems) - 5} more"] if len(problems) > 5 else [])
    report.line("frozen_pins", not problems, f"{len(signals)} signal pins against {setting}"
                + (": " + "; ".join(shown) if shown else ", each on its layer and centre"))


def check_utilization(report, start, macros, sites, setting):
    target = float(setting)
    core = core_box(start, sites)
    cells = macro_area = 0.0
    cell_count = 0
    for component in start["components"].values():
        master = component["master"]
        if master not in macros:
            raise InputError(f"master {master} is not in the LEFs")
        if PHYSICAL.match(master):
            continue
        if macros[master]["block"]:
            macro_area += area((0, 0) + macros[master]["size"])
        else:
            cells += area((0, 0) + macros[master]["size"])
            cell_count += 1
    utilization = 100.0 * (cells + macro_area) / area(core)
    report.line("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% (target {target:g} +-{UTILIZATION_TOLERANCE:g}, CORE_UTILIZATION {setting}): "
                f"{cell_count} cells {cells:.1f} um2 and macros {macro_area:.1f} um2 over core "
                f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, taps and fill left out")


def find_macros(report, design, macros):
    found = {}
    problems = []
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("block")}
    for short_name, master in MACROS.items():
        matches = [name for name in blocks if short_name in re.split(r"[./]", name.replace("\\", ""))]
        if len(matches) != 1:
            problems.append(f"{short_name} matches {len(matches)} macros")
            continue
        component = blocks[matches[0]]
        if component["master"] != master:
            problems.append(f"{matches[0]} is a {component['master']}, not a {master}")
        if component["location"] is None:
            problems.append(f"{matches[0]} is not placed")
            continue
        found[short_name] = (matches[0], component)
    extra = len(blocks) - len(found)
    if extra > 0:
        problems.append(f"{extra} macros beyond the seven")
    report.line("macros", not problems, f"{len(found)} of {len(MACROS)} found among {len(blocks)} macros"
                + (": " + "; ".join(problems) if problems else ""))
    return found


def pin_side(pins, width, height):
    votes = defaultdict(int)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distances = {"W": x, "E": width - x, "S": y, "N": height - y}
            votes[min(distances, key=distances.get)] += 1
    if not votes:
        raise InputError("a macro has no signal pin shapes")
    return max(votes, key=votes.get)


def check_orientation(report, found, macros):
    problems = []
    figures = []
    facing = {}
    for short_name, (name, component) in sorted(found.items()):
        orient = component["orient"]
        if orient not in FACING:
            problems.append(f"{short_name} is rotated ({orient})")
            continue
        if orient == "S":
            problems.append(f"{short_name} is turned by 180 degrees")
        master = macros[component["master"]]
        facing[short_name] = FACING[orient][pin_side(master["pins"], *master["size"])]
        figures.append(f"{short_name} {orient} pins {facing[short_name]}")

    def boxes(names):
        return sorted((cell_box(found[n][1], macros), n) for n in names if n in found and n in facing)

    shell = boxes([n for n in MACROS if n.startswith("u_shell_bank")])
    if len(shell) == 4:
        west, east = shell[:2], shell[2:]
        for box, name in west:
            if facing[name] != "E":
                problems.append(f"{name} is in the west shell column but its pins face {facing[name]}")
        for box, name in east:
            if facing[name] != "W":
                problems.append(f"{name} is in the east shell column but its pins face {facing[name]}")
        if max(b[2] for b, _ in west) > min(b[0] for b, _ in east):
            problems.append("the shell columns leave no channel between them")
    home = boxes(["u_home_bank0", "u_home_bank1"])
    if len(home) == 2:
        (west_box, west_name), (east_box, east_name) = home
        if facing[west_name] != "E" or facing[east_name] != "W" or west_box[2] > east_box[0]:
            problems.append(f"home banks do not face each other ({west_name} {facing[west_name]}, "
                            f"{east_name} {facing[east_name]})")
    if facing.get("u_pair_queue", "W") != "W":
        problems.append(f"u_pair_queue pins face {facing['u_pair_queue']}, not west")
    report.line("orientation", not problems and len(facing) == len(MACROS),
                "; ".join(problems + figures))


def check_keepouts(report, design, found, macros, sites, halo):
    spans = defaultdict(list)
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        for index in range(count_y):
            spans[(round(y + index * step_y, 4), height)].append((x, x + max(count_x - 1, 0) * step_x + width))
    rows = sorted(spans.items())
    row_starts = [y for (y, _), _ in rows]

    def open_for_cells(point):
        index = bisect.bisect_right(row_starts, point[1]) - 1
        while index >= 0 and index > bisect.bisect_right(row_starts, point[1]) - 4:
            (y, height), segments = rows[index]
            if y < point[1] < y + height and any(x0 < point[0] < x1 for x0, x1 in segments):
                return not any(inside(point, box) for box in design["blockages"])
            index -= 1
        return False

    cells = [cell_box(component, macros) for component in design["components"].values()
             if component["location"] and not PHYSICAL.match(component["master"])
             and not macros[component["master"]]["block"]]
    problems = []
    step = 0.27
    for short_name, (name, component) in sorted(found.items()):
        box = cell_box(component, macros)
        declared = component["halo"] or (0, 0, 0, 0)
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)

        # Sample the ring just outside the macro and just inside the keep-out's outer edge
        open_points = 0
        for depth in (0.05, halo - 0.05):
            points = []
            x = box[0] - depth
            while x <= box[2] + depth:
                points += [(x, box[1] - depth, 1), (x, box[3] + depth, 3)]
                x += step
            y = box[1] - depth
            while y <= box[3] + depth:
                points += [(box[0] - depth, y, 0), (box[2] + depth, y, 2)]
                y += step
            for px, py, side in points:
                if declared[side] >= depth:
                    continue
                if open_for_cells((px, py)):
                    open_points += 1
        intruders = sum(1 for cell in cells if overlaps(cell, ring))
        if open_points or intruders:
            problems.append(f"{short_name}: {open_points} open points, {intruders} cells inside {halo} um")
    report.line("keepouts", not problems and len(found) == len(MACROS),
                f"{halo} um around each of {len(found)} macros" + (": " + "; ".join(problems) if problems else ""))


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    problems = []
    counts = defaultdict(int)
    corner_top = y0 + CORNER_FRACTION * (y1 - y0)
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        raise InputError("the DEF has no signal pins")
    for name, pin in sorted(signals.items()):
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            problems.append(f"{name} has no side in the plan")
            continue
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_TOLERANCE_UM:
            problems.append(f"{name} is {distances[side]:.2f} um inside the edge")
        elif side != wanted:
            problems.append(f"{name} is on side {side}, not {wanted}")
        elif name in CORNER_PINS and y > corner_top:
            problems.append(f"{name} is at y {y:.2f} um, above the corner region (y <= {corner_top:.2f})")
        else:
            counts[side] += 1
    for name in CORNER_PINS:
        if name not in signals:
            problems.append(f"{name} is missing")
    shown = problems[:10] + ([f"{len(problems) - 10} more"] if len(problems) > 10 else [])
    report.line("pins", not problems, f"{sum(counts.values())} of {len(signals)} signal pins on their sides "
                f"(W {counts['W']}, S {counts['S']}, E {counts['E']}, N {counts['N']}), clk and rst_n within "
                f"{corner_top - y0:.2f} um of the south-west corner" + (": " + "; ".join(shown) if shown else ""))


def check_layers(report, design, settings):
    problems = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if not 1 <= layer_number(settings[name]) <= SIGNAL_TOP_LAYER:
            problems.append(f"{name} is {settings[name]}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or not pin["layers"] <= POWER_LAYERS:
                problems.append(f"supply pin {name} on {sorted(pin['layers'])}")
        elif any(layer_number(layer) > SIGNAL_TOP_LAYER for layer in pin["layers"]):
            problems.append(f"signal pin {name} on {sorted(pin['layers'])}")
    high = sorted(layer for layer in design["net_layers"] if layer_number(layer) > SIGNAL_TOP_LAYER)
    if high:
        problems.append(f"signal wires on {' '.join(high)}")
    if not POWER_LAYERS <= design["power_layers"]:
        problems.append(f"power grid lacks {' '.join(sorted(POWER_LAYERS - design['power_layers']))}")
    report.line("layers", not problems,
                f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, pins on "
                f"{settings['IO_PLACER_H']} and {settings['IO_PLACER_V']}, signal wires on "
                f"{' '.join(sorted(design['net_layers'], key=layer_number)) or 'none yet'}, power on "
                f"{' '.join(sorted(design['power_layers'], key=layer_number))}"
                + (": " + "; ".join(problems) if problems else ""))


# SCAN CHAINS
class Netlist:
    def __init__(self, design, macros):
        self.masters = {name: component["master"] for name, component in design["components"].items()}
        self.macros = macros
        self.nets = design["nets"]
        self.pin_net = {}
        for net, pins in self.nets.items():
            for owner, pin in pins:
                self.pin_net[(owner, pin)] = net
        self.drivers = {}
        self.port_direction = {name.replace("\\", ""): pin["direction"] for name, pin in design["pins"].items()}

    def direction(self, owner, pin):
        if owner == "PIN":
            return "OUTPUT" if self.port_direction.get(pin.replace("\\", "")) == "INPUT" else "INPUT"
        master = self.macros.get(self.masters.get(owner, ""), {})
        return master.get("pins", {}).get(pin, {}).get("direction", "")

    def driver(self, net):
        if net not in self.drivers:
            drivers = [(owner, pin) for owner, pin in self.nets.get(net, []) if self.direction(owner, pin) == "OUTPUT"]
            self.drivers[net] = drivers[0] if len(drivers) == 1 else None
        return self.drivers[net]

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, []) if self.direction(owner, pin) == "INPUT"]

    def source(self, owner, pin, through_gates):
        for _ in range(64):
            net = self.pin_net.get((owner, pin))
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return driver
            master = self.masters[owner]
            if PASS_THROUGH.match(master):
                pin = "A"
            elif through_gates and master.startswith("ICG"):
                pin = "CLK"
            else:
                return driver
        return None

    def next_in_chain(self, net):
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads(net):
                if owner == "PIN":
                    reached.append(("PIN", pin.replace("\\", "")))
                elif PASS_THROUGH.match(self.masters[owner]) and pin == "A":
                    output = self.pin_net.get((owner, "Y"))
                    if output:
                        pending.append(output)
                elif pin == "SI":
                    reached.append((owner, pin))
        return reached


def check_chains(report, design, macros, settings, stitched_required):
    netlist = Netlist(design, macros)
    # An untaken spare flop, with every input but its clock tied and its output open, stays off the chains. Once a
    # fix takes it, it is judged as any flop.
    def untaken(name):
        output = netlist.pin_net.get((name, "QN")) or netlist.pin_net.get((name, "Q"))
        if output and len(netlist.nets[output]) > 1:
            return False
        for pin in ("D", "SI", "SE"):
            net = netlist.pin_net.get((name, pin))
            driver = netlist.driver(net) if net else None
            if driver is None or driver[0] == "PIN" or not netlist.masters[driver[0]].startswith("TIE"):
                return False
        return True

    spares = {name for name, master in netlist.masters.items()
              if FLOP.match(master) and name.startswith(SPARE_PREFIX) and untaken(name)}
    flops = sorted(name for name, master in netlist.masters.items() if FLOP.match(master) and name not in spares)
    if not flops:
        raise InputError("the DEF has no flip-flops")

    clocks = {}
    for flop in flops:
        source = netlist.source(flop, "CLK", through_gates=True)
        clocks[flop] = source[1].replace("\\", "") if source and source[0] == "PIN" else None
    unclocked = [flop for flop in flops if clocks[flop] not in ("clk", "hclk")]

    def first_stage(flop):
        source = netlist.source(flop, "D", through_gates=False)
        if source is None:
            return False
        owner, pin = source
        if owner == "PIN":
            return pin == "rst_n" or (pin == "hresetn" and clocks[flop] != "hclk")
        return FLOP.match(netlist.masters[owner]) is not None and clocks.get(owner) != clocks[flop]

    starts = {}
    for chain in range(SCAN_CHAINS):
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]")) or netlist.pin_net.get(("PIN", f"scan_in\\[{chain}\\]"))
        starts[chain] = net
    if not any(net and any(pin == "SI" for _, pin in netlist.next_in_chain(net)) for net in starts.values()):
        report.line("chains", not stitched_required, f"not stitched: no scan input reaches a scan flop "
                    f"({len(flops)} flops, {sum(1 for f in flops if clocks[f] == 'clk')} on clk, "
                    f"{sum(1 for f in flops if clocks[f] == 'hclk')} on hclk)")
        return

    problems = []
    if int(settings["SCAN_CHAINS"]) != SCAN_CHAINS:
        problems.append(f"SCAN_CHAINS is {settings['SCAN_CHAINS']}")
    on_chain = defaultdict(list)
    lengths = []
    for chain in range(SCAN_CHAINS):
        members = []
        net = starts[chain]
        ended = False
        while net is not None:
            reached = netlist.next_in_chain(net)
            scan_flops = [owner for owner, pin in reached if pin == "SI"]
            ports = [pin for owner, pin in reached if owner == "PIN" and pin.startswith("scan_out")]
            if len(scan_flops) + len(ports) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(members)} flops "
                                f"({len(scan_flops)} scan inputs, ports {ports})")
                break
            if ports:
                ended = ports[0] == f"scan_out[{chain}]"
                if not ended:
                    problems.append(f"chain {chain} ends on {ports[0]}")
                break
            flop = scan_flops[0]
            if flop in on_chain and chain in on_chain[flop]:
                problems.append(f"chain {chain} loops at {flop}")
                break
            on_chain[flop].append(chain)
            members.append(flop)
            net = netlist.pin_net.get((flop, "QN")) or netlist.pin_net.get((flop, "Q"))
        lengths.append(len(members))
        if not ended:
            continue
        wanted = "hclk" if chain == FABRIC_CHAIN else "clk"
        strangers = [flop for flop in members if clocks[flop] != wanted]
        if strangers:
            problems.append(f"chain {chain} holds {len(strangers)} flops not on {wanted}, such as {strangers[0]}")
        if members and first_stage(members[-1]):
            problems.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")

    missing = [flop for flop in flops if flop not in on_chain]
    twice = [flop for flop, chains in on_chain.items() if len(chains) > 1]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
    # A taken spare is named on its own, since a fix that takes it must also put it on a chain.
    for flop in [flop for flop in missing if flop.startswith(SPARE_PREFIX)][:5]:
        problems.append(f"taken spare flop {flop} is on no chain")
    if twice:
        problems.append(f"{len(twice)} flops on two chains")
    if unclocked:
        problems.append(f"{len(unclocked)} flops on neither clk nor hclk, such as {unclocked[0]}")
    report.line("chains", not problems, f"{SCAN_CHAINS} chains of {' '.join(map(str, lengths))} flops, "
                f"{len(flops) - len(missing)} of {len(flops)} flops stitched, {len(spares)} untaken spare flops apart"
                + (": " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", default="build/flow/3_place.def", help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the netlist entering placement (default: 2_floorplan.def "
                        "beside the placed DEF)")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--slot", default="", help="slot whose settings replace the product slot's (SLOT of the flow)")
    parser.add_argument("--stitched", action="store_true", help="fail when the scan chains are not stitched")
    args = parser.parse_args()

    report = Report()
    try:
        settings = flow_settings(args.settings, args.slot)
        macros, sites = read_lefs([settings["TECH_LEF"]] + settings["SC_LEF"].split()
                                  + settings["ADDITIONAL_LEFS"].split())
        design = read_def(args.placed)
        start_path = args.floorplan_def or str(Path(args.placed).with_name("2_floorplan.def"))
        start = read_def(start_path)
        unknown = {c["master"] for c in design["components"].values()} - macros.keys()
        if unknown:
            raise InputError(f"masters not in the LEFs: {' '.join(sorted(unknown)[:5])}")
        if any(component["location"] is None for component in design["components"].values()):
            raise InputError(f"{args.placed} has unplaced components")

        check_outline(report, design)
        check_frozen_outline(report, design, sites, settings)
        check_frozen_pins(report, design, settings["PIN_PLACES"])
        check_utilization(report, start, macros, sites, settings["CORE_UTILIZATION"])
        found = find_macros(report, design, macros)
        check_keepouts(report, design, found, macros, sites, float(settings["MACRO_HALO"]))
        check_orientation(report, found, macros)
        check_pins(report, design)
        check_layers(report, design, settings)
        check_chains(report, design, macros, settings, args.stitched)
    except (InputError, OSError, ValueError) as error:
        print(f"check_floorplan: FAIL cannot check: {error}")
        return 1

    if report.failed:
        print(f"check_floorplan: FAIL {len(report.failed)} of {report.count} checks: {' '.join(report.failed)}")
        return 1
    print(f"check_floorplan: PASS {report.count} checks on {args.placed}" + (f", slot {args.slot}" if args.slot else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
