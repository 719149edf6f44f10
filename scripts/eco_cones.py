"""Copies the fan-in cones of chosen end points from a new netlist into an old one.

Both netlists are flat synthesis results of the same design. Gate and net names differ between them, but register,
memory and port names match, so a cone is copied down to its leaves (register and memory outputs, input ports) and
joined there by name. The old cone of each end point is then swept where nothing else reads it.
"""

import argparse
import collections
import hashlib
import json
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*(\[\d+\])?$")
STOP_CELLS = ("DFF", "SDF", "ICG", "fake", "DLL", "DHL")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    """A register's name without the cell suffix that synthesis appends ($_DFF_P_ and the like)."""
    return name.split("$")[0]


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        start = text.index("module ")
        header_end = text.index(");", start) + 2
        body = text[header_end:]
        self.directions = directions
        self.module_line = text[start:header_end]
        self.declarations = []
        self.inputs = set()
        self.outputs = set()
        for match in DECLARATION.finditer(body):
            kind, high, low, name = match.groups()
            self.declarations.append(match.group(0).strip())
            bits = bus_bits(name, int(high), int(low)) if high else [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.pins = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if cell not in directions:
                raise SystemExit(f"eco cones: no LEF view of cell {cell} ({name})")
            pins = {}
            for pin, nets in CONNECTION.findall(connections.strip()):
                nets = nets.strip()
                if nets.startswith("{"):
                    members = [plain(net) for net in nets.strip("{} \n").split(",")]
                    width = len(members)
                    for index, net in enumerate(members):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                elif nets:
                    pins[pin] = plain(nets)
            self.add(plain(name), cell, pins)
        self.index()

    def direction(self, cell, pin):
        pins = self.directions[cell]
        direction = pins.get(pin, pins.get(pin.split("[")[0]))
        if direction is None:
            raise SystemExit(f"eco cones: cell {cell} has no pin {pin}")
        return direction

    def add(self, name, cell, pins):
        if name in self.cells:
            raise SystemExit(f"eco cones: two cells named {name}")
        self.cells[name] = cell
        self.pins[name] = dict(pins)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_pins = {}
        self.by_base = {}
        for name, cell in self.cells.items():
            self.input_pins[name] = []
            for pin, net in self.pins[name].items():
                if self.direction(cell, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    self.input_pins[name].append(pin)
            if self.is_stop(name):
                self.by_base[base_name(name)] = name

    def is_stop(self, name):
        """Registers, clock gates and memories end a cone."""
        return self.cells[name].startswith(STOP_CELLS)

    def leaf(self, net):
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"eco cones: net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_stop(name):
            return ("stop", base_name(name), pin)
        return None

    def cone(self, net):
        """The combinational cells behind a net, drivers first."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            for pin in sorted(self.input_pins[name]):
                stack.append((self.pins[name][pin], False))
        return order

    def end_points(self):
        """Each end point, by the base name of its cell and its pin, with the net that reaches it."""
        points = {}
        for name in self.cells:
            if not self.is_stop(name):
                continue
            for pin in self.input_pins[name]:
                if pin not in CLOCK_PINS:
                    points[(base_name(name), pin)] = self.pins[name][pin]
        for port in self.outputs:
            points[(port, "")] = port
        return points

    def drop_outputs(self, prefix):
        """Makes the outputs that start with prefix internal nets, as for scan outputs that one side lacks."""
        dropped = {port for port in self.outputs if port.split("[")[0] == prefix}
        self.outputs -= dropped
        self.declarations = [line for line in self.declarations
                             if not re.match(rf"^output\s+(\[\d+:\d+\]\s+)?{re.escape(prefix)}\s*;", line)]
        head, ports = self.module_line.split("(", 1)
        names = [name.strip() for name in ports.rsplit(")", 1)[0].split(",")]
        self.module_line = f"{head}({', '.join(name for name in names if name != prefix)});"

    def write(self, path, note):
        def verilog_name(net):
            return net if PLAIN_NAME.match(net) and (net in self.inputs or net in self.outputs
                                                     or "[" not in net) else f"\\{net} "

        ports = self.inputs | self.outputs
        wires = sorted({net for pins in self.pins.values() for net in pins.values()} - ports)
        with open(path, "w") as out:
            out.write(f"/* {note} */\n{self.module_line}\n")
            for line in self.declarations:
                out.write(f"  {line}\n")
            for net in wires:
                out.write(f"  wire {verilog_name(net)};\n")
            for name, cell in self.cells.items():
                pins = self.pins[name]
                buses = collections.defaultdict(dict)
                scalars = []
                for pin, net in pins.items():
                    if "[" in pin:
                        bus, bit = pin[:-1].split("[")
                        buses[bus][int(bit)] = net
                    else:
                        scalars.append((pin, net))
                connections = [f".{pin}({verilog_name(net)})" for pin, net in sorted(scalars)]
                for bus, bits in sorted(buses.items()):
                    members = ", ".join(verilog_name(bits[bit]) for bit in sorted(bits, reverse=True))
                    connections.append(f".{bus}({{ {members} }})")
                out.write(f"  {cell} \\{name}  (\n    " + ",\n    ".join(connections) + "\n  );\n")
            out.write("endmodule\n")


# REUSE
# A net of the new netlist whose cone has the same structure as a net of the old one computes the same function of
# the same leaves, so the copy stops there and takes the old net. Buffers pass their input's hash, and drive
# strength and threshold flavour are left out, since sizing and buffering differ between the runs.
CELL_FUNCTION = re.compile(r"^(.*?)x(p?\d+)f?_ASAP7_75t_[A-Z]+$")


def cell_function(cell):
    match = CELL_FUNCTION.match(cell)
    return match.group(1) if match else cell


class Hashes:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = [(p, netlist.pins[name][p]) for p in sorted(netlist.input_pins[name])]
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_function(netlist.cells[name])
            if function == "BUF" and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                key = repr((function, pin, [(p, self.memo[n]) for p, n in inputs]))
                self.memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# PATCH
class Patch:
    """The cells, connections and end points that copy the chosen cones from the new netlist."""

    def __init__(self, old, new, points, prefix, start_cells=None):
        self.cells = []
        self.connections = []
        self.ends = []
        self.reused = set()
        new_points = new.end_points()
        old_points = old.end_points()
        names = {}
        nets = {}

        # Old nets by the hash of their cone, each taken at a gate that the start database still has.
        old_hashes = Hashes(old)
        new_hashes = Hashes(new)
        reusable = {}
        for net in sorted(old.driver):
            name, pin = old.driver[net]
            if old.is_stop(name) or (start_cells is not None and name not in start_cells):
                continue
            reusable.setdefault(old_hashes.of(net), (name, pin))

        def target(net):
            leaf = new.leaf(net)
            if leaf is None:
                found = reusable.get(new_hashes.of(net))
                if found:
                    self.reused.add(found)
                    return ("pin",) + found
                if net not in nets:
                    nets[net] = f"{prefix}_n{len(nets)}"
                return ("net", nets[net])
            if leaf[0] == "port":
                return ("port", leaf[1])
            if leaf[1] not in old.by_base:
                raise SystemExit(f"eco cones: {leaf[1]} is not in the old netlist")
            return ("pin", old.by_base[leaf[1]], leaf[2])

        def cone(net):
            order = []
            seen = set()
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if new.leaf(current) is not None or new_hashes.of(current) in reusable:
                    continue
                name, _ = new.driver[current]
                if done:
                    if name not in seen:
                        seen.add(name)
                        order.append(name)
                    continue
                if name in seen:
                    continue
                stack.append((current, True))
                for pin in sorted(new.input_pins[name]):
                    stack.append((new.pins[name][pin], False))
            return order

        for point in sorted(points):
            if point not in new_points or point not in old_points:
                raise SystemExit(f"eco cones: end point {'/'.join(point)} is not in both netlists")
            if point[1] == "":
                raise SystemExit(f"eco cones: output port {point[0]} changed, and ports are kept")
            for name in cone(new_points[point]):
                if name not in names:
                    names[name] = f"{prefix}_c{len(names)}"
                    self.cells.append((names[name], new.cells[name], name))
        for name, cell, source in self.cells:
            for pin, net in sorted(new.pins[source].items()):
                if new.direction(cell, pin) == "OUTPUT":
                    if new_hashes.of(net) in reusable:
                        continue
                    if net not in nets:
                        nets[net] = f"{prefix}_n{len(nets)}"
                    self.connections.append((name, pin, ("net", nets[net])))
                else:
                    self.connections.append((name, pin, target(net)))
        for point in sorted(points):
            self.ends.append((old.by_base[point[0]], point[1], target(new_points[point])))

    def apply(self, netlist):
        """The old netlist with the cones copied in and the dead gates swept; returns the swept cells."""
        def net_of(spec):
            if spec[0] == "net":
                return spec[1]
            if spec[0] == "port":
                return spec[1]
            return netlist.pins[spec[1]][spec[2]]

        for name, cell, _ in self.cells:
            netlist.add(name, cell, {})
        for name, pin, spec in self.connections:
            netlist.pins[name][pin] = net_of(spec)
        released = []
        for name, pin, spec in self.ends:
            released.append(netlist.pins[name][pin])
            netlist.pins[name][pin] = net_of(spec)
        netlist.index()
        return sweep(netlist, released)

    def write_tcl(self, out):
        def spec_text(spec):
            return " ".join("{" + part + "}" for part in spec)

        for name, cell, _ in self.cells:
            out.write(f"eco_cell {name} {cell}\n")
        for name, pin, spec in self.connections:
            out.write(f"eco_connect {name} {{{pin}}} {spec_text(spec)}\n")
        for name, pin, spec in self.ends:
            out.write(f"eco_end {{{name}}} {pin} {spec_text(spec)}\n")


def sweep(netlist, nets):
    """Removes the gates that drive nothing, from the given nets backwards."""
    swept = []
    queue = list(nets)
    while queue:
        net = queue.pop()
        if netlist.loads.get(net) or net in netlist.outputs or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if netlist.is_stop(name):
            continue
        if any(netlist.loads.get(n) or n in netlist.outputs
               for p, n in netlist.pins[name].items() if p not in netlist.input_pins[name]):
            continue
        for pin in netlist.input_pins[name]:
            input_net = netlist.pins[name][pin]
            netlist.loads[input_net] = [load for load in netlist.loads[input_net] if load[0] != name]
            queue.append(input_net)
        for pin, output_net in netlist.pins[name].items():
            if pin not in netlist.input_pins[name]:
                del netlist.driver[output_net]
        del netlist.cells[name]
        del netlist.pins[name]
        swept.append(name)
    netlist.index()
    return swept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="end points to copy, one 'cell/pin' a line")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--netlist", required=True, help="the old netlist with the cones copied in")
    parser.add_argument("--patch", required=True, help="the same change as Tcl for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-def", help="the start layout, whose cells alone may be reused")
    parser.add_argument("--drop-output", help="outputs of this name leave both written netlists")
    parser.add_argument("--golden", help="a copy of the new netlist, written with the same outputs")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    points = []
    for line in open(args.points):
        if line.strip():
            cell, pin = line.strip().rsplit("/", 1)
            points.append((cell, pin))

    start_cells = None
    if args.start_def:
        text = open(args.start_def).read()
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        start_cells = {plain(name).replace("\\", "") for name in re.findall(r"^\s*- (\S+)", components, re.M)}
    patch = Patch(old, new, points, args.prefix, start_cells)
    old_cones = set()
    old_points = old.end_points()
    for point in points:
        old_cones.update(old.cone(old_points[point]))
    new_cones = set()
    new_points = new.end_points()
    for point in points:
        new_cones.update(new.cone(new_points[point]))
    swept = patch.apply(old)
    if args.drop_output:
        old.drop_outputs(args.drop_output)
    if args.golden:
        golden = Netlist(args.new, directions)
        if args.drop_output:
            golden.drop_outputs(args.drop_output)
        golden.write(args.golden, f"{args.new}, rewritten")
    old.write(args.netlist, f"{args.old} with the cones of {len(points)} end points from {args.new}")
    with open(args.patch, "w") as out:
        patch.write_tcl(out)
    report = {
        "end_points": ["/".join(point) for point in sorted(points)],
        "cells_copied": len(patch.cells),
        "old_nets_reused": len(patch.reused),
        "cells_swept": len(swept),
        "old_cone_cells": len(old_cones),
        "new_cone_cells": len(new_cones),
        "copied_by_type": dict(collections.Counter(cell for _, cell, _ in patch.cells).most_common()),
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    print(f"eco cones: {len(points)} end points, {len(patch.cells)} cells copied, {len(patch.reused)} old nets "
          f"reused, {len(swept)} swept "
          f"({len(old_cones)} in the old cones)")


if __name__ == "__main__":
    sys.exit(main())
