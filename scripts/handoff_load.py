#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

# The layer names of the platform's layer map, and the layers that carry the block's pins and obstructions
SIGNAL_PIN_LAYERS = {"M4", "M5"}
POWER_PIN_LAYER = "M9"
OBSTRUCTED_LAYERS = {f"M{level}" for level in range(1, 9)}
METAL_LAYERS = {f"M{level}" for level in range(1, 10)}


class LoadError(Exception):
    pass


def fail(message):
    raise LoadError(message)


# VERILOG PORTS
def netlist_ports(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*wire\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top} with its port declarations")
    ports = []
    for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                           match.group(2), re.M):
        ports.append((direction, bus.strip(), name))
    if not ports:
        fail(f"{path}: module {top} declares no ports")
    return ports


def port_bits(ports):
    bits = {}
    for direction, bus, name in ports:
        if bus:
            high, low = (int(value) for value in bus[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# LIBERTY
# A small reader for the groups, simple attributes and complex attributes that a timing model holds.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position and text[position:match.start()].strip():
            fail(f"unreadable Liberty text at offset {position}")
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment is not None or (symbol is None and string is None and word is None):
            continue
        yield string[1:-1] if string is not None else (symbol or word)
    if text[position:].strip():
        fail(f"unreadable Liberty text at offset {position}")


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if tokens[position] != "(":
            fail(f"{path}: expected ( after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, arguments)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        fail(f"{path} ends inside a group")
    libraries = root.each("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.each("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.each("bus"):
        for pin in bus.each("pin"):
            pins[pin.names[0]] = pin
    return pins


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        return []
    numbers = []
    for row in values:
        numbers.extend(float(value) for value in row.split(","))
    return numbers


def check_liberty(path, top, ports, report):
    library = parse_liberty(path)
    cells = [cell for cell in library.each("cell") if cell.names[0] == top]
    if len(cells) != 1:
        fail(f"{path} has no cell {top}")
    cell = cells[0]
    if library.attributes.get("time_unit") != "1ps":
        fail(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    pins = liberty_pins(cell)
    bits = port_bits(ports)
    missing = sorted(set(bits) - set(pins))
    extra = sorted(set(pins) - set(bits))
    if missing or extra:
        fail(f"{path}: pins differ from the netlist's ports, missing {missing[:5]}, extra {extra[:5]}")
    power = {pin.names[0] for pin in cell.each("pg_pin")}
    if power != {"VDD", "VSS"}:
        fail(f"{path}: supply pins {sorted(power)}, not VDD and VSS")

    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    if not clocks:
        fail(f"{path}: no clock pin")
    insertion = {}
    for clock in clocks:
        kinds = {}
        for timing in pins[clock].each("timing"):
            kind = timing.attributes.get("timing_type")
            kinds[kind] = [value for table in timing.groups for value in table_values(table)]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if not kinds.get(kind):
                fail(f"{path}: clock pin {clock} has no {kind}")
        insertion[clock] = (min(kinds["min_clock_tree_path"]), max(kinds["max_clock_tree_path"]))

    constrained = {}
    one_sided = []
    unconstrained = []
    launched = {}
    for name, pin in sorted(pins.items()):
        if name in clocks:
            continue
        timings = pin.each("timing")
        if pin.attributes.get("direction") == "input":
            checks = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                      for timing in timings}
            related = {clock for clock, kind in checks if kind in ("setup_rising", "hold_rising")}
            for clock in sorted(related):
                if (clock, "setup_rising") in checks and (clock, "hold_rising") in checks:
                    constrained.setdefault(clock, []).append(name)
                else:
                    side = "setup" if (clock, "setup_rising") in checks else "hold"
                    one_sided.append(f"{name} ({side} to {clock} only)")
            if not related:
                unconstrained.append(name)
        else:
            arcs = [timing for timing in timings if timing.attributes.get("timing_type") == "rising_edge"]
            if not arcs:
                fail(f"{path}: output {name} has no clock-to-output arc")
            clock = arcs[0].attributes.get("related_pin")
            delays = [value for timing in arcs for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall") for value in table_values(table)]
            if not delays:
                fail(f"{path}: output {name} has no delay tables")
            # Every output comes from a register, so its arc must hold at least the clock's own insertion.
            if min(delays) < insertion[clock][0]:
                fail(f"{path}: output {name} is faster ({min(delays):.1f} ps) than the insertion of {clock}")
            launched.setdefault(clock, []).append(name)

    for clock in clocks:
        if not constrained.get(clock) or not launched.get(clock):
            fail(f"{path}: clock {clock} has no setup and hold arcs or no clock-to-output arcs")
    report.append(f"{Path(path).name}: library {library.names[0]}, "
                  f"{library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C")
    for clock in clocks:
        report.append(f"  {clock}: insertion {insertion[clock][0]:.1f} to {insertion[clock][1]:.1f} ps, "
                      f"setup and hold arcs on {len(constrained[clock])} inputs, "
                      f"clock-to-output arcs on {len(launched[clock])} outputs")
    report.append(f"  inputs with one check: {', '.join(one_sided) or 'none'}")
    report.append(f"  inputs without a timing check: {len(unconstrained)} ({compress(unconstrained)})")



def compress(names):
    groups = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append(name)
    return ", ".join(members[0] if len(members) == 1 else f"{base} ({len(members)} bits)"
                     for base, members in groups.items())


# LAYOUT
def layout_options():
    import klayout.db as db

    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH_FILE"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.environ["TECH_LEF"]]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True
    lefdef.produce_obstructions = True
    lefdef.obstructions_suffix = ".OBS"
    lefdef.obstructions_datatype = 3
    return options


def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or f"{info.layer}/{info.datatype}"
        boxes = set()
        texts = set()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                position = shape.dtext.position()
                texts.add((shape.text_string, round(position.x, 4), round(position.y, 4)))
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                box = shape.dbbox()
                boxes.add(tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top)))
        found[(info.layer, info.datatype)] = (name, boxes, texts)
    return found


def check_layout(lef, gds, top, ports, allowed_empty, report):
    import klayout.db as db

    for path in (lef, gds, os.environ["TECH_LEF"], os.environ["KLAYOUT_TECH_FILE"]):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    options = layout_options()
    layer_map = {}
    for entry in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", Path(os.environ["KLAYOUT_TECH_FILE"]).read_text()):
        layer_map[entry[0]] = (int(entry[1]), int(entry[2]))

    # ABSTRACT
    abstract = db.Layout()
    abstract.read(lef, options)
    cell = abstract.cell(top)
    if cell is None:
        fail(f"{lef} has no macro {top}")
    size = cell.dbbox()
    lef_shapes = shapes_by_layer(abstract, cell)
    pin_names = {}
    for metal in METAL_LAYERS:
        label = layer_map[f"{metal}.LABEL"]
        for text, _, _ in lef_shapes.get(label, ("", set(), set()))[2]:
            pin_names.setdefault(text, set()).add(metal)
    bits = port_bits(ports)
    missing = sorted(set(bits) - set(pin_names))
    extra = sorted(set(pin_names) - set(bits) - {"VDD", "VSS"})
    if missing or extra:
        fail(f"{lef}: pins differ from the netlist's ports, missing {missing[:5]}, extra {extra[:5]}")
    for name, layers in sorted(pin_names.items()):
        wanted = {POWER_PIN_LAYER} if name in ("VDD", "VSS") else SIGNAL_PIN_LAYERS
        if len(layers) != 1 or not layers <= wanted:
            fail(f"{lef}: pin {name} on {sorted(layers)}, not on one of {sorted(wanted)}")
    for supply in ("VDD", "VSS"):
        if supply not in pin_names:
            fail(f"{lef} has no {supply} pin")
    obstructed = {metal for metal in METAL_LAYERS
                  if lef_shapes.get((layer_map[metal][0], 3), ("", set(), set()))[1]}
    if obstructed != OBSTRUCTED_LAYERS:
        fail(f"{lef}: obstructions on {sorted(obstructed)}, not on {sorted(OBSTRUCTED_LAYERS)}")
    width, height = size.width(), size.height()
    for (layer, datatype), (name, boxes, _) in lef_shapes.items():
        if datatype != 251 or layer == layer_map[POWER_PIN_LAYER][0]:
            continue
        for left, bottom, right, top_edge in boxes:
            if not (left <= 0 or bottom <= 0 or abs(right - width) < 1e-6 or abs(top_edge - height) < 1e-6):
                fail(f"{lef}: a pin shape on {name} at {box} does not reach the outline")

    # LAYOUT
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{gds} has the top cells {tops}, not {top} alone")
    gds_top = layout.cell(top)
    if gds_top.dbbox() != size:
        fail(f"{gds}: outline {gds_top.dbbox()} differs from the LEF's {size}")
    empty = sorted({layout.cell(index).name for index in gds_top.called_cells()
                    if layout.cell(index).is_empty()})
    if any(not re.fullmatch(allowed_empty, name) for name in empty):
        fail(f"{gds}: empty cells {empty}, of which only {allowed_empty} may be empty")
    macros = {}
    for instance in gds_top.each_inst():
        name = instance.cell.name
        if name in empty:
            macros[name] = macros.get(name, 0) + instance.size()
    gds_shapes = shapes_by_layer(layout, gds_top)
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0:
            continue
        for metal in METAL_LAYERS:
            if layer_map[metal] == (info.layer, 0):
                region = db.Region(gds_top.begin_shapes_rec(index))
                if not region.is_empty():
                    used.add(metal)
    if used != METAL_LAYERS:
        fail(f"{gds}: metal on {sorted(used)}, not on M1 to M9")

    # PINS IN BOTH
    # The abstract's pins must lie where the layout has them, with the same labels.
    for metal in METAL_LAYERS:
        for suffix in (".PIN", ".LABEL"):
            key = layer_map[metal + suffix]
            lef_set = lef_shapes.get(key, ("", set(), set()))
            gds_set = gds_shapes.get(key, ("", set(), set()))
            part = 2 if suffix == ".LABEL" else 1
            if lef_set[part] != gds_set[part]:
                only_lef = sorted(lef_set[part] - gds_set[part])[:3]
                only_gds = sorted(gds_set[part] - lef_set[part])[:3]
                fail(f"{metal}{suffix}: LEF and GDS differ, only in the LEF {only_lef}, only in the GDS {only_gds}")

    signal_pins = sum(1 for name in pin_names if name not in ("VDD", "VSS"))
    layers = {}
    for name, metals in pin_names.items():
        for metal in metals:
            layers[metal] = layers.get(metal, 0) + 1
    report.append(f"{Path(lef).name}: macro {top}, {width:.3f} x {height:.3f} um, {len(pin_names)} pins "
                  f"({signal_pins} signal, VDD, VSS), by layer {dict(sorted(layers.items()))}, "
                  f"obstructions on {', '.join(sorted(obstructed))}")
    report.append(f"{Path(gds).name}: top cell {top}, {gds_top.dbbox().width():.3f} x "
                  f"{gds_top.dbbox().height():.3f} um, metal M1 to M9, pins equal to the LEF's, "
                  f"empty cells {', '.join(f'{name} ({count} placed)' for name, count in sorted(macros.items()))}")


# WRAPPER
def write_wrapper(top, ports, path):
    lines = [f"module {top}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, bus, name in ports:
        lines.append(f"  {direction} {bus + ' ' if bus else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} u_block (\n    {connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


DELAY = re.compile(r"^(set_(input|output)_delay) -clock (\w+) -reference_pin \[get_pins \{[^}]*\}\] "
                   r"-(max|min) (\S+) (.*)$")


def write_wrapper_sdc(sdc, arrivals, corner, path):
    lines = []
    for line in Path(sdc).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        # The model's arcs were written with the derates, so they are not applied twice.
        if line.startswith("set_timing_derate"):
            continue
        # A delay from a reference pin takes that pin's late arrival where it makes the check harder and its early
        # arrival elsewhere, as the timer does with the pin itself.
        match = DELAY.match(line)
        if match:
            command, direction, clock, side, value, rest = match.groups()
            early, late = arrivals[(clock, corner)]
            if direction == "input":
                folded = float(value) + (late if side == "max" else early)
            else:
                folded = float(value) - (early if side == "max" else late)
            line = f"{command} -clock {clock} -{side} {folded:.1f} {rest}"
        elif "-reference_pin" in line:
            fail(f"{sdc}: a reference pin in a line that the wrapper cannot fold: {line}")
        lines.append(line)
    Path(path).write_text("\n".join(lines) + "\n")


def clock_arrivals(path):
    arrivals = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            arrivals[(row["clock"], row["corner"])] = (float(row["reference_early_ps"]),
                                                       float(row["reference_late_ps"]))
    if not arrivals:
        fail(f"{path} lists no clock arrival")
    return arrivals


# NOTES
# The model must time the port paths as the flat netlist does, and the hand-off SDC must time the netlist as the
# sign-off SDC does in the session that wrote it.
MODEL_TOLERANCE_PS = 5.0
SDC_TOLERANCE_PS = 2.0

NETLIST = re.compile(r"^LOAD netlist (\w+) (\w+) setup (\S+) hold (\S+) port paths setup (\S+) hold (\S+)$", re.M)
WRAPPER = re.compile(r"^LOAD wrapper (\w+) setup (\S+) hold (\S+) port paths setup (\S+) hold (\S+)$", re.M)
SETUP_ARC = re.compile(r"^LOAD wrapper (\w+) arc (\w+) (\S+) setup (\S+) hold (\S+)$", re.M)
OUTPUT_ARC = re.compile(r"^LOAD wrapper (\w+) arc (\w+) (\S+) clock-to-output (\S+) to (\S+)$", re.M)
UNTIMED = re.compile(r"^LOAD netlist (\w+) untimed endpoints (\d+)$", re.M)
WRITER = re.compile(r"^handoff_sdc: (\w+) (\w+), (sign-off|hand-off) SDC, setup (\S+) ps, hold (\S+) ps$", re.M)
SCAN_EN_FREE = re.compile(r"^handoff_sdc: (\w+), scan_en left free$", re.M)


def log_text(path, marker):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    text = Path(path).read_text()
    if marker not in text:
        fail(f"{path} has no line '{marker}'")
    return text


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_notes(views, logs, top, corners, modes, report):
    logs = Path(logs)
    layout = log_text(logs / "layout.log", "LOAD PASSED: layout")
    liberty = log_text(logs / "liberty.log", "LOAD PASSED: liberty")
    netlist = {}
    writer = {}
    signoff = {}
    untimed = {}
    scan_en_free = []
    for mode in modes:
        text = log_text(logs / f"netlist_{mode}.log", f"LOAD netlist {mode}")
        for found in NETLIST.findall(text):
            netlist[(found[0], found[1])] = [float(value) for value in found[2:]]
        for found in UNTIMED.findall(text):
            untimed[found[0]] = int(found[1])
        text = log_text(logs / f"sdc_{mode}.log", f"handoff_sdc: {mode}")
        for found in WRITER.findall(text):
            figures = signoff if found[2] == "sign-off" else writer
            figures[(found[0], found[1])] = [float(value) for value in found[3:]]
        scan_en_free += SCAN_EN_FREE.findall(text)
    wrapper = {}
    setup_arcs = []
    output_arcs = []
    for corner in corners:
        text = log_text(logs / f"wrapper_{corner}.log", f"LOAD wrapper {corner}")
        for found in WRAPPER.findall(text):
            wrapper[found[0]] = [float(value) for value in found[1:]]
        setup_arcs += SETUP_ARC.findall(text)
        output_arcs += OUTPUT_ARC.findall(text)
    main_mode = modes[0]
    for mode in modes:
        if mode not in untimed:
            fail(f"no count of untimed endpoints in mode {mode}")
        if untimed[mode]:
            fail(f"{untimed[mode]} endpoints are untimed in mode {mode}")
        for corner in corners:
            if (mode, corner) not in netlist or (mode, corner) not in writer or (mode, corner) not in signoff:
                fail(f"no timing of the netlist in {mode} at {corner}")
            for index, side in enumerate(("setup", "hold")):
                difference = netlist[(mode, corner)][index] - writer[(mode, corner)][index]
                if abs(difference) > SDC_TOLERANCE_PS:
                    fail(f"{mode} {corner} {side}: the hand-off SDC gives {netlist[(mode, corner)][index]} ps "
                         f"here and {writer[(mode, corner)][index]} ps in the session that wrote it")
    for corner in corners:
        if corner not in wrapper:
            fail(f"no timing of the wrapper at {corner}")
        for index, side in enumerate(("setup", "hold")):
            flat = netlist[(main_mode, corner)][2 + index]
            model = wrapper[corner][2 + index]
            if abs(model - flat) > MODEL_TOLERANCE_PS:
                fail(f"{corner} {side} on the port paths: the model gives {model} ps and the netlist {flat} ps")

    lines = [f"{top} hand-off views", "=" * len(f"{top} hand-off views"), ""]
    lines += [
        f"These views of the {top} hard macro were written by make handoff from the routed database, and",
        "were then loaded once as the node top would load them. This file is written by",
        "scripts/handoff_load.py from the logs of that load.",
        "",
        f"They are the speed grade whose compute clock (clk) has a period of {os.environ['CLK_PERIOD_PS']} ps. Both",
        "grades have the same outline, pins and supply pins, so either fits the same slot.",
        "",
        f"Every timing figure below is an estimate. The memories "
        f"({os.environ['GDS_ALLOW_EMPTY'].replace('|', ', ')})",
        "have a typical view only, which stands in at WC, BC and TC with a 10% derate, and their GDS cells",
        "are empty because the kit has no layout for them.",
        "",
    ]
    netlist_text = (Path(views) / f"{top}.v").read_text()
    spares = re.findall(r"^\s*(\w+)\s+(spare_(\d+)_\w+)\s*\((.*?)\);", netlist_text, re.M | re.S)
    if not spares:
        fail(f"{top}.v holds no spare cell")
    spare_flops = sum(1 for master, _, _, _ in spares if master.startswith("SDF"))
    # A metal-only change takes a spare by moving its inputs off its group's tie net and its output onto a net.
    taken = []
    for master, name, group, pins in spares:
        if "_tie_" in name:
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*\\?(\S+?)\s*\)", pins))
        if not connections:
            fail(f"cannot read the pins of spare cell {name} in {top}.v")
        tie = f"spare_{group}_tie_low"
        if any(net != tie for pin, net in connections.items() if pin not in ("CLK", "Y", "QN")) or \
                any(pin in ("Y", "QN") for pin in connections):
            taken.append((master, name))
    lines += [
        f"The layout holds {len(spares)} spare cells with their tie cells in "
        f"{len({group for _, _, group, _ in spares})} groups, {spare_flops} of them flops",
        "on the clock trees, for later metal-only changes.",
    ]
    if taken:
        taken_flops = sum(1 for master, _ in taken if master.startswith("SDF"))
        lines += [
            f"A metal-only change took {len(taken) - taken_flops} spare gates and {taken_flops} spare "
            f"flop{'' if taken_flops == 1 else 's'}, which now serve the",
            "function of this revision; the binding report of the change lists them. The others serve no",
            "function: every input is tied and every output open. The specification gives their plan and the change.",
        ]
    else:
        lines += [
            "They serve no function of this revision: every input is tied and every output open. The",
            "specification gives their plan.",
        ]
    lines += [
        "",
        "Views",
        "-----",
        "",
    ]
    files = [("layout", f"{top}.gds", "merged GDS, memories as empty cells"),
             ("abstract", f"{top}.lef", "outline, pins, obstructions on M1 to M8, VDD and VSS on M9"),
             ("netlist", f"{top}.v", "final netlist of the routed database, without taps and fill")]
    files += [("timing", f"{top}_{corner}.lib", f"Liberty at {corner}, mode {main_mode}") for corner in corners]
    files += [("parasitics", f"{top}_{corner}.spef", f"SPEF for {corner}") for corner in corners]
    files += [("constraints", f"{top}_{mode}.sdc", f"SDC of mode {mode}, stands alone") for mode in modes]
    files += [("clock arrival", f"{top}_{mode}_clocks.csv", f"mean and reference-pin clock arrival, {mode}")
              for mode in modes]
    for view, name, what in files:
        if not (Path(views) / name).is_file():
            fail(f"the view {name} is missing")
    lines += table(("View", "File", "Contents"), files)
    lines += [
        "",
        "WC is SS at 0.63 V and 100 C, BC is FF and TC is TT. The three SPEF files are extracted with the",
        "same rules, since the kit has one set. The SDC files give port delays from the clock arrival at one",
        "register (-reference_pin), the one nearest the mean arrival at every corner, and propagate the clocks.",
        "The clock arrival at that register and the mean over all registers are, in ps:",
        "",
    ]
    rows = []
    with open(Path(views) / f"{top}_{main_mode}_clocks.csv") as arrivals:
        for row in csv.DictReader(arrivals):
            rows.append((row["clock"], row["corner"], row["mean_arrival_ps"], row["reference_early_ps"],
                         row["reference_late_ps"], row["reference_pin"]))
    if not rows:
        fail(f"{top}_{main_mode}_clocks.csv lists no clock")
    lines += table(("Clock", "Corner", "Mean", "Early", "Late", "Reference pin"), rows)
    lines += [
        "",
        "What was read",
        "-------------",
        "",
        "The layout viewer (KLayout) read the LEF and the GDS:",
        "",
    ]
    lines += [f"- {line}" for line in layout.splitlines() if line and not line.startswith("LOAD")]
    lines += ["", "The Liberty files, read as text, hold these arcs:", ""]
    lines += [line for line in liberty.splitlines() if line and not line.startswith("LOAD")]
    lines += [
        "",
        "The timer (OpenSTA) read the netlist with the kit's Liberty at each corner, each SPEF and each",
        "mode's SDC. Every driver with loads was annotated, and check_setup was clean in every mode, so the",
        "count of untimed endpoints is zero in each (" +
        ", ".join(f"{mode} {untimed[mode]}" for mode in modes) + "):",
        "",
    ]
    rows = [(mode, corner, f"{values[0]:+.1f}", f"{values[1]:+.1f}", f"{values[2]:+.1f}", f"{values[3]:+.1f}",
             f"{writer[(mode, corner)][0]:+.1f}", f"{writer[(mode, corner)][1]:+.1f}")
            for (mode, corner), values in sorted(netlist.items())]
    lines += table(("Mode", "Corner", "Setup", "Hold", "Ports setup", "Ports hold", "Writer setup",
                    "Writer hold"), rows)
    lines += [
        "",
        "Slack is in ps. The last two columns are the same constraints in the session that wrote the",
        f"hand-off SDC from the sign-off SDC, and the two must agree within {SDC_TOLERANCE_PS:.0f} ps.",
        "",
    ]
    for mode in scan_en_free:
        lines += [
            f"The {mode} SDC leaves scan_en free, although scan shift holds it high. Held at 1, scan_en keeps",
            "every clock gate open, and OpenSTA then passes only the falling clock edge through the kit's ICG",
            "cells, so the registers behind the gates would go untimed. Left free, the gates stay clock gates",
            "and every register is timed, the functional paths at the shift period too. The load fails on any",
            "untimed endpoint. In the writing session the sign-off SDC of this mode, which holds scan_en at 1",
            "and so times only the registers outside the gates, gave this slack in ps:",
            "",
        ]
        lines += table(("Corner", "Setup", "Hold"),
                       [(corner, f"{signoff[(mode, corner)][0]:+.1f}", f"{signoff[(mode, corner)][1]:+.1f}")
                        for corner in corners])
        lines += [""]
    lines += [
        f"The timer also read each Liberty file as the cell of a wrapper ({top}_wrapper, one instance",
        f"u_block), with an ideal clock at its pins, the {main_mode} SDC's clocks, margins, loads and",
        "exceptions, and each port delay folded with the reference pin's arrival (late where it makes the",
        "check harder). The derates are not applied again, since the arcs carry them.",
        "",
    ]
    rows = [(corner, f"{values[0]:+.1f}", f"{values[1]:+.1f}", f"{netlist[(main_mode, corner)][2]:+.1f}",
             f"{netlist[(main_mode, corner)][3]:+.1f}") for corner, values in sorted(wrapper.items())]
    lines += table(("Corner", "Wrapper setup", "Wrapper hold", "Netlist ports setup", "Netlist ports hold"), rows)
    if not setup_arcs or not output_arcs:
        fail("no arc values in the wrapper's logs")
    lines += ["", f"The model must agree with the netlist within {MODEL_TOLERANCE_PS:.0f} ps.", "",
              "Arc values at the wrapper's slews and the 10 fF load, in ps, the worse of rise and fall:", ""]
    lines += table(("Corner", "Input", "Clock", "Setup", "Hold"),
                   [(corner, port, clock, setup, hold) for corner, clock, port, setup, hold in setup_arcs])
    lines += [""]
    lines += table(("Corner", "Output", "Clock", "Clock to output, early", "Clock to output, late"),
                   [(corner, port, clock, early, late) for corner, clock, port, early, late in output_arcs])
    lines += [
        "",
        "What was not read",
        "-----------------",
        "",
        "- The memories' layout: their GDS cells are empty, and only their LEF outlines and pins exist.",
        "- Memory timing at SS and FF: the typical view stands in, so every figure above is an estimate.",
        "- The scan shift mode in the Liberty: the timing views are written in the functional mode, with",
        "  scan_en held at 0, so scan_en has no arc and the scan ports have that mode's arcs only.",
        "- Inputs without a timing check in the list above: they reach no register in this mode.",
        "- Exceptions given with -through or -to: the models leave them out, so a port path that one of",
        f"  these lines of {top}_{main_mode}.sdc covers is a plain single-cycle check in the model:",
        "",
    ]
    exceptions = [line for line in (Path(views) / f"{top}_{main_mode}.sdc").read_text().splitlines()
                  if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b.*-(to|through)\b", line)]
    lines += [f"    {line}" for line in exceptions] or ["    (none)"]
    Path(views, "README.txt").write_text("\n".join(lines) + "\n")
    report.append(f"notes: {Path(views, 'README.txt')}")


def main():
    parser = argparse.ArgumentParser(description="Load the hand-off views as the node top would.")
    parser.add_argument("step", choices=["layout", "liberty", "wrapper", "notes"])
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", default="WC BC TC")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--out")
    parser.add_argument("--logs")
    args = parser.parse_args()

    views = Path(args.views)
    report = []
    try:
        ports = netlist_ports(views / f"{args.top}.v", args.top)
        if args.step == "layout":
            check_layout(str(views / f"{args.top}.lef"), str(views / f"{args.top}.gds"), args.top, ports,
                         os.environ["GDS_ALLOW_EMPTY"], report)
        elif args.step == "liberty":
            for corner in args.corners.split():
                check_liberty(views / f"{args.top}_{corner}.lib", args.top, ports, report)
        elif args.step == "notes":
            write_notes(args.views, args.logs, args.top, args.corners.split(), args.modes.split(), report)
        else:
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            write_wrapper(args.top, ports, out / f"{args.top}_wrapper.v")
            arrivals = clock_arrivals(views / f"{args.top}_{args.mode}_clocks.csv")
            for corner in args.corners.split():
                write_wrapper_sdc(views / f"{args.top}_{args.mode}.sdc", arrivals, corner,
                                  out / f"{args.top}_wrapper_{corner}.sdc")
            report.append(f"wrapper: {args.top}_wrapper.v and its SDC for {args.corners}")
    except (LoadError, OSError) as error:
        print("\n".join(report))
        print(f"LOAD FAILED: {args.step}: {error}")
        return 1
    print("\n".join(report))
    print(f"LOAD PASSED: {args.step}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
